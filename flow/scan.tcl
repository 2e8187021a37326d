source [file dirname [info script]]/common/session.tcl
source $flow_dir/common/scan.tcl

open_netlist $build_dir/synth/netlist.v
read_constraints func

set swapped [swap_scan_flops [port_net $scan_enable_port]]

# provisional order by name, restitched by location after global placement
set scan_by_location 0
source $flow_dir/$block/scan.tcl

set report [open $report_dir/scan.rpt w]
puts $report "scan flops $swapped"
puts $report "chain lengths $chain_lengths"
close $report

write_verilog $build_dir/synth/scan.v
