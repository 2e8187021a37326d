# one view a session, so that a timing model sees only its own corner
set view $::env(VIEW)
if {$view ne "lef"} {
  set ::env(CORNERS) $view
}
source [file dirname [info script]]/common/session.tcl

# The views take boundary slews, not driving cells. write_timing_model counts
# a driving cell's delay into the arcs: the clock port's into every arc, and a
# data port's into that port's setup and hold figures, while at the top that
# delay is the top's own. The constraints are therefore read with
# set_driving_cell passing over every port, and each port gets a transition
# below.
set clock_ports {clk}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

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
# Boundary slews at the tile's pins in the top, as the top's routed layout
# (run 28) gives them through the tile's views: clock pins 17.9 to 20.9 ps at
# SS, 14.0 to 16.0 at TT and 12.3 to 13.7 at FF (the medians are taken); data
# inputs mostly 5 to 20 ps, and up to 150 ps at SS on the first column's
# consolidation inputs, which come from the top's own registers. The setup and
# hold figures are therefore tables over the data pin's transition.
set clock_slew [dict get {ss 20 tt 15 ff 13} $view]
set data_slews {5 10 20 40 80 160}
set data_slew_default 15

# data inputs: all but the clock and those that the mode holds constant
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports && [sta::pin_sim_logic_value [sta::get_port_pin $port]] eq "X"} {
    lappend data_inputs $port
  }
}
set_input_transition $clock_slew [get_ports $clock_ports]
set_input_transition $data_slew_default $data_inputs

file mkdir $build_dir/views/raw
write_timing_model -library_name ${block}_$view -cell_name $block $build_dir/views/raw/${block}_$view.lib

# write_timing_model times the model without the constraints' derates (its
# setup and hold figures equalled those of a session with derates of 1.0 to
# 0.01 ps at SS), while flat timing derates the tile's cells and wires as it
# does the top's. At the top the derates scale the model's delay arcs again,
# so those stand; its setup and hold figures are checks, which no delay
# derate reaches, and are therefore timed again here with the derates on:
# late data against the early capture clock for setup, and early data against
# the late clock for hold, as in flat timing. The clock uncertainty is the
# top's, so it is taken out here.
# Each figure is read from an input's slack with that input arriving at the
# clock edge: setup = period - setup slack, hold = -(hold slack).
set period [get_property [get_clocks clk] period]
set_clock_uncertainty 0 [get_clocks clk]
foreach port $data_inputs {
  set_input_delay 0 -clock clk $port
}
proc slack_figure {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return $value
}
set figures [open $build_dir/views/raw/${block}_$view.boundary.tsv w]
puts $figures "# kind\tport\tdata slew (ps)\tsetup rise\thold rise\tsetup fall\thold fall (ps), or output arrivals late rise, early rise, late fall, early fall (ps)"
puts $figures "slews\t[join $data_slews ,]"
foreach slew $data_slews {
  set_input_transition $slew $data_inputs
  foreach port $data_inputs {
    set pin [sta::get_port_pin $port]
    set row {}
    foreach edge {rise fall} {
      set setup [slack_figure $pin slack_max_$edge]
      set hold [slack_figure $pin slack_min_$edge]
      lappend row [expr {$setup eq "none" ? "none" : $period - $setup}]
      lappend row [expr {$hold eq "none" ? "none" : -$hold}]
    }
    puts $figures "check\t[get_full_name $port]\t$slew\t[join $row \t]"
  }
}

# Each clock-to-output arc has one table for early and late paths alike, and
# write_timing_model gives it the late delay. The early delay is shorter,
# because the kit's pin capacitances have a smaller early value, so the top's
# constraints give the model an early derate of its own. The arrivals at each
# output are written here without derates, as in the model, and the Liberty
# step reports the smallest ratio of early to late delay, which bounds that
# derate.
set_input_transition $data_slew_default $data_inputs
set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late 1.0 -cell_delay -net_delay
foreach port [all_outputs] {
  set pin [sta::get_port_pin $port]
  set row {}
  foreach edge {rise fall} {
    foreach bound {max min} {
      lappend row [slack_figure $pin arrival_${bound}_$edge]
    }
  }
  puts $figures "output\t[get_full_name $port]\t\t[join $row \t]"
}
close $figures
