source [file dirname [info script]]/common/session.tcl
source $flow_dir/common/reports.tcl

open_stage global
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
estimate_parasitics -placement

buffer_ports -buffer_cell $port_buffer
repair_design
repair_timing -setup -max_passes $setup_repair_passes
detailed_placement

# Legalization moves the port buffers away from their registers, so a short
# repair follows it.
estimate_parasitics -placement
repair_timing -setup -max_passes $setup_repair_passes
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
check_unconstrained
report_stage place
save_stage place
write_verilog $build_dir/place.v
