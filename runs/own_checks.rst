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
=========================  ===========================================  ============================================

On the databases that exist (the tile after global routing, the top after
global placement, parasitics estimated from placement) they printed the
figures below. None of them is a sign-off figure.

=====================  ==============================================
Check                  Figure
=====================  ==============================================
Cells                  tile 55,097, top's own 29,342, all 690,506
SLVT share             tile 4.48%, top 0.00%
Utilization            52.15% of the 14,588 um2 core (after CTS)
Pass-through           151 outputs, each from one register, no miss
Tile clock             insertion 249.6 ps SS, 156.9 ps FF; skew 43.4 and 31.4 ps
=====================  ==============================================

The reset check's failing lines::

    unknown control output at cycle 398: cons_out_valid=0 jet_out_valid=x rst_out_n=1 sector_out=0100
    unknown control output at cycle 399: cons_out_valid=0 jet_out_valid=x rst_out_n=1 sector_out=0100
    RESET CHECK FAIL: 400 cycles with an unknown control output

The scan shift simulation takes about four minutes a netlist and is not part
of CI. It passed on the tile's scan netlist (8 chains) and on the netlist
with chains restitched by location after global placement (8 chains of 5,873
flops in all). A shift through the whole top has not been run.
