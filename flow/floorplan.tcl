source [file dirname [info script]]/common/session.tcl
source $flow_dir/common/scan.tcl

open_netlist $build_dir/synth/scan.v

source $flow_dir/$block/floorplan.tcl
check_macros

# The provisional chains would pull flops together in global placement, so
# they are cut here and stitched by location after it.
unstitch [scan_flops]

read_constraints func
save_stage floorplan
