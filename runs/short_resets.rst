Short core resets
=================

A core reset shorter than five ``clk`` cycles left words of the cut event in
the output stage, and one of a single cycle left a word in a tile's jet
queue. Both are legal inputs, since the interface gives ``rst_n`` no minimum
length. The RTL was mended (commit 587dba9), and both levels were laid out
again from an empty build folder.

Failing cases
-------------

The top bench's ``core_reset`` run and the tile bench's new ``short_reset``
run were written from the interface, section Resets. On the RTL before the
mend they print::

    ERROR 386.628 ns, cycle 348: unexpected output: jet 000006167c8e02ee (pt 750, eta 142, phi 1439, sector 0, count 3, event 0)
    ERROR 5649.435 ns, cycle 5085: unexpected output: jet 0000026584a50f54 (pt 3924, eta 165, phi 353, sector 3, count 1, event 0)
    ERROR 7483.696 ns, cycle 6736: event 0 (serial 18): observed trailer 0000000042002400 (event 0, 36 jets, 0 dropped constituents, 66 dropped jets)
    ERROR 11741.048 ns, cycle 10568: event 2 (serial 30): trailer in cycle 10568, the model gives cycle 10569
    18 events checked, 14 trailers timed, 28 errors

    cycle 105: tile inserted 00001770503c014a (jet: event 0 tile 7 owner 7, pt 330 eta 60 phi 20, 1 constituents) with nothing owed
    test short_reset, sector 7: 6 events, 2 errors

The first line is a one-cycle reset at power-up, the second a two-cycle reset
while jets leave with no event after it, and the last two a one-cycle reset
ahead of a trailer with the next event at the first edge with ``rst_n`` high.
The earlier three-cycle case of the top bench had found the output stage's
FIFOs empty, so it passed on the same RTL.

Cause and fix
-------------

In the output stage the merge and the output register took a reset two
registers after ``rst_n``, while each row's side resets with the reset wave
from that row's sixth tile, five cycles later. After a reset of fewer than
five cycles the merge left reset first and popped the cut event's jets and
summaries from row FIFOs that were not yet cleared. The shared part now stays
in reset from the core reset until both rows' sides have been reset
(``row_waiting_q``).

In a tile, ``word_taken`` needed only ``rst_out_n``, while the jet queue and
every other unit reset on ``reset_n``, one register later. After a one-cycle
``rst_in_n`` the queue, not yet reset, handed its oldest word of the cut
event to the jet stream. That word followed the reset wave and either left as
a jet with no event or was taken as one of the next event's six summaries,
after which the row finished every later event one summary early.
``word_taken`` now also needs ``reset_n``, and ``jet_out_valid`` takes
``word_taken``.

Every other unit was read for the same pattern, with each reset and each
handshake between parts that leave reset in different cycles worked through
for resets of 1 to 4 cycles. A Verilator simulation of the top, outside the
project, put a reset of each length at every cycle of an event's life (440
offsets) and required the next event to be exact. It found 135 failing cases
of 1,760 on the old RTL and none on the mended RTL, and none in 7,040 cases of
two resets 1 to 8 cycles apart. The wait flag does not count pulses. When a
second reset starts within four edges of the first, the first wave clears the
flag and the merge leaves reset before the second wave reaches the rows. No
word can reach the merge then, because a tile sends its first jet at least
K + 14 cycles after a trailer, so this was left as it is. The fabric side was
checked by reasoning alone.

The tests were then run by ``signoff run --only design,bench`` at both
levels: 16 of 16 bench items passed at the top and 14 of 14 at the tile.
The top bench's latency from the last constituent in to the last jet out
was 237 to 289 cycles (``bench_max_latency_cycles`` 289). CI
(``.ci/run`` in a new clone of commit 587dba9) passed in 1,099 s.

Tile layout
-----------

The machine had been replaced, so the build folder was empty and no routed
database of the frozen RTL was left for an ECO. Both levels were therefore
laid out again from the RTL (``make`` with ``THREADS=8``, detailed routes on
14 threads).

The first tile (run 35) routed clean and met timing, but its sign-off run
failed the goal on the die area: 14,715 um² against at most 14,677 um². The
floorplan sized the outline from each netlist's cell area, and the mended
RTL's scan netlist (6,613.7 um²) passed the 6,605.3 um² at which the sized
width steps from 163.728 um to 164.160 um. The floorplan now takes the
outline fixed at the RTL freeze (commit 96d3dfa), and the top that had begun
on run 35's wider tile was stopped in its global route.

