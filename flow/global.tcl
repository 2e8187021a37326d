source [file dirname [info script]]/common/session.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/reports.tcl

open_stage pdn
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

global_placement -timing_driven -density $place_density -skip_io

set scan_by_location 1
source $flow_dir/$block/scan.tcl

check_unconstrained
check_macros
check_supplies
report_stage global
save_stage global
write_verilog $build_dir/global.v
