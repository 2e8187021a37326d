Tile clock tree and routing
===========================

The placed tile was taken through the clock tree, global routing and
detailed routing with eight threads. The clock enters at the middle of the
north edge on M5, the tree is built from BUFx12-class buffers with the clock
wires estimated on M5, and the timing was repaired at SS and FF after the tree
with the SDC read again.

=========================  ==========  ===========  ===========  ==========  ============
Stage                      WNS SS      TNS SS       Hold WNS FF  Overflow    Area, util.
=========================  ==========  ===========  ===========  ==========  ============
place (ideal clocks)       -1.6 ps     -4.5 ps      --           --          7,037 um2, 48%
cts (placement RC)         -21.6 ps    -545.6 ps    -17.4 ps     --          7,407 um2, 51%
groute (global-route RC)   -26.1 ps    -742.2 ps    +14.3 ps     0           7,607 um2, 52%
=========================  ==========  ===========  ===========  ==========  ============

Clock insertion and skew at global route, with the 5% derates, were
275.7 and 79.9 ps at SS and 174.1 and 54.0 ps at FF. Without the derates they
are 263 and 56 ps at SS and 166 and 39 ps at FF, inside the plan's 300 and
70 ps. The cells are 95.5% LVT and 4.3% SLVT, with 3,462 hold buffers, mostly
on scan paths between neighbouring flops on different clock branches.

``runs/lrj_tile_groute.png`` shows the tile of run 6, drawn by
``scripts/placement_picture.py``: registers of the distance array (orange)
and the minimum tree (red) along the north edge, the distance units (blue)
across the middle, the merge (purple) to the west, the working array (cyan)
and jet queue (olive) along the south edge with the pass-through registers
(black) at its east end, and the combinational cells in grey.

Three causes were found and fixed on the way.

- Every setup miss at global route is one of 68 pass-through outputs, by up
  to 26 ps. The hop budget in the SDC assumed 70 ps of clock-to-output, but the
  LVT scan flop gives 90 ps at SS, followed by an inverter and the port
  buffer. The ECO stage swaps the 151 launch flops to the SLVT scan flop of
  the same footprint, which on the global-route estimate leaves -3.0 ps of
  setup and -5.9 ps of hold at FF on the scan paths out of them, for the ECO's
  own repair. If that is not enough, the hop budget must be raised in both
  levels' constraints.
- ``scan_en`` (5,976 sinks) was never buffered, because the functional SDC
  holds it at 0 and repair skips constant nets. The global-route stage lifts
  the case for one repair pass, which added 282 buffers.
- The tile's timing views were written with the clock port's driving cell
  counted into every arc (about 25 ps). They are now written from an SDC that
  leaves the clock port undriven, one corner per session.

Global routing left no overflow, but M2 carries most of the demand::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              365424        170516           46.66%             0 /  0 /  0
    M3              498732        151734           30.42%             0 /  0 /  0
    M4              386136        119927           31.06%             0 /  0 /  0
    M5              365820         11822            3.23%             0 /  0 /  0

Detailed routing converged slowly, and most early markers were M2
end-of-line keep-out violations::

    [INFO DRT-0199]   Number of violations = 15839.
    [INFO DRT-0199]   Number of violations = 2461.
    [INFO DRT-0199]   Number of violations = 1795.

The run was stopped at the start of its fourth pass, when the work session
that had started it ended, so the ECO, the final database, the GDS, the
routed views and the whole sign-off run have not been made. Detailed routing
must be run again from the global-route database. The next run should lower M2's share in global routing (a larger
capacity adjustment on M2) so that detailed routing starts from fewer
markers. The load on the machine was about 15 through the run, which also
slowed it.

Second route
------------

Global routing was run again from the same clock tree with more capacity
held back on the lower layers (0.5 on M2, 0.35 on M3, 0.3 on M4 and 0.15 on
M5 and M6, against 0.25 on every layer), and with the 151 pass-through launch
flops swapped to the SLVT scan flop before the global-route repair rather
than in the ECO stage. Demand moved up to M4 to M6 with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              242158        129398           53.44%             0 /  0 /  0
    M3              416364        144773           34.77%             0 /  0 /  0
    M4              346028        137659           39.78%             0 /  0 /  0
    M5              408720         23097            5.65%             0 /  0 /  0
    M6              260832         57166           21.92%             0 /  0 /  0

Detailed routing on eight threads then reached no marker after seven
passes, in 2 hours 0 minutes, with the machine loaded by other runs::

    [INFO DRT-0199]   Number of violations = 12645.
    [INFO DRT-0199]   Number of violations = 1591.
    [INFO DRT-0199]   Number of violations = 1145.
    [INFO DRT-0199]   Number of violations = 28.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The antenna check found no violation (the kit has no antenna rules).

=========================  ==============  =============  =============
Figure                     First route     Second route   Routed, RCX
=========================  ==============  =============  =============
Setup WNS at SS            -26.1 ps        -7.7 ps        -6.3 ps
Setup TNS at SS            -742.2 ps       -35.2 ps       -52.7 ps
Hold WNS at FF             +14.3 ps        +15.0 ps       +10.8 ps
Markers after pass 3       1,795           1,145          --
Markers at the end         stopped         0              --
=========================  ==============  =============  =============