Run 36 is the tile on the fixed outline. Stage times, from the stage logs::

    synthesis to place    4 minutes
    clock tree            2 minutes
    global route          3 minutes   815 hold buffers; setup -12.3 ps at SS (u_merge.eta_b[33])
    detailed route        33 minutes  12,732 markers after the first pass, 0 after the seventh
    ECO                   80 minutes  setup +11.1 ps at SS before it; 275 hold buffers, about 267 nets
                                      routed again; three sessions stopped on DRT-1231, the fourth was clean
    final and views       4 minutes
    sign-off command      17 minutes  5 threads, beside the top's build

Its whole sign-off run (``signoff run signoff/lrj_tile.toml -j 5``) gave
SIGNOFF PASS with 28 checks passed, the lock, goals and record among them.

=====================================  ==============  ==============  ==============
Figure (sign-off command)              Run 33          Run 35          Run 36
=====================================  ==============  ==============  ==============
Outline                                163.728 um      164.160 um      163.728 um
Setup WNS, SS                          +4.7 ps         +5.0 ps         +13.1 ps
Hold WNS, FF                           +9.1 ps         +8.6 ps         +13.4 ps
Placed cells                           55,389          55,495          55,349
Cell area                              7,571.1 um2     7,590.0 um2     7,579.4 um2
Utilization                            52.23%          52.22%          52.29%
Wire                                   285,840 um      286,975 um      286,947 um
Clock insertion, skew (SS)             220.8, 59.7 ps  222.7, 60.0 ps  209.3, 39.0 ps
Static IR drop                         0.28%           0.27%           0.23%
Power                                  8.91 mW         8.92 mW         8.90 mW
Mutants caught (control)               100% (95%)      100% (95%)      100% (95%)
Verdict                                PASS            FAIL (goals)    PASS
=====================================  ==============  ==============  ==============

The control survivor is again the fill counter's bit 4 stuck at 1, which
changes no output. The layout picture ``runs/lrj_tile_routed.png`` is drawn
by ``flow/picture.py`` from run 36's GDS.

Top layout
----------

Run 37 is the top on run 36's tile and views, begun at 01:37 UTC as soon as
the views were written. Stage times, from the stage databases' times::

    synthesis to place    4 minutes   setup +3.6 ps at SS
    clock tree            12 minutes  354 hold buffers; setup +8.4 ps at SS
    global route          11 minutes  271 hold buffers; setup +24.7 ps at SS
    detailed route        2 h 33 min  14 threads, 19 h 33 min of processor time, peak 30.5 GB;
                                      23,538 markers after the first pass (run 34: 22,914), then 3,160,
                                      1,841, 215, 97, 38 and 0 after the seventh

    ECO, final and GDS    7 minutes   1,590 abutment wires; setup +10.2 ps at SS and hold +6.3 ps at FF
                                      by the flow's extraction (run 34: +5.0 ps and +1.5 ps)

