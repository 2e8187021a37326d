source [file dirname [info script]]/../common/session.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/backend.tcl
source $flow_dir/$block/clock.tcl

open_stage place
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# trunk and taps
set columns [build_clock_trunk]

# column trees, clock gates and the fabric clock
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -clk_nets [leaf_clock_nets $columns] {*}$clock_tree_options

set ::clock_tree_built 1
read_constraints func
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_clock_tree cts_trunk

set middle [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]] / 2}]
set report [open $report_dir/cts_alignment.rpt w]

# The tree builder puts a column's free flops under a buffer of their own and
# reaches them about 45 ps before the flops behind the clock gates, whose
# branches add the gate and a subtree. The free flops are delayed to match,
# so that each column takes one narrow window.
dict for {side column} $columns {
  set net [lindex $column 0]
  set free_net [[ord::get_db_block] findNet [$net getName]_regs]
  if {$free_net eq "NULL"} {
    error "no subtree of free flops under [$net getName]"
  }
  set driver [[$free_net getFirstOutput] getInst]
  set gated [column_arrival $side $middle 1]
  lassign [delay_until $driver clock_free_$side $gated "column_arrival $side $middle 0"] count arrival
  puts $report [format "%s column: %d delay buffers on the free flops, %.1f ps against %.1f behind the gates" \
    $side $count $arrival $gated]
}

# the tiles' insertion from their models
set middle_insertion {}
foreach {corner kind} {ss max ff min} {
  set insertion [tile_insertion [dict get $block_libs $corner]]
  dict set middle_insertion $kind [expr {([dict get $insertion min] + [dict get $insertion max]) / 2}]
  puts $report [format "%s: tile insertion %.1f to %.1f ps" $corner [dict get $insertion min] [dict get $insertion max]]
}

# The west column's tree, 11,141 flops behind the framer's clock gates, is
# deeper than the trunk's branch to a tile pin, and with the routed tile's
# views its flops arrived 99 ps after the middle of the tiles' window at SS
# (145.8 ps of skew through the top). Every tile pin is then delayed alike,
# one delay buffer in front of each tile column's buffer at a time, until the
# window's middle reaches the west column's mean arrival at SS.
set west_arrival [column_arrival west $middle any max]
set tile_delays 0
while {$west_arrival - [tile_pin_arrival max] - [dict get $middle_insertion max] > 11.0} {
  foreach tile_column {0 1 2 3 4 5} {
    set driver [[ord::get_db_block] findInst clock_tile_$tile_column]
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins clock_tile_$tile_column/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_tile_delay_${tile_column}_$tile_delays -net_name clock_tile_delay_${tile_column}_out_$tile_delays
  }
  estimate_parasitics -placement
  incr tile_delays
  if {$tile_delays > 12} {
    error "twelve delay buffers in front of each tile column do not reach the west column's arrival"
  }
}
puts $report [format "tile pins: %d delay buffers each, west column mean max arrival %.1f ps" $tile_delays $west_arrival]

# The top's own flops must fall inside the window of the tiles' flops, which
# arrive the tile's insertion after its clk pin. Delay buffers go in front of
# each column's tree until its mean arrival reaches the middle of that window.
# The columns' branches run on long channel wires, whose delay scales less
# between the corners than the tiles' buffers, so a column aligned at SS
# arrives up to 50 ps after the tiles' window at FF. The west column only
# launches into the tiles, where a late clock helps hold, and is aligned at
# SS. The east column captures the tiles' jet outputs, where a late clock
# costs hold at FF, and is aligned at FF with the early arrivals; at SS it
# then leads the window, which its paths from the tiles can spare.
set window {}
foreach {corner kind} {ss max ff min} {
  set pins [tile_pin_arrival $kind]
  dict set window $kind [expr {$pins + [dict get $middle_insertion $kind]}]
  puts $report [format "%s: tile pins %.1f ps, target %.1f ps" $corner $pins [dict get $window $kind]]
}
dict for {side column} $columns {
  set kind [expr {$side eq "east" ? "min" : "max"}]
  set driver [[[lindex $column 0] getFirstOutput] getInst]
  lassign [delay_until $driver clock_delay_$side [dict get $window $kind] "column_arrival $side $middle any $kind"] count arrival
  puts $report [format "%s column: %d delay buffers, mean %s arrival %.1f ps" $side $count $kind $arrival]
}
close $report

# Repeaters at least every max_wire_length on long nets. The core reset's
# run to the output stage, about 1 mm along the channel, had one buffer every
# 120 um, and with the layers that global routing gave it each stage took
# 110 ps at SS, with 180 ps of slew at each input.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
detailed_placement

# repair at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_passes $repair_passes {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin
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
