The project's own checks on bad inputs
======================================

Each check that the project writes was run once on a deliberately broken
input, made in a scratch copy under build/ and never committed, to see it
fail. The clean inputs pass.

=========================  ===========================================  ============================================
Check                      Broken input                                 Result
=========================  ===========================================  ============================================
Four-state reset           tile RTL with the reset of the jet queue's   400 cycles with an unknown control
(scripts/reset_check)      owned-jet flag removed                       output, exit 1
Floorplan and scan         tile database with one scan input pin cut    three items failed, exit 1
(check_floorplan.tcl)      and one pin moved
Scan shift                 tile netlist with one SI pin tied low        chain 3 broken, exit 1
(scripts/scan_shift)
Scan shift, top level      top netlist with ``scan_in[3]`` of tile      chain 3 broken, exit 1
                           ``u_tile_r0_c2`` tied low
Constraint matching        SDC copy naming a pin that does not exist    the stage stops with the STA warning made
nothing                                                                 fatal
Unconstrained endpoint     the floorplan database, whose scan inputs    the stage stops
                           are not yet stitched
Unconnected supply         one VDD pin of a cell cut                    the stage stops
Illegal macro              one tile of the top moved by 10 nm           reported as not fixed, off grid and
                                                                        overlapping, the stage stops
Model test                 the model's eviction test changed to         764 passed and 1 failed, exit 1
(tests/model/run)          victim > 0
=========================  ===========================================  ============================================

The checks that run on the final databases were written before those
databases existed, and were tried on the placed and globally routed tile and
the globally placed top. Each failed once on a broken copy.

=========================  ===========================================  ============================================
Check                      Broken input                                 Result
=========================  ===========================================  ============================================
Cells and utilization      tile database cut to 2 MB                    odb file is invalid, CHECK FAIL, exit 1
SLVT share                 every other LVT cell swapped to SLVT         tile 51.31%, over 35%, exit 1
Pass-through               ``cons_out_data[5]``'s port buffer fed from  no register drives it, and the simulation
                           ``cons_in_data[5]``                          sees the output follow its input, exit 1
Clock insertion and skew   one register's late arrival blanked          register has no arrival, exit 1
Flat timing                hold line removed from the FF summary        summary lacks a figure, exit 1
Liberty against flat       one model figure replaced by 12x4            unreadable figure, exit 1
IR split                   a report with the tile's VDD drop at 1.3%    over the level's 1%, exit 1
Flat timing, parasitics    FF summary with 3 drivers that have loads    3 drivers with loads have no parasitics,
                           and no parasitics                            CHECK FAIL, exit 1
Timing views' parasitics   the tile's final SPEF with the first net     driver _64656_/Y has loads but no
(flow/views.tcl)           (``_00000_``) removed                        parasitics, exit 1, no view written
Liberty against flat,      SS view with both clock-to-output arcs of    23 figures over 10 ps, up to 13.95 ps,
same points                ``jet_out_data[1]`` moved 11 ps later        CHECK FAIL
Clock pins of the tiles    run 31's routed top                          share 298.9 ps over 245, spread 24.7 ps
                                                                        (SS) and 19.5 ps (FF) over 15, CHECK FAIL
Cells against the plan     the tile's clock-tree database               -3.48% from the plan, outside 2%,
                                                                        CHECK FAIL
Scan hops between tiles    top netlist and SPEF with one tile's         pair not found, 79 of 80 hops,
(scripts/scan_hops.tcl)    ``scan_in[3]`` cut                           CHECK FAIL
Four-state reset, scan     tile netlist with one scan flop's SE tied    412 cycles with an unknown control
inputs unknown             high                                         output, exit 1
Hand-off                   top GDS with one tile shape moved 36 nm;     the shapes differ; 11 instances, not 12;
(scripts/handoff_check.py) top netlist with one tile renamed            CHECK FAIL
=========================  ===========================================  ============================================

The last six rows come from the records Liberty views against flat timing,
Clock at the tile pins and hold at the top, Planned size, The scan_out false
path in flat timing, Unknown scan inputs in functional mode and Hand-off
folder.

The last two rows were added with the views' parasitics fix of run 26: the
views session had extracted parasitics that no timing corner took up, and
now reads the final stage's SPEF and stops on a loaded driver without
parasitics; the flat summaries now count such drivers apart from the clock
tree's dummy loads, which drive nothing.