Every setup miss on the routed tile was a pass-through output, at most
6.3 ps, and the ECO's repair found no move on them (``RSZ-0075
makeBufferedNet failed``). The input side of the same hops had 133.8 ps of
slack at SS (``u_capture.g_slot[1].first_phi[10]``), so the hop budget in the
tile's constraints was split anew: the latest arrival at the pin is 200 ps
after the mean clock arrival instead of 180 ps, which is the routed tile's
slowest output (141 ps from its register's clock, whose arrival is up to
15 ps after the mean) with the 33 ps setup uncertainty on top.

First whole sign-off run
------------------------

The routed tile went through the final stage (fill, DEF, netlist and
extraction), was streamed to GDS and had its LEF and SS, TT and FF Liberty
views written, each in a session of its own without a driving cell on the
clock port. The final stage stopped once on the fill, because only LVT
fillers were offered and the SLVT cells need their own implant
(``DPL-0050 No fillers found for SLVTN``); fillers of every flavour are now
placed.

``signoff run signoff/lrj_tile.toml`` then passed DRC, LVS (the kit has no
LVS deck, so the GDS's metal and vias were traced to the cells' pins),
routing, the grid, IR drop, placement, structure, crossings, power, coverage,
mutants and the gate-level runs. Its figures:

=========================  ==========================
Figure                     Value
=========================  ==========================
Setup slack, func, SS      +14.7 ps
Hold slack, FF             +10.8 ps
Clock latency, skew (SS)   220 ps, 59 ps
Utilization                52.1%
Placed cells               55,076
IR drop (TT, own pins)     0.27% (1.9 mV)
Power (workload, TT)       8.96 mW
DRC markers judged         0
=========================  ==========================

Four items failed:

- Setup in shift mode, -167 ps at SS on eight scan outputs. The lock-up latch
  sits beside its chain's last flop, up to three wire buffers from its port,
  and the budget gave the output side 180 ps of the half period::

      scan_lockup_6/Q (DLLx1_ASAP7_75t_R)   0.1131    5.3734
      wire2081/Y (BUFx4f_ASAP7_75t_L)        0.0490    5.4224
      output313/Y (BUFx4_ASAP7_75t_L)        0.0535    5.5501
      -0.1666   slack (VIOLATED)

  The scan hop's latest arrival is now 600 ps after the falling edge, which
  leaves the next tile 4.4 ns of the other half period.
- Slew at SS on eleven pins, at most 6.5 ps over the Liberty limit of
  320 ps. The ECO stage now runs ``repair_design`` with a 5% margin and is
  entered on any slew or capacitance miss.
- Equivalence with the scan netlist named as ``files.synth``: 5,488 of 5,881
  registers were reported as differing, with no counterexample written. The
  same routed netlist passed the comparison with the RTL, and a run of the
  check alone with the synthesized netlist (``--only equiv``) passed. The
  scan is inserted by the flow after synthesis, so the configuration now names
  the synthesized netlist, with the scan ports listed as inserted at layout.
  Why the scan netlist did not compare was not found.
- The run record: ``runs/signoff.csv`` is written by a run with ``--record``.

The other failures were pending rows for checks that now pass, which the
command reports so that the rows are removed.

ECO stage and the second whole run
----------------------------------

