# Imbabura-LRJ

Imbabura-LRJ is the large-radius jet reclustering unit of a Level-1 trigger
correlator ASIC, in ASAP7 at 900 MHz. Twelve abutted copies of one hardened
anti-kT tile (`lrj_tile`) each cluster one 30-degree phi sector of small-radius
jets into large-radius jets, and the top level (`lrj_top`) frames the two
constituent streams, sequences events, holds the AHB-Lite registers and merges
the jets into one output stream.

![The routed tile](runs/lrj_tile_routed.png)

The routed tile drawn from its GDS by `flow/picture.py` (run 27 of the table
of runs): M2 grey, M3 green, M4 yellow, M5 blue and M6 red, each over the
layer below. The long M6 runs along the south edge carry the pass-through
band, and the M5 and M6 straps of the power grid cross the whole block.

Both levels pass the sign-off command, on layouts that `make signoff`
rebuilt from an empty build folder in a new checkout on a new machine (runs
30 and 31, run record Sign-off from a clean checkout; 5 h 1 min in all). The tile's
whole run gave SIGNOFF PASS with 28 checks passed: setup +3.6 ps at SS,
hold +12.9 ps at FF. The top is routed to its end with no marker, through
its ECO stage, fill and GDS, and its whole run gave SIGNOFF PASS with 30
checks passed: setup +30.7 ps at SS, hold +0.9 ps at FF, static IR drop
1.52%, no DRC marker outside the stock rules. The project's own checks pass
on the routed top, flat timing across the hierarchy and the clock through
the top among them, except one, so `make signoff` ends in a miss: the
tile's Liberty views lie within
1.9 ps of flat timing at the tile's inputs, but one early output arrival at
SS is 10.08 ps off, above the 10 ps bound (`signoff/pending`). The RTL is frozen
at commit 74d77ad, with the tile's outline at 163.728 x 89.640 um and the
top's at 1,147.824 x 186.84 um (specification, section RTL freeze).

![The routed top](runs/lrj_top_routed.png)

The routed top drawn from its GDS by `flow/picture.py` (run 29): the west
column with the framer, the sequencer and the register block on the left,
the twelve tiles in two rows of six, and the east column on the right. M7
(violet) runs north and south over everything, and M6 (red) covers the tiles.

## Targets and results

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Clock frequency, tile | 900 MHz at SS with 5% OCV | setup +3.6 ps at SS, hold +12.9 ps at FF, both modes | run 30, tile sign-off | met |
| Clock frequency, top | 900 MHz at SS with 5% OCV | setup +30.7 ps at SS, hold +0.9 ps at FF by the sign-off command (tiles by their Liberty); flat, setup +20.1 ps at SS and hold +0.9 ps at FF | run 31, top sign-off; own check (`flat_timing`) | met |
| Clustering step | at most 22 cycles | 16 cycles (`bench_max_step_cycles`) | tile bench in run 30 | met |
| Event period | 405 cycles | 405.00 (tile), 405 (top) | tile and top workload runs | met |
| Last constituent in to last jet out | at most 450 cycles | 289 worst (`bench_max_latency_cycles`) | top bench | met |
| Cells per tile | about 26,000 (estimate) | 47,264 synthesized, 55,338 placed at K = 12 | run 30, tile sign-off; own check (`cells`) | open, K = 12 is the lowest allowed |
| Top's own cells | about 14,000 (estimate) | 29,359 synthesized, 38,873 placed in the final database | run 31, top sign-off; own check (`cells`) | open, FIFOs sized for the worst-case event |
| Cells placed in all | about 326,000 (estimate) | 702,929 (12 x 55,338 + 38,873), 2.156 times the estimate | runs 30 and 31, own check (`cells`) | open |
| Tile utilization | 52% | 52.20% | run 30, own check | met |
| SLVT share | at most 35% | 4.42% of the tile's cells, 8.40% of the top's own, 4.64% at all levels | runs 30 and 31, own check (`slvt`) | met |
| Tile clock insertion and skew | 350 ps, 80 ps | 220.9 ps, 59.5 ps at SS | run 30, tile sign-off (`clock_latency_ns`, `clock_skew_ns`) | met |
| Clock insertion and skew through the top | 595 ps, 100 ps | flat over all 85,551 clk registers: 520.0 ps and 82.3 ps at SS, 354.1 ps and 55.3 ps at FF | run 31, own check (`clocks`) | met |
| Static IR drop | 1% tile, 2% top | 0.27% at the tile, 1.52% at the top (VDD), 1.77% in all | runs 30 and 31, sign-off (`ir_drop_pct`); own check (`ir_split`) | met |
| One cycle per tile on each pass-through stream | exactly one | checked every cycle by the tile bench, and structurally on the routed tile's netlist (151 outputs, no miss) | run 30, pass-through check | met at the tile |
| Tile Liberty against flat timing | within 10 ps | 1 of 7,356 boundary figures off by more than 10 ps at SS, 10.08 ps (the early arrival at `u_tile_r1_c5/jet_out_data[1]`); none at FF, worst 6.19 ps; inputs within 1.9 ps | run 31, own check (`liberty_match`) | missed by 0.08 ps |

