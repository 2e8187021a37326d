Planned size
============

The original estimate was about 26,000 cells per tile and 14,000 in the top,
about 326,000 placed in all. The design places 702,929 cells at K = 12
(runs 30 and 31), 2.156 times that. The project's own check ``cells`` printed
the estimate but bounded nothing, and it failed only when a database could
not be read.

The specification now has a section Planned size with the cells of each
unit, the placed plan of each level and a band of 2% around it.
``scripts/cells.tcl`` holds the final databases to that band.

Cells per unit
--------------

``flow/units.tcl`` maps every module of a level on its own with the flow's
synthesis settings. It was run on the frozen RTL for the tile as the
``units`` target calls it, and for the top with ``BLOCK=lrj_top``, which
keeps the tile a black box as the top's synthesis does. Each took under
40 seconds. ``<out>`` was a scratch folder outside the repository::

    BLOCK=lrj_tile UNITS_OUT=<out>/units_tile.rpt RTL="<files of designs/lrj_tile.json>" \
      yosys -q -l <out>/units_tile.log -c flow/units.tcl
    BLOCK=lrj_top UNITS_OUT=<out>/units_top.rpt RTL="<files of design.json>" \
      yosys -q -l <out>/units_top.log -c flow/units.tcl

The two reports, in part::

    unit                 instances   cells       um2
    lrj_dist_unit               12   20807    2477.5
    lrj_merge                    1    8427    1051.4
    lrj_min_tree                 1    6450     692.3
    total                            49957    6284.4

    lrj_framer                   1   19947    4328.7
    lrj_output                   1    7132    1518.5
    lrj_top                      1      14       0.3
    total                            29129    6159.2

A black box counts as one cell, so the ``lrj_top`` row holds the twelve
tiles beside one flop and one inverter. The top's own units sum to 29,117
cells, against 29,359 in the flat synthesis of run 31, which adds 193 tie
cells and port buffers. The tile's units sum to 49,957, against 47,264 flat
(run 30), because flat synthesis optimizes across the units' boundaries. The
unit tables of the specification come from these two reports and from the
first synthesis (run 1).

The tile's stage databases of run 30 show where the placed count grows. Of
the 8,074 cells added after synthesis, 7,946 are buffers:

===================  ======  ============
Tile database        Cells   Off the plan
===================  ======  ============
global placement     47,264  -14.59%
repair (place)       49,919  -9.79%
clock tree           53,415  -3.48%
global route         55,062  -0.50%
ECO and final        55,338  0.00%
===================  ======  ============

The band
--------

The plan is the placed count of runs 30 and 31: 55,338 cells per tile,
38,873 of the top's own and 702,929 at all levels. Each count must lie within
2% of it either way. Rebuilds of the frozen RTL placed 55,076 to 55,355 cells
in a tile (runs 12, 14, 27 and 30) and 38,873 to 38,876 in the top (runs 28,
29 and 31), at most 0.5% apart, while one distance unit is about 3% of the
tile. A cell that is not placed fails the check as well, and the estimate and
its ratio are still printed.

==================================  ==========================  ===============================================
Check ``cells``                     Before                      After
==================================  ==========================  ===============================================
Bound                               none                        plan of each level and all levels, 2% either way
Fails on                            unreadable database         count outside its band, unplaced cell, unreadable database
Estimate                            printed, 326,000            printed, 26,000, 14,000 and 326,000
Run 30 and 31 databases             CHECK PASS                  CHECK PASS, 0.00% off the plan at every level
==================================  ==========================  ===============================================

The locked sign-off configuration keeps its planned sizes of 52,000 cells
for the tile and 28,000 for the top, counted on the synthesized netlist
without buffers and ties. The sign-off command passed them in runs 30 and 31
(47,250 and 29,166 cells, at most 78,000 and 42,000). The top's count lies
4.2% above its planned figure.

Pass and fail
-------------

On the final databases of runs 30 and 31 the check took 16 seconds and
1.7 GB::

    $ TILE_DB=build/lrj_tile/final/final.odb TOP_DB=build/lrj_top/final/final.odb \
        openroad -no_init -no_splash -exit scripts/cells.tcl
    FIGURE cells_tile 55338
    FIGURE cells_tile_plan 55338
    FIGURE cells_tile_off_plan_pct +0.00
    FIGURE cells_tile_estimate 26000
    FIGURE cells_top_own 38873
    FIGURE cells_top_own_plan 38873
    FIGURE cells_top_own_off_plan_pct +0.00
    FIGURE cells_top_own_estimate 14000
    FIGURE cells_all_levels 702929
    FIGURE cells_all_levels_plan 702929
    FIGURE cells_all_levels_off_plan_pct +0.00
    FIGURE cells_estimate 326000
    FIGURE cells_ratio 2.156
    FIGURE cells_tolerance_pct 2.0
    FIGURE cells_unplaced 0
    CHECK PASS

With the tile's clock tree database of run 30 in place of its final one, the
check fails with exit status 1::

    $ TILE_DB=build/lrj_tile/cts.odb TOP_DB=build/lrj_top/final/final.odb \
        openroad -no_init -no_splash -exit scripts/cells.tcl
    FIGURE cells_tile 53415
    FIGURE cells_tile_plan 55338
    FIGURE cells_tile_off_plan_pct -3.48
    miss: cells_tile 53415 lies -3.48% from the plan of 55338, outside 2.0%
    miss: cells_all_levels 679853 lies -3.28% from the plan of 702929, outside 2.0%
    CHECK FAIL

The tile's global placement database failed the same way at -14.59%, and its
global route database passed at -0.50%. A top database path that does not
exist gave ``error: cannot read ...`` and CHECK FAIL with exit status 1. Every
database was only read.

Not run
-------

``make check-cells`` was not run, because its prerequisites are the final
databases, which make could try to rebuild. The commands above are those of
``mk/checks.mk``. No layout was rebuilt, so the plan rests on runs 30 and 31,
built before the later changes to the tile views, the top's clock trunk and
the floorplan fences. A rebuild with those changes has not been counted, and
the top's clock trunk change can move its buffer count. The first synthesis
did not count the top's units, so the top's table has the frozen RTL's
column alone. The tables of runs and own checks were not updated.
