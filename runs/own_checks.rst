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

The reset check's failing lines::

    unknown control output at cycle 398: cons_out_valid=0 jet_out_valid=x rst_out_n=1 sector_out=0100
    unknown control output at cycle 399: cons_out_valid=0 jet_out_valid=x rst_out_n=1 sector_out=0100
    RESET CHECK FAIL: 400 cycles with an unknown control output

The scan shift simulation takes about four minutes a netlist and is not part
of CI. It passed on the tile's scan netlist (8 chains) and on the netlist
with chains restitched by location after global placement (8 chains of 5,873
flops in all). A shift through the whole top has not been run.
