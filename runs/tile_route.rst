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
