source [file dirname [info script]]/../common/session.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/backend.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/$block/clock.tcl
source $flow_dir/$block/eco_clock.tcl
source $flow_dir/$block/abutment.tcl

set ::clock_tree_built 1
open_stage route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# parasitics of the routed wires, one read for each corner
foreach corner $corners {
  read_spef -corner $corner $build_dir/route.spef
}
report_stage eco_before

swap_clock_cells $eco_clock_cells
if {[slack_misses]} {
  repair_routed
}
abutment_wires

save_stage eco
