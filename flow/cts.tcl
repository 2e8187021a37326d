source [file dirname [info script]]/common/session.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/backend.tcl
source $flow_dir/$block/clock.tcl

open_stage place
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
estimate_parasitics -placement

# tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options
detailed_placement

# Port delays count from the mean clock arrival once the tree exists, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_clock_tree cts_before_repair

# repair at both corners
repair_timing -setup -setup_margin $setup_margin -max_passes $repair_passes
repair_timing -hold -hold_margin $hold_margin -max_passes $repair_passes
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
check_unconstrained
report_stage cts
report_clock_tree cts
save_stage cts
