Output timing and concurrent cases
==================================

This record covers two pieces of verification on the frozen RTL, with no RTL
change. The first settles top survivor 91. The second reads the interface
description against the RTL and the benches and fills the gaps that the
reading found. Every simulation used the sign-off command's bench build
(Verilator 5.046, ``--timing``, the flags of ``build.log.cmd`` of the
sign-off run) on at most 4 threads. The work folders were scratch folders
outside the repository, under ``/var/cache/lrj/work/verif/``.

Survivor 91 and the trailer's cycle
-----------------------------------

The last whole sign-off run of the top (``build/signoff/lrj_top.full``,
``mutants/mutants.csv``) describes mutant 91 as bit 0 of the constant in
``band_sent <= '0`` inverted in tile ``u_tile_r0_c4``
(``rtl/lrj_jet_queue.sv:82``). After each load ``band_sent`` then starts at
1. With no band jet the tile sends seven extra band words before its summary
(``band_sent`` counts 1 to 7 and wraps to 0), and with one or more band jets
it sends one band jet fewer. The output stage drops every band word, so only
the timing of the summary changes, and that of the words of tile 5 that wait
behind it.

The reference model can give the trailer's cycle exactly. The RTL is
synchronous, nothing outside holds the output back, and every stage has a
fixed latency or a stated arbitration rule. The row FIFO reads one word a
cycle, and a tile runs K steps of 16 cycles from a fixed offset after its
trailer and sends its own word only in a free cycle of the jet stream. The
output stage takes summaries freely and jets from the two rows in turn. The
configuration that decides which jets exist is already one of the options
that the bench keeps for each event. The following changed:

- The specification, section Cycle budgets, now gives those rules in its
  paragraph on the output timing and says that the trailer's cycle is exact
  (the order of jets stays free).
- ``model/lrj_model_pkg.sv`` has ``cluster_steps`` (the step of each jet),
  ``tile_event_timed`` (each word's offer cycle, ``K + 14 + 16 n`` for an
  owned jet of step ``n`` and ``17 K + 9`` for band jets and the summary,
  from the trailer on ``cons_in``), ``top_event_timed`` (the jet streams of
  both rows and the output FIFO entries), ``output_stage`` (the trailer's
  cycle) and the class ``framer_timing`` (row FIFO reads, room and events
  left out). ``cluster``, ``tile_event`` and ``top_event`` keep their
  signatures.
- ``tb/lrj_top_tb.sv`` feeds the framer model from its sequencer copy each
  cycle and checks the cycle of every trailer that no core reset cuts. The
  sequencer copy now aborts an unpaired event in the cycle ``T_PAIR`` after
  the first ``last``, as the RTL does, so that its trailer is written in the
  right cycle.

The runs used ``scripts/build.sh`` and ``scripts/run.sh`` of the scratch
folder, which hold the sign-off command's build and run lines. The mutated
netlist was that of the full run, with no mutant on (``+signoff_mutant=150``)
or with one mutant on.

=========================================  ===================  ==========================================
Top bench, twelve runs                     Before               After
=========================================  ===================  ==========================================
RTL                                        pass                 pass, 147 of 147 trailers in the model's
                                                                cycle
Mutated netlist, no mutant on              --                   all pass
Mutant 91                                  survivor             all fail
Mutant 22                                  survivor             all pass, still a survivor
=========================================  ===================  ==========================================

Every run fails on mutant 91 at its first event. The trailer comes 7 cycles
late where tile (0, 4) has no band jet (for example ``+test=directed``,
cycle 447 against 440) and 1 cycle early where it has one (``+test=workload``,
cycle 491 against 492). Mutant 22 sticks a phi bit of a band jet that the
output stage drops and changes neither a word nor a cycle at the ports, so it
stays a survivor for the reason that the README gives. The full top mutant
run was not repeated.

Interface reading
-----------------

The reading found these gaps in the interface description, which now covers
them:

- A stream's ``data``, like its ``last``, is read only with ``valid``.
- How a transfer is taken (``hsel``, ``hready`` and ``htrans[1]``, with SEQ
  counted as NONSEQ and BUSY as IDLE), that bits outside a field are ignored
  and read 0, that writes to read-only registers are ignored, and that no
  register clears on a read, so an AHB write and a hardware update never
  meet on one register.
