source [file dirname [info script]]/common/session.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/backend.tcl

set ::clock_tree_built 1
open_stage groute
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
if {![grt::have_routes]} {
  error "groute.odb holds no global routes"
}

detailed_route \
  -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# antennas, by the technology LEF's rules
if {[check_antennas -report_file $report_dir/route_antenna.rpt]} {
  repair_antennas -iterations 3
  detailed_route \
    -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
  if {[check_antennas -report_file $report_dir/route_antenna.rpt]} {
    error "antenna violations remain, see $report_dir/route_antenna.rpt"
  }
}
check_route_markers $report_dir/route_drc.rpt

save_stage route

# Parasitics for the ECO stage, extracted only after the database is saved,
# because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
