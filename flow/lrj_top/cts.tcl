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

# The scan chains leave the west column through lock-up latches, which the
# tree builder hangs on any leaf nearby. On a leaf of the free flops, one
# latch was clocked 62 ps after the gated flop that feeds it, which left its
# hold at FF +0.9 ps on the routed top of run 31. Each latch is therefore
# clocked from the net of the flop that feeds it, so that it closes with
# that flop's edge.
lockup_latches_on_source_clock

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