- The fabric domain through a core reset (transfers complete, a write made
  in the reset reaches the core copy, and status reads show the counts from
  before the reset until a new snapshot arrives), the core copy's path into
  and out of a fabric reset (within 4 ``clk`` cycles, and a write in the
  first transfer after the reset still arrives), a transfer whose data phase
  ends in a fabric reset, and the two resets in either order.
- The concurrent events table now also lists a register write during an
  event, a second write while a copy crosses, a read in the data phase of a
  write to that register, an AHB write against a hardware update, a status
  read against a set, words on both streams in one cycle, a copy or a header
  meeting a full row FIFO, a summary and a jet in one cycle at the output
  stage, a core reset while a copy or snapshot crosses, a fabric reset at the
  end of a data phase, a header while a fabric reset crosses, and the two
  resets together.

Bench cases added or tightened in ``tb/lrj_top_tb.sv`` (the twelve runs of
``design.json`` keep their names):

- ``worst_case``. An early event of 48 words on each stream, every slot
  eligible for both rows, fills both row FIFOs (copies dropped, STATUS bit 3),
  and the accepted event that opens in the next cycle is left out of both
  rows with no output. ``framer_timing`` counts the dropped words, and the
  register reads agree with it (47 words).
- ``fabric_reset``. ``hresetn`` is sampled low at the end of a write's data
  phase and of a read's, and each is followed by a read in the first
  transfer after the reset.
- ``core_reset``. A write to R2 has its copy cross during the 40-cycle core
  reset, and the events after the reset must use it.
- ``misaligned``. An event of 32,840 words on each stream with every slot in
  sector 15 takes SLOTS_CLEARED and WORDS_DROPPED past 65,535, and the
  closing register reads check that both stop at 65,535. This also covers
  the saturating branch of ``lrj_regs``, which was uncovered.
- A read in the data phase of a write to the same register must now return
  the written value (the bench allowed the old one too).
- ``jet_valid`` must be low from the third edge that samples ``rst_n`` low
  (``RESET_GRACE`` 2, was 4), as the interface states.

The benches already tested each reset alone (``core_reset`` keeps
``hresetn`` high, ``fabric_reset`` keeps ``rst_n`` high, and the tile bench's
``reset`` run resets the tile with traffic going through). They tested each
in mid-traffic (core reset in a jet burst and between two ``last`` words,
fabric reset during an event, tile reset while clustering and while words
wait) and with a first-cycle access (a stream word at the first edge with
``rst_n`` high, a write at the first ``hclk`` edge with ``hresetn`` high, a
header in the tile's first cycle out of reset). Added were a read as the
first transfer after a fabric reset, a fabric reset in the middle of a
transfer, and a write that crosses during a core reset.

Commands and results
--------------------

- ``signoff run signoff/lrj_top.toml --only design,bench,coverage --out
  /var/cache/lrj/work/verif/signoff_top2 -j 4``. Design, bench and coverage
  pass (14, 16 and 3 items), with lines 99.7% and branches 98.9% covered, and
  the twelve RTL runs take 15.7 s in all (``rtl_simulation_s``).
- ``signoff run signoff/lrj_tile.toml --only bench --out
  /var/cache/lrj/work/verif/signoff_tile -j 4``. Pass, 13 of 13 items (the
  tile bench on the changed model).
- The model test, built as ``tests/model/run`` builds it but into the scratch
  folder. 765 passed, 0 failed.
- The mutated netlist of the full run (``mutants/mutated.v``), built with
  the final bench. Mutants 150, 91 and 22 behave as above. The twelve runs
  with no mutant take 20.2 s in all, and the longest (``misaligned``) takes
  7.9 s of processor time against the mutant runs' limit of 19 s.

Not run or not tested
---------------------

The full top and tile mutant runs, the gate-level runs and the rest of the
sign-off command were not run. The ``misaligned`` run is now 45 us long,
within the bench's 60 us watchdog. Two cases are not tested exactly. For a
header written while a fabric reset crosses to the core, the bench accepts
the old or the reset values, as the interface states. The two resets were
not released in the other order (core first). The README's survivor list
and the table of runs were not updated.
