# Imbabura-LRJ

Imbabura-LRJ is the large-radius jet reclustering unit of a Level-1 trigger
correlator ASIC, in ASAP7 at 900 MHz. Twelve abutted copies of one hardened
anti-kT tile (`lrj_tile`) each cluster one 30-degree phi sector of small-radius
jets into large-radius jets, and the top level (`lrj_top`) frames the two
constituent streams, sequences events, holds the AHB-Lite registers and merges
the jets into one output stream.

![The routed tile](runs/lrj_tile_routed.png)

The routed tile drawn from its GDS by `flow/picture.py` (run 19 of the table
of runs): M2 grey, M3 green, M4 yellow, M5 blue and M6 red, each over the
layer below. The long M6 runs along the south edge carry the pass-through
band, and the M5 and M6 straps of the power grid cross the whole block.

The design is not signed off. The tile is: its whole sign-off run gave
SIGNOFF PASS with 28 checks passed on the database rebuilt from the committed
files (run 19, run record Tile clock tree and routing), as it had on run 14's
database before the machine was replaced. The top has its clock trunk and
global routing, and its detailed routing converges but has not been run to
its end: with the scan chains ordered for short hops in the west column,
which holds the framer's FIFOs, its third pass ended with 1,606 markers
and its fourth was stopped by running out of memory (run 23, run record Top
clock trunk and routing). Its ECO stage, GDS and
whole sign-off run are still open. The RTL is frozen at commit
74d77ad, with the tile's outline at 163.728 x 89.640 um and the top's at
1,147.824 x 186.84 um (specification, section RTL freeze).

## Targets and results

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Clock frequency, tile | 900 MHz at SS with 5% OCV | setup +9.9 ps at SS, hold +14.1 ps at FF, both modes | run 19, tile sign-off | met |
| Clustering step | at most 22 cycles | 16 cycles (`bench_max_step_cycles`) | tile bench in run 19 | met |
| Event period | 405 cycles | 405.00 (tile), 405 (top) | tile and top workload runs | met |
| Last constituent in to last jet out | at most 450 cycles | 289 worst (`bench_max_latency_cycles`) | top bench | met |
| Cells per tile | about 26,000 (estimate) | 47,264 synthesized, 55,301 placed at K = 12 | run 19, tile sign-off | open, K = 12 is the lowest allowed |
| Top's own cells | about 14,000 (estimate) | 29,233 synthesized, 43,119 at global route | runs 1 and 20 | open, FIFOs sized for the worst-case event |
| Cells placed in all | about 326,000 (estimate) | about 707,000 (12 x 55,301 + 43,119) | runs 19 and 20 | open |
| Tile utilization | 52% | 52.2% | run 19, own check | met |
| SLVT share | at most 35% | 5.5% of the tile's cells, 7.6% of the top's own | runs 19 and 18 | met so far, the check needs the final top |
| Tile clock insertion and skew | 350 ps, 80 ps | 220.8 ps, 59.9 ps at SS | run 19, tile sign-off (`clock_latency_ns`, `clock_skew_ns`) | met |
| Clock insertion and skew through the top | 595 ps, 100 ps | 551.7 ps and 68.9 ps at SS with 5% derates, on placement estimates | run 21, Top clock trunk and routing | not yet measured on a routed top |
| Static IR drop | 1% tile, 2% top | 0.30% at the tile | run 19, tile sign-off (`ir_drop_pct`) | met at the tile, top open |
| One cycle per tile on each pass-through stream | exactly one | checked every cycle by the tile bench, and structurally on the routed tile's netlist | run 19, pass-through check | met at the tile |
| Tile Liberty against flat timing | within 10 ps | not run | | open, needs the routed top |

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
  as a budget alone, so no check written from it sees this.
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
  pin is delayed alike until the tiles' window meets the west column. The
  top's share of the insertion, 359 ps to the tile pins at SS, is above the
  plan's 245 ps; the insertion through the top is 551.7 ps and the skew
  68.9 ps at the clock tree stage (run 21), within 595 ps and 100 ps.
- The framer's FIFOs make the west column wire-bound: about 53 um of wire
  per um2 at 45% utilization, against 19.5 in the tile, a third of it scan
  hops between flops of one FIFO word, which lie in different bit slices.
  With the column at 24% and the chains ordered for short hops (run 23) the
  top's global-route wire fell from 986,642 to 761,448 um, and the first two
  passes of detailed routing took 2 h 53 min on fourteen threads (22,842,
  2,948 and 1,606 markers). The top is not detail-routed to its end yet (run
  record Top clock trunk and routing). The tile's abstract, which obstructs
  its own edge pins on M4 and M5, was shown not to be the cause.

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
three parts side by side on 8 cores. It took 23.4 minutes in a fresh clone,
over the aim of 20 minutes. The top's mutants (twelve tiles simulated as RTL)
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
The top's detailed route runs on 14 threads (`TOP_ROUTE_THREADS`), every
other stage on `THREADS` (8 unless given).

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
