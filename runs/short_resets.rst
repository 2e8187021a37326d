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

The top's whole sign-off run (``signoff run signoff/lrj_top.toml -j 14
--out build/signoff/lrj_top.run37``) began at 04:46 UTC. By 05:03 it had passed lock, size, design,
structure, equiv, crossings, bench (16 of 16), coverage, gatesim and grid,
while timing, the layout checks, DRC, mutants and the record check had not
reported. That run and the project's own checks on runs 36 and 37 had not
ended when this record was written, so the mended top is not yet signed off, and the top's rows of the
README still come from run 34. The picture ``runs/lrj_top_routed.png`` is
drawn by ``flow/picture.py`` from run 37's GDS.