Open items of the sign-off command, and the misses of the project's own
checks, stand in `signoff/pending`.

Known weaknesses:

- An event whose two streams both lose their `last` word stays open until the
  next core reset, because the pairing window starts only at a `last` word.
- The top's benches catch 29 of 30 drawn mutants and 19 of 20 in control
  logic. Survivor 22 sticks a phi bit of a band jet that the output stage
  always drops, so it changes no output. Survivor 91 makes one tile send up to
  seven extra band words, which the output stage also drops. Only the timing
  of later words changes, and the specification gives the top's output timing
  as a budget alone, so no check written from it sees this. A top bench check
  of each row's jet stream where it leaves the last tile (at most four jets a
  tile and event, the summary last, jets sent equal to jets found less jets
  dropped, and every word equal to the model's) failed on both mutants when
  they were applied by hand to the RTL, and passed all twelve runs on the
  real RTL. It cannot stand in the top bench: the sign-off command's design
  check fails a bench that reaches inside the design (`bench/inside`), and
  its mutant runs simulate the flattened netlist, in which no tile remains.
  The tile bench checks each tile's jet words against the model.
- Five tile mutants of a second draw survive. Each was reasoned to change no
  output, but the sign-off command's proof did not settle them
  (run record Tile bench findings on the first RTL).
- With the scan netlist as the synthesized netlist, the sign-off command's
  equivalence check reported 5,488 of the tile's 5,881 registers differing
  from the routed netlist, without a counterexample, while the same routed
  netlist matched the RTL and the scan netlist passed every gate-level run.
  The configurations now name the netlist from synthesis, against which the
  check passes; the cause was not found.
- The top's clock climbs 93 um over a tile from its south pin. The global
  router put that run inside the tile's obstruction on M5 whatever the clock
  layers, so the top's global route accepts that one net's overflow and
  replaces its guide by a straight M7 run (run record Top clock trunk and
  routing).
- The top's column trees are deeper than a tile pin's branch, so every tile
  pin is delayed alike until the tiles' window meets the west column. On the
  routed top (runs 28 and 29) the top's share of the insertion to the tile pins is
  291.5 to 316.9 ps at SS, above the plan's 245 ps, and the tile pins are
  matched to 25.4 ps, against the plan's 15 ps; the insertion through the
  top is 520.6 ps and the skew 83.3 ps over every register (flat, run 29), within
  595 ps and 100 ps.
- The framer's FIFOs make the west column wire-bound: about 53 um of wire
  per um2 at 45% utilization, against 19.5 in the tile, a third of it scan
  hops between flops of one FIFO word, which lie in different bit slices.
  With the column at 24% and the chains ordered for short hops (run 23) the
  top's global-route wire fell from 986,642 to 761,448 um. The top's
  detailed route takes 1 h 47 min on fourteen threads (15 h 37 min of
  processor time, peak 30.4 GB) for 660,794 um of wire (run 29; 2 h 0 min in
  run 28, 3 h 35 min on an earlier machine in run 24). The tile's abstract, which obstructs its own edge
  pins on M4 and M5, was shown not to be the cause.
- The top's M8 and M9 supply strap pairs are drawn 1.2 um apart since run
  26, above the 1 um that the kit's deck asks next to a long edge (M8.S.8,
  M9.S.8). The sign-off command counts those rules among the stock ones and
  does not judge them; its run on run 28 listed no marker of them in the 437
  windows that it checked (16 stock rules with markers, against 18 on run
  25), and the rest of the die was not checked.
