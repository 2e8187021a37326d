# Imbabura-LRJ

Imbabura-LRJ is the large-radius jet reclustering unit of a Level-1 trigger
correlator ASIC, in ASAP7 at 900 MHz. Twelve abutted copies of one hardened
anti-kT tile (`lrj_tile`) each cluster one 30-degree phi sector of small-radius
jets into large-radius jets, and the top level (`lrj_top`) frames the two
constituent streams, sequences events, holds the AHB-Lite registers and merges
the jets into one output stream.

![The tile after global routing](runs/lrj_tile_groute.png)

The tile after its clock tree and global routing (run 6 of the table of runs,
drawn by `scripts/placement_picture.py`): registers of the distance array
(orange) and the minimum tree (red) along the north edge, the distance units
(blue) across the middle, the merge (purple) to the west, the working array
(cyan) and jet queue (olive) along the south edge with the pass-through
registers (black) at its east end, and the combinational cells in grey.

The design is not signed off. The tile has its clock tree and global routing,
and its first detailed routing was stopped after three passes. The top is placed. Routing of the top,
the GDS of both levels and the sign-off command's whole runs are still open.

## Targets and results

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Clustering step | at most 22 cycles | 16 cycles (`bench_max_step_cycles`) | tile bench, ddbe682 | met |
| Event period | 405 cycles | 405.00 (tile), 405 (top) | tile and top workload runs, ddbe682 | met |
| Last constituent in to last jet out | at most 450 cycles | 289 worst (`bench_max_latency_cycles`) | top bench, ddbe682 | met |
| Setup at SS, placed tile, ideal clocks | WNS no worse than -56 ps at this stage | -1.6 ps | run 3, Tile placement at the slow corner, efff516 | met for placement |
| Cells per tile | about 26,000 (estimate) | 47,264 synthesized at K = 12 | run 1, First synthesis and the choice of K | open, K = 12 is the lowest allowed |
| Top's own cells | about 14,000 (estimate) | 29,233 synthesized | run 1, First synthesis and the choice of K | open, FIFOs sized for the worst-case event |
| Cells placed in all | about 326,000 (estimate) | about 597,000 synthesized | run 1, First synthesis and the choice of K | open |
| Tile utilization | 52% | 52% after the clock tree and global route | run 6, Tile clock tree and routing | to be measured on the routed tile |
| SLVT share | at most 35% | 4.3% of the tile after global route | run 6, Tile clock tree and routing | met so far |
| Tile clock insertion and skew | 350 ps, 80 ps | 263 ps, 56 ps at SS after global route, no derates | run 6, Tile clock tree and routing | met at global route, not yet routed |
| Clock insertion and skew through the top | 595 ps, 100 ps | not built | | open |
| Static IR drop | 1% tile, 2% top | not run | | open |
| One cycle per tile on each pass-through stream | exactly one | by construction, checked by the tile bench every cycle | tile bench | met in RTL |
| Tile Liberty against flat timing | within 10 ps | not run | | open |

Open items of the sign-off command, and the misses of the project's own
checks, stand in `signoff/pending`.

Known weaknesses:

- An event whose two streams both lose their `last` word stays open until the
  next core reset, because the pairing window starts only at a `last` word.
- The top's benches catch 26 of 30 drawn mutants, exactly the bar, and 18 of
  20 in control logic. One survivor changes a phi bit of a band jet, which the
  output stage always drops. The other three change single array or capture
  bits of one tile, and two more change the band-jet counters of one tile's
  jet queue. These five still need better tests.
- Five tile mutants of a second draw survive. Each was reasoned to change no
  output, but the sign-off command's proof did not settle them
  (run record Tile bench findings on the first RTL).
- The scan shift simulation has run on the tile's netlists only, not through
  the top's chains.

## Using the repository

The project needs these tools on the path: the sign-off command `signoff`
(which is the project's sign-off: only its SIGNOFF PASS counts), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

The test command, which CI (`.ci/run`) runs:

    make ci

It runs the model test, the four-state reset simulations, the benches with
mutants at both levels, the tile's flow through global placement, the early
sign-off of both levels and the floorplan check. It took about 40 minutes on
a loaded 15-core machine, twice the aim of 20 minutes, and the top's mutants
(twelve tiles simulated as RTL, 50 mutants) take about half of that. `make` builds both levels
through the latest implemented stage, and `make units` reports the tile's
cells per unit.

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