With the shift budget moved, the ECO stage found the eleven slew misses on
the routed parasitics and ran its repair: ``repair_design`` added 19 buffers
in 10 nets, setup had no miss, and hold repair to the tile's 15 ps margin
added 260 buffers (the worst hold slack before it was +2.7 ps on the
router's estimate of the new nets). Detailed routing of the 252 touched nets
then took 81 minutes and seven passes over the whole block::

    [INFO DRT-0199]   Number of violations = 963.
    [INFO DRT-0199]   Number of violations = 589.
    [INFO DRT-0199]   Number of violations = 585.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.

Most of the cost came from the 260 hold buffers in a dense block, which were
added for margin alone; an ECO that repairs hold only where it misses would
route far less. That change was not made in this run.

``signoff run signoff/lrj_tile.toml --record`` on the new final database
failed only on the pending rows of checks that now pass, and wrote the run's
figures to ``runs/signoff.csv``:

=========================  ==============  ==============
Figure                     First run       Second run
=========================  ==============  ==============
Setup slack, SS            -166.6 ps       +14.8 ps
Setup slack, func, SS      +14.7 ps        +14.8 ps
Hold slack, FF             +10.8 ps        +13.9 ps
Slew misses                11              0
Equivalence                5,488 differ    pass
Placed cells               55,076          55,355
Utilization                52.1%           52.3%
Clock latency, skew (SS)   220 ps, 59 ps   221 ps, 60 ps
IR drop                    0.27%           0.27%
Power                      8.96 mW         8.97 mW
=========================  ==============  ==============

The own checks that read only the tile were run on its final database and
netlist: utilization 52.26% (pass), one register per pass-through output
(pass), the scan shift through all 8 chains of 5,873 flops (pass) and the
four-state reset run (pass).

With the tile's rows taken out of ``signoff/pending``, a third whole run on
the same database compared its figures with ``runs/signoff.csv`` and ended::

    SIGNOFF PASS lrj_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

DRC took 21 minutes of the 24-minute run, and 15,365 markers of the rules
that stock blocks break too were left out, as the command does for every
block of the kit.


Rebuild on a new machine (run 16)
---------------------------------

The machine was replaced, and the build folder with it, so the tile was
rebuilt by make from the committed files (the flow of commit 023137b, whose
global-route and clock files had changed since run 14's database was built).
Eight threads, with other runs beside it:

==================  ==========  ===============================================
Stage               Finished    Figures
==================  ==========  ===============================================
synthesis to place  10:16       (about 11 minutes from the start)
clock tree          10:22
global route        10:35       setup +4.3 ps SS, +69.9 ps FF
detailed route      12:40       0 markers after 7 passes (8,403 after the first)
==================  ==========  ===============================================

At the start of the ECO stage the routed database had +8.5 ps of setup at SS
and +72.9 ps at FF with the router's extraction, 11 slew misses and hold
misses at FF. Repair inserted 18 buffers for slew and 246 hold buffers (235
endpoints under the 15 ps margin), and 244 nets were routed again.

The ECO's detailed routing then stopped three times, after 14 to 16 minutes,
with the same error::

    [ERROR DRT-1231] Pin u_jet_queue.owned_jet\[145\]$_DFFE_PP_/SE does not have access point

A session that repeated the ECO's steps up to legalization showed that the
ECO had changed neither that flop nor the cells beside it in its row, and
had not touched its scan enable net. Two changes were tried and did not
help: destroying the wires of every net on the cells within half a micron
of a changed cell (1,306 nets), and legalizing new and changed cells a site
clear of their neighbours. The stage then caught DRT-1231, destroyed the
wires of the named pin's net and routed again in the same session. That
second route got past the error but began from the stopped route's state
(628 markers at 10% of its first pass, where the first route had had none)
and ended after 64 passes with 628 markers: 366 metal spacing, 152 shorts
and 96 end-of-line keep-out, 297 of them against the M1 and M2 rails.

The stage now ends with status 3 on DRT-1231, after adding the pin's net to
a list in the build folder, and make runs it again in a fresh session, which
destroys the listed nets' wires along with those of the changed cells (at
most four sessions). The first session stopped as before, 15 minutes into
the route, naming ``net5557`` (the flop's scan enable). The second routed
clean::

    nets routed again: 245, of which named by DRT-1231: 1
    pass  0   927 markers   21.8 min
    pass  1   587 markers   21.8 min
    pass  2   579 markers    9.2 min
    pass  3     6 markers    9.2 min
    pass  4     0 markers    0.9 min
    detailed route 1 h 03 min on 8 threads, peak 20.2 GB

The final database (run 19) has +9.0 ps of setup at SS, +72.9 ps at FF, and
+14.4 ps of hold at FF (+24.2 ps at SS) by the router's extraction, at 52%
utilization with 5.5% SLVT cells. Its insertion at SS is 178.3 to 255.4 ps
with the 5% derates.

Second rebuild on a new machine (run 27)
----------------------------------------

The machine was replaced again and the build folder with it, so the tile
was rebuilt by make from the committed files (commit ede59b3), whose views
stage now reads the final stage's parasitics. The route and ECO stages'
detailed routes now run on 14 threads (``TILE_ROUTE_THREADS``), every other
stage on eight; the machine ran only this build and, for its first 20
minutes, CI::

    synthesis to place    7 minutes
    clock tree            3 minutes
    global route          9 minutes   setup +4.2 ps SS, +69.8 ps FF; 901 hold buffers
    detailed route        45 minutes  12,583 markers after the first pass, 0 after the seventh
    ECO                   34 minutes  two sessions; the first stopped on DRT-1231
    final and views       5 minutes

The ECO repeated run 19's: 245 nets routed again, the first session stopped
on DRT-1231 at ``u_jet_queue.owned_jet[145]$_DFFE_PP_/SE``, and the second,
with that pin's net also routed again, reached 0 markers after five passes
(27.7 minutes). The final database has +8.4 ps of setup at SS, +72.6 ps at
FF, and +14.4 ps of hold at FF (+25.0 ps at SS) by the router's extraction.

The tile's whole sign-off run on it (``signoff run signoff/lrj_tile.toml -j
6 --record``, 17.6 minutes) gave SIGNOFF PASS with 27 checks passed, and
frozen, macros, antenna, rebuilt, levels, faults and record with nothing to
judge: setup +9.1 ps at SS, hold +14.4 ps at FF, 8.88 mW, 286,105 um of
wire. Its figures replace run 19's in ``runs/signoff.csv``. The project's
own checks on it: utilization 52.19%, the pass-through check, the
four-state reset run and the scan shift through all 8 chains (5,873 flops)
pass.
