# Imbabura-LRJ

Imbabura-LRJ is the large-radius jet reclustering unit of a Level-1 trigger
correlator ASIC, in ASAP7 at 900 MHz. Twelve abutted copies of one hardened
anti-kT tile (`lrj_tile`) each cluster one 30-degree phi sector of small-radius
jets into large-radius jets, and the top level (`lrj_top`) frames the two
constituent streams, sequences events, holds the AHB-Lite registers and merges
the jets into one output stream.

![The routed top](runs/lrj_top_routed.png)

The routed top drawn from its GDS by `flow/picture.py` (run 38): the west
column with the framer, the sequencer and the register block on the left,
the twelve tiles in two rows of six, and the east column on the right. M7
(violet) runs north and south over everything, and M6 (red) covers the tiles.

## Status

The design is signed off at both levels on the RTL mended so that a core
reset of any length, one cycle included, has the full effect (record Short
core resets). `make signoff` gave SIGNOFF PASS, with the lock judged, for the
tile (run 36) and for the top (run 38), and every own check passed
(`build/signoff/summary.txt`; record Short core resets). Run 38 is run 37's
routed top with one branch clock buffer swapped for its RVT twin in
the ECO stage, because on run 37 the project's clock check measured 109.7 ps
of skew over every `clk` register at SS, over the limit of 100 ps. No
release run (`signoff run --release`) was made on these layouts, so release
1.0 is not stated, and `signoff/pending` is empty.

## Targets and results

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Clock frequency, tile | 900 MHz at SS with 5% OCV | setup +13.1 ps at SS, hold +13.4 ps at FF, both modes | run 36, tile sign-off | met |
| Clock frequency, top | 900 MHz at SS with 5% OCV | setup +10.2 ps at SS, hold +8.1 ps at FF by the sign-off command (tiles by their Liberty); flat, setup +10.3 ps at SS and hold +8.1 ps at FF | run 38, top sign-off; own check (`flat_timing`) | met |
| Clustering step | at most 22 cycles | 16 cycles (`bench_max_step_cycles`) | tile bench in run 36 | met |
| Event period | 405 cycles | 405.00 (tile), 405 (top) | tile and top workload runs | met |
| Last constituent in to last jet out | at most 450 cycles | 289, the largest of the top bench at commit 587dba9 (`bench_max_latency_cycles`) | top bench, record Short core resets | met |
| Cells per tile | about 26,000 (estimate); planned 55,338 placed within 2% | 47,356 synthesized, 55,349 placed at K = 12 (+0.02% from the plan), 2.13 times the estimate | run 36, tile sign-off | within the plan; K = 12 is the lowest allowed |
| Top's own cells | about 14,000 (estimate); planned 38,873 placed within 2% | 29,331 synthesized, 38,990 placed (+0.30%), 2.78 times the estimate | run 38, top sign-off; own check (`cells`) | within the plan; FIFOs sized for the worst-case event |
| Cells placed in all | about 326,000 (estimate); planned 702,929 within 2% | 703,178 (12 x 55,349 + 38,990, runs 36 and 38), 2.157 times the estimate | runs 36 and 38, own check (`cells`) | within the plan, above the estimate (specification, section Planned size) |
| Tile utilization | 52% | 52.29% | run 36, tile sign-off (`utilisation_pct`) | met |
| SLVT share | at most 35% | 4.75% of the tile's cells, 8.16% of the top's own, 4.94% at all levels | runs 36 and 38, own check (`slvt`) | met |
| Tile clock insertion and skew | 350 ps, 80 ps; the tile's share of the 595 ps is 275 ps | 209.3 ps, 39.0 ps at SS by the sign-off command | run 36, tile sign-off (`clock_latency_ns`, `clock_skew_ns`) | met |
| Clock insertion and skew through the top | 595 ps, 100 ps | flat over all 85,553 clk registers: 511.4 ps and 90.6 ps at SS, 343.6 ps and 59.6 ps at FF (run 37: skew 109.7 ps at SS, before the clock ECO) | run 38, own check (`clocks`) | met on run 38 |
| Clock at the tile pins (clock budget) | top's share 320 ps, spread 30 ps (restated from 245 ps and 15 ps) | 274.1 to 298.8 ps and 24.7 ps at SS, spread 19.5 ps at FF | run 38, `make clock-report`; own check (`clocks`) | met |
| Static IR drop | 1% tile, 2% top | 0.23% at the tile (run 36); 1.53% at the top (VDD), 1.76% in all (run 38) | sign-off (`ir_drop_pct`); own check (`ir_split`) | met |
| One cycle per tile on each pass-through stream | exactly one | checked every cycle by the tile bench, and structurally on the routed tile's netlist (151 outputs, no miss) | run 36, pass-through check | met at the tile |
| Tile Liberty against flat timing | within 10 ps | 3,812 figures at each corner, largest error 7.93 ps at SS, 5.43 ps at TT, 4.44 ps at FF; optimistic by at most 1.62 ps for setup and 2.47 ps for hold | run 38, own check (`liberty_match`) | met |

Open items of the sign-off command, and the misses of the project's own
checks, stand in `signoff/pending`.

Known weaknesses:

- An event whose two streams both lose their `last` word stays open until the
  next core reset, because the pairing window starts only at a `last` word.
- Top survivor 22 sticks a phi bit of a band jet that the output stage
  always drops, so it changes no output. Survivor 91 is caught since the top
  bench checks each trailer's cycle: CI's top mutant run at commit 7dc0492
  caught 29 of 30 mutants and all 20 in control logic.