- Hold at FF on the routed top is +0.9 ps by the flow's extraction, the
  sign-off command and flat timing alike (run 31; +2.5 ps in run 29), a
  thin margin, at the D pin of the lock-up latch `scan_lockup_6`.
- The tile's Liberty views hold one clock-to-output table for early and late
  paths, while the tile's early delays are up to about 12 ps below its late
  ones at SS (the kit's pin capacitances are smaller early). The views take
  the mean, so at the top the early output arrivals come 6.3 to 10.1 ps late
  and the late ones 0.6 to 5.7 ps early at SS (run 31): optimistic for hold
  and setup alike on paths out of a tile. Flat timing, the project's own
  check, times those paths with every tile's netlist and passes (setup
  +20.1 ps at SS, hold +0.9 ps at FF). The views' setup and hold figures are
  timed with the derates in the view session and are tables over the data
  pin's transition; the clock slew at the tile pins is set per corner from
  the top's routed layout of run 28 (run record Top clock trunk and
  routing).
- The Liberty check reads a flat output at its port buffer and the model at
  the tile's pin. The wire between the two took 0.5 to 6.5 ps at SS in the
  tile alone, so the check reads the model's output arrivals later than
  they are against flat timing at the pin, by about that much.
- The Liberty check reads the boundary figures with clock reconvergence
  pessimism removal off in both sessions, since the timer's pin slack
  properties took a larger credit than the worst path through the pin did
  (run record Top clock trunk and routing). That leaves out the credit of the
  common clock path ahead of each tile's clock pin, which is the same in the
  flat and the model sessions.
- `make signoff THREADS=8 SIGNOFF_THREADS=14`, run in a new checkout on a
  new machine with an empty build folder, rebuilt both levels to GDS, ran
  the sign-off command whole at each and then the own checks, in 5 h 1 min
  (runs 30 and 31, run record Sign-off from a clean checkout). Both
  sign-off runs gave SIGNOFF PASS, and every own check passed but the
  Liberty check. The tile of that run ends 5.5 ps of setup below run 27's,
  built from the same layout stages at the same thread counts on another
  machine, so a rebuild on another machine repeats a level's figures only
  to within a few picoseconds. An earlier run of the same command was lost
  with its machine before its top sign-off run was read.

## Using the repository

The project needs these tools on the path: the sign-off command `signoff`
(which is the project's sign-off: only its SIGNOFF PASS counts), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

The test command, which CI (`.ci/run`) runs:

    make ci

It runs the model test, the four-state reset simulations, the benches with
coverage and mutants at both levels, the tile's flow through global
placement, the early sign-off of both levels and the floorplan check, in
three parts side by side on 8 cores. It took 16.8 minutes (`.ci/run`,
1,006 s) in a fresh clone of commit 23b34ed, within the aim of 20 minutes;
21.0 minutes at commit ede59b3 on an earlier machine. The top's mutants (twelve tiles simulated as RTL)
are the longest part. The flow part places on two threads, so its placement
can differ from a local build on eight.

`make tile` and `make top` build each level to its GDS, `make views` writes
the tile's LEF and its Liberty models at SS, TT and FF (one session a
corner), and `make units` reports the tile's cells per unit. `make signoff`
rebuilds both levels, runs the sign-off command whole at the tile and then
at the top, runs the project's own checks on the final netlists (cells,
utilization, SLVT share, clock insertion and skew, pass-through cycles, flat
timing, the tile's Liberty against flat timing, the IR split, the four-state
reset runs and the scan shift through every chain), and writes one verdict a
line to `build/signoff/summary.txt`. It takes hours and runs outside CI.
The detailed routes of the top (`TOP_ROUTE_THREADS`) and of the tile's route
and ECO stages (`TILE_ROUTE_THREADS`) run on 14 threads, every other stage on
`THREADS` (8 unless given).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the tile and the top, one module per file; K is in `lrj_pkg` |
| `model/` | the bit-exact reference model used by both benches |
| `tb/` | the self-checking tile and top benches |
| `tests/` | the model test and the four-state reset benches |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | the Tcl flow over Yosys and OpenROAD, shared stages and per-block settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface, floorplan and clocking, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
