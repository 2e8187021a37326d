# one view a session, so that a timing model sees only its own corner
set view $::env(VIEW)
if {$view ne "lef"} {
  set ::env(CORNERS) $view
}
source [file dirname [info script]]/common/session.tcl

# write_timing_model would count the clock port's driving cell into every
# arc, so the constraints are read with set_driving_cell passing over clock
# ports.
set clock_ports {clk}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $::clock_ports} { lappend ports $port }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}

set ::clock_tree_built 1
open_stage final/final
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
file mkdir $build_dir/views

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$block.lef
  exit
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_timing_model -library_name ${block}_$view -cell_name $block $build_dir/views/${block}_$view.lib
