Liberty views against flat timing
=================================

In run 31 the Liberty check missed on one of 7,356 boundary figures at SS,
the early arrival at ``u_tile_r1_c5/jet_out_data[1]``, by 10.08 ps. Two
faults stood behind it, one in the check and one in the views.

Cause
-----

The check read a flat output at its port buffer inside the tile and the
model's output at the tile pin, so the two sessions timed different points.
The wire between them took 0.5 to 6.5 ps at SS in the tile alone. A tile pin
is a hierarchical pin in the flat session, which OpenSTA does not time (a
probe on a two-level netlist gave ``-INF`` for its arrival), so the check
cannot simply read the flat design at the pin.

The views gave each clock-to-output arc the mean of its late and early
delays. The gap between the two has nothing to do with the derates, which
the views leave out. It comes from the kit's pin capacitances, whose early
value is about three quarters of the late one on every cell (``A`` of
``BUFx12f_ASAP7_75t_SL`` 1.84 against 2.34 fF, ``CLK`` of ``SDFHx1`` 0.37
against 0.47 fF, ``CLK`` of the ICGs 0.69 of the late value), so every
stage of a path is a little faster early than late. In run 30's tile at SS
without derates, the gap was 8.3 to 13.6 ps over the 318 output edges, 11.6
ps on average. About 8 ps of it lies in the tile's clock tree
(``jet_out_data[1]``: clock network 235.6 ps late and 227.4 ps early), and
the rest in the flop, the inverter after its ``QN`` and the port buffer. The
gap was 9.6 ps at most at TT and 7.5 ps at FF. A mean left each arc optimistic
by half the gap in both directions, for setup and for hold.

Fix
---

The views keep the late delay that ``write_timing_model`` gives every
clock-to-output arc, so the top's late derate of 1.05 on the model gives
flat timing's late arrival. One table cannot carry a second, shorter delay,
so the top's constraints give the tile instances an early derate of their
own, 0.91 in place of 0.95. The Liberty step reports the smallest ratio of
early to late delay over every output edge, and 0.95 times it bounds that
derate:

======  ===========================  =============================
Corner  Smallest early/late ratio    Largest early derate allowed
======  ===========================  =============================
SS      0.9610 (``cons_out_valid``)  0.9130
TT      0.9640 (``cons_out_valid``)  0.9158
FF      0.9661 (``cons_out_data[54]``)  0.9178
======  ===========================  =============================

With 0.91, every early arrival out of a tile is at or before flat timing's,
by up to about 5 ps on the outputs whose gap is smallest. Two alternatives
were ruled out. A second clock-to-output arc with the early table is ignored
by OpenSTA, which kept only the first of two arcs between the same pins in a
probe. Liberty's OCV derate groups were not tried. In a flat session, the
tiles are hierarchical instances, which OpenSTA derates only through their
leaf cells, so the instance derate leaves flat timing as it was (probe on a
two-level netlist: the arrival inside the sub-block did not move).

The check now reads each figure at a point that both sessions time alike:

- an output that feeds the top's own cells or ports, at those loads (late
  and early arrival);
- an input that the top's own cells or ports drive, at that driver (setup and
  hold required time);
- a hop between two abutted tiles, which has no such point, by its setup and
  hold slack, read at the driving tile's pin in the model and at its port
  buffer in the flat design, where the same paths pass.

It compares TT as well as SS and FF, and prints for each kind of figure the
range of model minus flat, which gives each error its direction.

Result on run 31's layout
-------------------------

Before the top was rebuilt, the new views and check were tried on run 31's
routed top and run 30's tile: run 30's raw SS figures were put through the
new Liberty step, and the model and flat sessions were run by hand with the
sign-off run's netlists and parasitics (``REPORT_DIR`` outside the build
folder). At SS:

===============  =======  ======================
Figure           Count    Model minus flat (ps)
===============  =======  ======================
arrival_late     136      -0.66 to +3.11
arrival_early    136      -7.88 to +1.46
required_setup   180      +1.12 to +1.72
required_hold    180      +0.30 to +0.79
slack_setup      1,590    -2.58 to +1.19
slack_hold       1,590    -8.15 to +1.92
===============  =======  ======================

All 3,812 figures lay within 10 ps, the largest error 8.15 ps, and the check
passed. The hold figures are mostly pessimistic, as intended; the largest
optimistic errors are 1.46 ps on an early arrival and 1.92 ps on a hop's hold
slack. The TT and FF sessions were not run on run 31's layout.

The check seen to fail
----------------------

A copy of the SS view with both clock-to-output arcs of ``jet_out_data[1]``
moved 11 ps later, timed in a model session against the same flat session::

    FIGURE liberty_match_compared_ss 3812
    FIGURE liberty_match_max_error_ps_ss 13.95
    FIGURE liberty_match_misses_ss 23
    ss: u_tile_r0_c5/jet_out_data[1] arrival_late model 648.0 ps, flat 634.1 ps
    ss: u_tile_r1_c1/jet_out_data[1] slack_setup model 727.1 ps, flat 740.6 ps
    CHECK FAIL

All 23 misses are at ``jet_out_data[1]``: the setup and hold slack of the
ten hops (10 each), and the late arrival at the top's loads of both tiles
whose output feeds the top (2) and the early arrival of one of them (1).

Result on run 32
----------------

Run 32 rebuilt the top on these views and the model's early derate (record
Clock at the tile pins and hold at the top). The check, run by hand with the
recipes of the check targets on run 32's sign-off netlist and parasitics and
run 30's tile, passed at every corner:

======  ========  ==============  ====================================================
Corner  Figures   Largest error   Model minus flat, by kind
======  ========  ==============  ====================================================
SS      3,812     8.25 ps         late arrival -0.66 to +2.72, early arrival -8.25
                                  to +1.12, hop setup slack -2.65 to +1.26, hop hold
                                  slack -8.25 to +2.11
TT      3,812     6.45 ps         late arrival -1.15 to +2.17, early arrival -5.60
                                  to +0.02, hop setup slack -1.90 to +1.07, hop hold
                                  slack -6.45 to +0.66
FF      3,812     4.91 ps         late arrival -1.58 to +1.79, early arrival -4.42
                                  to -0.58, hop setup slack -1.48 to +0.94, hop hold
                                  slack -4.91 to -0.30
======  ========  ==============  ====================================================

The required times at the top's drivers lay within 1.41 ps at every corner.
The model's errors are pessimistic for hold but for at most 2.11 ps (SS),
and within 2.72 ps either way for setup. The sign-off command timed run 32's
top through these views with setup +19.6 ps at SS, on the scan hop from
``u_tile_r1_c2/scan_out[3]`` to ``u_tile_r1_c3/scan_in[3]``, and hold +1.7
ps at FF, at the input ``scan_in[14]``.

Not checked
-----------

Run 32's trunk was not kept, so the next whole run checks the views again on
the committed top.
