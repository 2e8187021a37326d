Tile bench findings on the first RTL
====================================

The tile bench, written from the specification, ran nine runs on the first
complete tile RTL. Seven passed. The two that failed showed two faults of the
RTL against the interface description and the specification.

Owned jet lost on a busy jet stream
-----------------------------------

Run ``+test=busy_jets +seed=5 +sector=10``, event 15: four constituents of
400, 500, 600 and 700 pt units, two of them in the tile's own sector, with
``jet_in_valid`` high for 410 cycles. The model expects both owned jets, the
two band jets and a summary with no jet dropped::

    expected  001c1aa0037e01f4 001c1aa002700190 001c19ae219002bc 001c1ba1e0820258 021c00a000000004
    observed  001c1aa0037e01f4 001c19ae219002bc 001c1ba1e0820258 021c00a000010004

The jet queue held one owned jet while it waited for a free cycle, and
dropped a second one found meanwhile. The queue now keeps each owned jet in
its place until it is sent, and the specification says so.

Valids in reset
---------------

Run ``+test=reset +seed=4 +sector=1``: ``cons_in_valid`` was high at edges 79
to 81 while the tile's own reset was low, and ``cons_out_valid`` stayed low.
The RTL holds both pass-through valids low while the tile is in reset, which
the interface description did not state. The interface description now
states it, and the tile no longer takes a word from its queue in such a
cycle, so ``jet_out_data`` then carries the incoming word.

Throughput figure
-----------------

The workload's mean spacing of summary words was 405.07 cycles, because the
first and the last events of the run had different numbers of band jets and
each band jet delays its summary by one cycle. The workload's last event now
repeats the first, and the figure reads 405.00.

=========================  ===========  ===========
Figure                     Before       After
=========================  ===========  ===========
Tile bench runs passing    7 of 9       9 of 9
bench_step_cycles          16           16
bench_event_period_cycles  405.07       405.00
=========================  ===========  ===========

The first mutant run on the fixed design caught 29 of 30 mutants drawn over
all modules and 19 of 20 in control logic. A new run of the bench
(``+test=distances``) adds pairs whose distance exactly ties a beam or beats
it by one code step, a merge that moves a row next to a third one, and pairs
with the highest bit of dR2 at every position.

============  =========================  =========================
Draw          Before the new run         After
============  =========================  =========================
seed 1        29/30 all, 19/20 control   30/30 all, 19/20 control
seed 2        27/30 all, 16/20 control   29/30 all, 17/20 control
============  =========================  =========================

Five survivors remain, and each was reasoned to change no output under any
input, though the sign-off command's proof did not settle them within its
time: the fill counter's bit 4 stuck at 1 (the mutant counts 0, 17, ..., 31,
16, which ends on 16 after the same 17 cycles), a ring difference of exactly
-6 taken as +6 in slot 1 (neither is within two sectors, so capture does not
change), and three winner-row registers of the step control and the merge
made to follow the search result every cycle (they are read before the
search result can change). Coverage is 100% of lines and branches, and the
ten runs pass on the synthesized netlist from three random starts and from
all ones.
