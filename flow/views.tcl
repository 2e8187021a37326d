# one view a session, so that a timing model sees only its own corner
set view $::env(VIEW)
if {$view ne "lef"} {
  set ::env(CORNERS) $view
}
source [file dirname [info script]]/common/session.tcl

open_stage place
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
file mkdir $build_dir/views

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$block.lef
  exit
}

# write_timing_model would add the clock port's driving cell to every arc
set_drive 0 [get_ports clk]

# The placed tile has no clock tree, and its bare clock net would put about
# 2 ns of insertion into the model. A trial tree, built here and not saved,
# gives the model a realistic insertion until the clocked tile's views exist.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_timing_model -library_name ${block}_$view -cell_name $block $build_dir/views/${block}_$view.lib
