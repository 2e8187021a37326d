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

# The final stage's parasitics, which it extracted from this database. An
# extraction made here in the session annotates no timing corner, so the model
# would be written with pin loads alone and no wire; every driver with a load
# must therefore carry parasitics, or the session stops.
read_spef $build_dir/final/final.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set dangling 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    error "unannotated driver $name is not a pin"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
    error "driver $name has loads but no parasitics"
  }
  incr dangling
}
puts "parasitics: $dangling unannotated drivers, each without a load"
write_timing_model -library_name ${block}_$view -cell_name $block $build_dir/views/${block}_$view.lib