- Five tile mutants survive over two draws. Each was reasoned to change no
  output, but the sign-off command's proof did not settle them (run record
  Tile bench findings on the first RTL). The sign-off command's own draw
  leaves one of them, control survivor 90, the fill counter's bit 4 stuck
  at 1, which counts 0, 17, ..., 31, 16 and so ends after the same 17
  cycles (runs 33 and 36, and CI at commit 0016d5c).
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
  pin is delayed alike until the tiles' window meets the west column, which
  takes the top's share of the insertion past its budget. A trunk balanced
  by construction, with the columns on a root of their own (run 32), routed
  its west half 30 ps slower than its east half and broke the skew limit
  through the top, so it was not kept.
- The tile's functional constraints set a false path to `scan_out`. Flat
  timing at the top still times the 80 hops between tiles, because the
  kit's scan flop keeps an SI check without condition, and they meet (+30.1
  ps of setup at SS, `scripts/scan_hops.tcl`); the four-state reset runs
  show that nothing of the scan inputs reaches a register in functional
  mode.
- The Liberty views hold one clock-to-output table, the late delay, and the
  top's constraints give the tile instances an early derate of 0.91 so that
  early arrivals out of a tile are never later than flat timing's. A tool
  that passes an instance derate down to the cells inside a hierarchical
  instance must leave that line out of a flat analysis. On run 36's tile
  the SS view allows an early derate of at most 0.9099 (`cons_out_data[18]`,
  rise), just under the 0.91 of the constraints, so that output's early
  arrival by the model can be later than flat timing's by less than 0.05 ps
  (0.0001 of its delay of 328 to 467 ps); the TT and FF views allow 0.9122
  and 0.9136.
- Hold at FF on the routed top is thin: +8.1 ps in run 38, at a scan hop
  inside the framer (`entry_q[46]` to `entry_q[68]`), and about +1 ps in
  runs 31 to 34, at a west-column lock-up latch that the tree builder hangs
  on a late leaf. In run 32, clocking the latches from their feeding flops'
  nets cured the latch but made them the latest registers and broke the
  skew limit, and a hold-margin repair after routing inserted 33 buffers
  whose ECO route did not finish within 75 minutes (record Clock at the tile
  pins and hold at the top).
- The top's tree builder hangs some registers directly on branch buffers,
  one level above their neighbours' leaf buffers. In run 37 one such flop,
  `cons_data_chain[1118]`, arrived 32 ps before any other register and took
  the skew through the top to 109.7 ps at SS. The ECO stage swaps that one
  branch buffer, named in `flow/lrj_top/eco_clock.tcl`, for its RVT twin. A
  rebuild whose clock tree differs stops in the ECO stage with an error
  naming the buffer, and the swap has to be found again from the clock
  check's report; no rule in the clock tree stage keeps sinks off branch
  buffers.
- The framer's FIFOs make the west column wire-bound. The top's detailed
  route takes about 2 hours on fourteen threads and up to 31 GB of memory
  (runs 28 to 32); run 32's was killed once by the kernel for lack of
  memory when other sessions ran beside it.
- The top's M8 and M9 supply strap pairs are drawn 1.2 um apart since run
  26, above the 1 um that the kit's deck asks next to a long edge (M8.S.8,
  M9.S.8). The sign-off command counts those rules among the stock ones and
  does not judge them.
- The output stage's shared part waits after a core reset until both rows'
  sides have been reset, with one flag a row that does not count reset
  pulses. When a second reset starts within four cycles of the first, the
  first reset wave clears the flag and the merge leaves reset before the
  second wave reaches the rows. No word can reach the merge in that window,
  because a tile sends its first jet at least K + 14 cycles after a trailer,
  so it was left as it is (record Short core resets).
- The tile's ECO route can stop on a pin without access point (DRT-1231) on
  a net that it did not touch. The stage then adds that net to the ones it
  routes again and starts afresh, up to four times. In run 36 three sessions
  stopped that way and the stage took 80 minutes.
- The hand-off's SDC files need the sign-off command's helper
  (`/opt/signoff/sdc.tcl`); the hand-off also carries a resolved SDC of
  each mode and corner that stands alone.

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
three parts side by side on 8 cores. It took 14.5 minutes (`.ci/run`,
872 s) in a fresh clone of commit 7dc0492, within the aim of 20 minutes,
while an ECO route of the top ran beside it. At commit 0016d5c it passed in
28 minutes (1,687 s) with `THREADS=6`, beside the tile's detailed route on
14 threads, and at commit 169c59d in 24 minutes (1,446 s) with `THREADS=6`,
beside the own checks and a sign-off run of the top on 8 threads; both are
over the aim in that setting. The top's mutants (twelve tiles simulated as RTL)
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
line to `build/signoff/summary.txt`. It runs outside CI. It took 5 hours
on the machine of runs 30 and 31; on the slower machine of runs 33 and 34
the tile alone took 2.5 hours to the end of its sign-off (record Sign-off
run of release 1.0), and on the machine of run 36 the tile took 2 hours to
its views, 80 minutes of them in the ECO stage (record Short core resets).
On runs 36 and 38, with nothing left to rebuild, it took 2 hours 24 minutes: 12 minutes
for the tile's sign-off, 44 for the top's, and the rest for the own checks.
`make handoff`, after it, copies the signed-off views
of both levels into `build/handoff/` with a manifest, and stops unless each
file is the one that sign-off judged.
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