Its whole sign-off run (``signoff run signoff/lrj_top.toml -j 14``, begun
at 04:46 UTC) was stopped with the machine before it ended. After a restart
``make signoff THREADS=8 SIGNOFF_THREADS=14`` found every stage of both
levels up to date (each stage's input hashes matched its stamp), judged run
36's tile again (SIGNOFF PASS, 28 checks) and gave run 37 SIGNOFF PASS with
30 checks passed, the lock, goals and record among them, in 44 minutes.

The project's own checks then failed on the clock check alone: the skew over
every ``clk`` register, tiles included, was 109.7 ps at SS against the limit
of 100 ps. The cells, utilization, SLVT, pass-through, flat timing, Liberty
match, IR split and the tile's four-state reset checks had passed; the rest
were stopped when the cause was found. The earliest register,
``cons_data_chain[1118]``, arrived at 401.7 ps, 32 ps before any other, while
the latest, in ``u_tile_r1_c4``, arrived at 511.4 ps. The tree builder had
hung that one flop directly on the branch buffer
``clkbuf_2_1__f_clock_column_west_out_regs``, which also drives nine leaf
buffers, so it skipped the leaf level of its neighbours. Without it the skew
would have been 77.6 ps. On run 34, on the RTL before the mend, the clock
check had passed.

Clock ECO (run 38)
------------------

The ECO stage now swaps that branch buffer for ``BUFx12_ASAP7_75t_R``
(``flow/lrj_top/eco_clock.tcl``). The RVT cell has the SLVT cell's footprint
and pins, so no wire changes and the routed database stays as it is. In
static timing of run 37's database, with the tiles by their views, the swap
was tried at LVT and RVT before it was made:

=====================  ==========================  =========================  ========================
Branch buffer          Its 174 registers, SS       Their worst setup, SS      Their worst hold, FF
=====================  ==========================  =========================  ========================
SLVT (run 37)          401.7 to 455.0 ps           +186.8 ps                  +10.47 ps
LVT                    408.8 to 463.1 ps           +177.7 ps                  +10.47 ps
RVT (run 38)           420.8 to 476.6 ps           +161.5 ps                  +10.43 ps
=====================  ==========================  =========================  ========================

LVT leaves the earliest register at 408.8 ps, 102.6 ps before the latest, so
RVT was taken. The fix sits in a file that only the ECO stage reads. A first
attempt put it in ``flow/lrj_top/clock.tcl``, which the clock tree stage
reads too; make began the clock tree again, and it was stopped within a
minute, before it wrote a database, and the clock tree's stamp was written
back to the hash of its unchanged inputs.

Run 38 is run 37's routed database through the ECO stage with that swap. The
stage needed no other repair (no slack or slew miss), drew the 1,590
abutment wires again and took about 6 minutes to the GDS and picture. The
flow's final report gives setup +10.2 ps at SS and hold +8.1 ps at FF.

Sign-off of runs 36 and 38
--------------------------

``make signoff THREADS=8 SIGNOFF_THREADS=12`` was then run on runs 36 and
38. It rebuilt nothing, gave SIGNOFF PASS at the tile (28 checks) and at the
top (30 checks, the lock, goals and record among them), and ran every own
check. The tile's sign-off took 12 minutes and the top's 44 minutes; the own
checks took 88 minutes beside a ``--record`` run of the top.

=====================================  ==============  ==============
Figure (sign-off command)              Run 37          Run 38
=====================================  ==============  ==============
Setup WNS, SS                          +10.2 ps        +10.2 ps
Hold WNS, FF                           +8.1 ps         +8.1 ps
Top's own placed cells                 38,990          38,990
Top's own cell area                    8,897.1 um2     8,897.1 um2
Utilization (tiles counted)            86.59%          86.59%
Wire                                   661,522 um      661,522 um
Power (tiles at their own run's)       110.93 mW       110.93 mW
Static IR drop                         1.53%           1.53%
Clock insertion, skew (SS)             459.7, 104.2    460.0, 91.8
Mutants caught (control)               96.7% (100%)    96.7% (100%)
Verdict                                PASS            PASS
=====================================  ==============  ==============

On the RTL before the mend, run 34 had +5.0 ps of setup at SS and +1.5 ps of
hold at FF (record Sign-off run of release 1.0). The worst setup path of
runs 37 and 38 is again a scan hop between tiles, from
``u_tile_r1_c4/scan_out[2]`` into ``u_tile_r1_c5/scan_in[2]``, timed through
the views in functional mode, and the worst hold path at FF ends at the SI
pin of a framer flop (``entry_q[68]`` of row 0, bank 2, entry 10).

The sign-off command's clock figures count the top's registers and the
tiles' clock pins with their views, and its limits give the top no skew
bar; the project's clock check, which counts every register flat, is the
check of the specification's 100 ps. The top's mutant survivor is again 22,
a phi bit of a band jet that the output stage always drops.

The project's own checks on runs 36 and 38:

=========================  ======  ================================================================
Check                      State   Figures
=========================  ======  ================================================================
cells                      PASS    tile 55,349 (+0.02%), top's own 38,990 (+0.30%), all 703,178 (+0.04%)
utilization                PASS    52.29%
slvt                       PASS    tile 4.75%, top's own 8.16%, all 4.94%
clocks                     PASS    tile 229.9 / 39.0 ps at SS; through the top 511.4 / 90.6 ps at SS,
                                   343.6 / 59.6 ps at FF; pins 298.8 ps, spread 24.7 ps at SS
passthrough                PASS    151 outputs, no miss
flat-timing                PASS    setup +10.3 ps at SS, hold +8.1 ps at FF
liberty-match              PASS    largest error 7.93 ps at SS, 5.43 ps at TT, 4.44 ps at FF
ir-split                   PASS    top 1.53% VDD, 1.28% VSS; with the tile 1.76% VDD, 1.51% VSS
reset-tile, reset-top      PASS    no output left unknown
scan-shift-tile            PASS    8 chains, 5,873 flops
scan-shift-top             PASS    17 chains, 85,628 flops
=========================  ======  ================================================================

``runs/signoff.csv`` was then renewed from runs 36 and 38 (``signoff run
--record``), ``make handoff`` wrote the hand-off folder (33 files) from the
judged files, and the picture ``runs/lrj_top_routed.png`` is drawn by
``flow/picture.py`` from run 38's GDS.
