Sign-off from a clean checkout
==============================

``make signoff THREADS=8 SIGNOFF_THREADS=14`` was run on a new machine, in a
new checkout of commit 9a804d1 whose build folder was empty. Every stage of
both levels ran from the committed files: synthesis, scan, floorplan, power
grid, placement, clock tree, global and detailed routing, the ECO stages,
fill, GDS and the tile's views, then the sign-off command whole at the tile
and at the top, then the project's own checks. The machine ran only this
build. It took 5 h 1 min from its start to the summary (largest
process 32.9 GB by GNU time), and ended with exit status 2, from
the summary's one miss.

An earlier run of the same command, in a clone of commit befbfd7 outside the
project's folder, was lost with its machine before its top sign-off was
read. Its tile sign-off had passed (setup +5.9 ps at SS, hold +13.8 ps at
FF), and its top had routed with no marker. Its reports are gone, and the
tables below use none of its figures.

Tile (run 30)
-------------

Stage times, from the stage databases' times::

    synthesis to place    3 minutes
    clock tree            2 minutes
    global route          3 minutes   933 hold buffers
    detailed route        27 minutes  12,991 markers after the first pass, 0 after the sixth
    ECO                   34 minutes  two sessions; the first stopped on DRT-1231
    final and views       4 minutes
    sign-off command      8 minutes   14 threads

Synthesis gave run 27's cell count (47,264 cells). The first
ECO session stopped in detailed routing with DRT-1231 (no access point) on
the SI pin of ``u_dist_array.g_candidate[4].u_gate.enable$_SDFF_PN0_``, a
different pin from run 27's; the stage added that pin's net to the nets it
routes again (252 in all), and the second session reached 0 markers after
seven passes in 17 minutes.

The tile's whole sign-off run gave SIGNOFF PASS with 28 checks passed, the
lock and record among them, and frozen, macros, antenna, rebuilt, levels and
faults with nothing to judge. Its record check passed against
``runs/signoff.csv``, which keeps run 27's figures.

=====================================  ==============  ==============
Figure (sign-off command)              Run 27          Run 30
=====================================  ==============  ==============
Setup WNS, SS                          +9.1 ps         +3.6 ps
Hold WNS, FF                           +14.4 ps        +12.9 ps
Placed cells                           55,304          55,338
Cell area                              7,564.9 um2     7,567.0 um2
Utilization                            52.19%          52.20%
Wire                                   286,105 um      285,800 um
Clock insertion, skew (SS)             220.5, 60.2 ps  220.9, 59.5 ps
Static IR drop                         0.27%           0.27%
DRC markers outside the stock rules    0               0
Mutants caught (control)               not kept        100% (95%)
=====================================  ==============  ==============

Runs 27 and 30 built the tile's layout from the same RTL, constraints and
flow stages (only the views stage changed between them), at the same thread
counts on two machines, and end 5.5 ps apart in setup slack. Run
27's databases went with its machine, so the stage at which the two builds
first part was not traced.

Top (run 31)
------------

The top's build began when the tile's sign-off run ended. Stage times::

    synthesis to place    4 minutes
    clock tree            6 minutes   186 hold buffers
    global route          9 minutes   setup +49.9 ps SS; 178 hold buffers
    detailed route        1 h 47 min  14 threads, 16 h 43 min of processor time, peak 32.2 GB;
                                      22,653 markers after the first pass, 0 at the end
    ECO, final and GDS    5 minutes   1,590 abutment wires
    sign-off command      34 minutes  14 threads

The final database has +30.7 ps of setup at SS and +0.9 ps of hold at FF by
the flow's extraction. The top's whole sign-off run gave SIGNOFF PASS with
30 checks passed, the lock, levels and record among them, and frozen,
antenna, rebuilt and faults with nothing to judge.

=====================================  ==============  ==============
Figure (sign-off command)              Run 29          Run 31
=====================================  ==============  ==============
Setup WNS, SS                          +32.1 ps        +30.7 ps
Hold WNS, FF                           +2.5 ps         +0.9 ps
Placed cells, the top's own            38,876          38,873
Cell area                              8,896.5 um2     8,896.3 um2
Wire                                   661,023 um      661,060 um
Static IR drop                         1.52%           1.52%
DRC markers outside the stock rules    0               0
Power                                  110.7 mW        110.6 mW
Mutants caught (control)               96.7% (95%)     96.7% (95%)
=====================================  ==============  ==============

The worst hold path at FF, +0.9 ps in the flow's report, ends at the D pin
of the lock-up latch ``scan_lockup_6``; it is thinner than run 29's +2.5 ps.

The project's own checks
------------------------

``make signoff`` then ran the project's own checks on the two final
databases and netlists. Each line below is the check's own figure from its
log under ``build/signoff/results``.

==================  ========  ====================================================================
Check               Verdict   Figures (run 30 tile, run 31 top)
==================  ========  ====================================================================
cells               pass      55,338 a tile, 38,873 the top's own, 702,929 in all (2.156 times the estimate)
utilization         pass      52.20% of the tile's core
slvt                pass      4.42% of the tile's cells, 8.40% of the top's own, 4.64% at all levels
clocks              pass      flat over 85,551 registers: 520.0 ps and 82.3 ps at SS, 354.1 ps and 55.3 ps at FF
passthrough         pass      151 outputs, no miss
flat-timing         pass      setup +20.1 ps at SS, hold +0.9 ps at FF (+30.9 ps at SS)
liberty-match       FAIL      1 of 7,356 figures at SS off by more than 10 ps: 10.08 ps, the early
                              arrival at ``u_tile_r1_c5/jet_out_data[1]``; none at FF (worst 6.19 ps)
ir-split            pass      VDD 0.249% tile, 1.523% top, 1.772% in all; VSS 0.272%, 1.289%, 1.561%
reset-tile          pass      no control output unknown after reset
reset-top           pass      no control output unknown after reset
scan-shift-tile     pass      8 chains, 5,873 flops
scan-shift-top      pass      17 chains, 85,626 flops
==================  ========  ====================================================================

At the boundary the model's inputs lie within 1.9 ps of flat timing at both
corners. Its early output arrivals come 6.3 to 10.1 ps after the flat ones
at SS and its late ones 0.6 to 5.7 ps before them, as in run 29 (2 misses,
10.12 ps, there); the pending list gives the cause.

``build/signoff/summary.txt`` read::

    layout lrj_tile              BUILD PASS
    layout lrj_top               BUILD PASS
    signoff lrj_tile.full        SIGNOFF PASS
    signoff lrj_top.full         SIGNOFF PASS
    check cells                  CHECK PASS
    check utilization            CHECK PASS
    check slvt                   CHECK PASS
    check clocks                 CHECK PASS
    check passthrough            CHECK PASS
    check flat-timing            CHECK PASS
    check liberty-match          CHECK FAIL
    check ir-split               CHECK PASS
    check reset-tile             CHECK PASS
    check reset-top              CHECK PASS
    check scan-shift-tile        CHECK PASS
    check scan-shift-top         CHECK PASS

``runs/signoff.csv`` keeps the figures of runs 27 and 29, against which both
record checks passed; it was not rewritten from runs 30 and 31.
