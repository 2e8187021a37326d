source [file dirname [info script]]/../common/session.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/backend.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/$block/clock.tcl
source $flow_dir/$block/abutment.tcl

set ::clock_tree_built 1
open_stage route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# parasitics of the routed wires, one read for each corner
foreach corner $corners {
  read_spef -corner $corner $build_dir/route.spef
}
report_stage eco_before

# Hold short of the repair margin is repaired here as well, because the
# detailed route takes some of what the earlier repairs left. The routed tops
# of runs 31 and 32 kept +0.9 and +0.7 ps at FF, the first at the lock-up
# latch scan_lockup_6 and the second at scan_out[15].
set hold_short 0
foreach corner $corners {
  if {[sta::worst_slack -corner $corner -min] < $hold_margin} { incr hold_short }
}
if {[slack_misses] || $hold_short} {
  repair_routed
}
abutment_wires

save_stage eco