On the databases that exist they printed the figures below. The tile was
read after global routing and the top after its clock tree. The clock figures
come from timing sessions on the tile's globally routed netlist with
parasitics estimated from global routing. None of them is a sign-off figure.

=====================  ==============================================
Check                  Figure
=====================  ==============================================
Cells                  tile 55,097, top's own 35,966, all 697,130
SLVT share             tile 4.48%, top 7.68%, all levels 4.64%
Utilization            52.15% of the 14,588 um2 core
Pass-through           151 outputs, each from one register, no miss
Tile clock             insertion 249.6 ps SS, 156.9 ps FF; skew 43.4 and 31.4 ps
=====================  ==============================================

The flat and model timing sessions of the top could not be run on its clock
tree database, as described under Scan shift below. On the placed top, which
has no clock tree, they ran to the end and failed as expected (clock insertion
of 18 ns through an unbuffered clock net).

Every target of mk/checks.mk, and the reset and scan shift targets on the
final netlists, was also run with its final database or netlist absent
(``make -o`` kept make from building it). Each one failed with exit 1 and named
the missing file, and none passed.

The reset check's failing lines::

    unknown control output at cycle 398: cons_out_valid=0 jet_out_valid=x rst_out_n=1 sector_out=0100
    unknown control output at cycle 399: cons_out_valid=0 jet_out_valid=x rst_out_n=1 sector_out=0100
    RESET CHECK FAIL: 400 cycles with an unknown control output

Scan shift
----------

The scan shift simulation is not part of CI. Without netlists on its command
line it reads the final netlist of the level, and for the top the tile's final
netlist as well, so that every core chain of the top runs through the six tiles
of its row as stitched. Each chain input toggles in about one cycle of
sixteen. With a random bit in every cycle the whole top shifted about half a
cycle per second, because the logic behind every filled flop switched in every
cycle, and that run was stopped after 40 minutes.

================================  ======  =======  ==========
Netlists                          Chains  Flops    Result
================================  ======  =======  ==========
tile, scan insertion              8       6,230    pass
tile, global placement            8       5,873    pass
tile, clock tree                  8       5,873    pass
top and tile, clock tree          17      85,626   pass
================================  ======  =======  ==========

On the top the 16 core chains hold 5,338 to 5,346 flops each (the six tile
chains of their row and the top's west and east segments), and the fabric
chain holds 187. The 85,626 flops equal the top's own 15,150 and twelve times
the tile's 5,873. The top took 60 minutes and 9 GB to build and simulate, and
the tile one minute.

The netlist written from the top's clock tree database declares 15 nets with
the names of the trunk and branch buffers that drive them (``clock_root``,
``clock_trunk_west``, ``clock_column_east`` and others). Verilog forbids a net
and an instance of one name in a module, and Icarus rejects the netlist. The
same names make OpenSTA read the nets' internal SPEF nodes (``clock_root:0``)
as pins of the buffers (warning 1652), so the flat and model timing sessions
stop. The shift above ran on a copy with those nets renamed. The top's final
netlist will fail both checks until the clock tree script gives the nets names
of their own.

On the placed netlists, which have no clock tree, Icarus did not finish
elaborating the top in 21 minutes, because one net reaches the clock pin of
every flop. Those runs were stopped.

The four-state reset check passed on the tile's clock tree netlist in 30
seconds. It has not been run on the top's netlists.

Sign-off target
---------------

``make signoff`` builds both levels to GDS through their own targets, runs the
sign-off command on the tile and then on the top, and then runs every check
above on the final databases and netlists. Each step runs to its end whatever
it returns. A level whose layout fails to build is not judged, and the checks
that read it are listed as not run. build/signoff/summary.txt holds one line
for each step, and the target fails unless every line ends in PASS.

======================  ==========================================================
Line                    Verdict
======================  ==========================================================
``layout LEVEL``        BUILD PASS or BUILD FAIL
``signoff LEVEL.full``  the run's last line (SIGNOFF PASS, OPEN, FAIL or ERROR),
                        SIGNOFF NO VERDICT or SIGNOFF NOT RUN
``check NAME``          CHECK PASS, CHECK FAIL or CHECK FAIL (not run)
======================  ==========================================================

The target has not been run, because the tile's routing and the top's final
stage are not finished.
