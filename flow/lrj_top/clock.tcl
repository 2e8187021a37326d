# tree cells
# The trunk and the column trees use the tile's SLVT clock buffers, so that
# both levels scale alike between the corners and the top's registers stay
# aligned with the tiles' registers at SS and FF.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set branch_buffer BUFx12f_ASAP7_75t_SL
set column_buffer BUFx12f_ASAP7_75t_SL
set delay_buffer BUFx4_ASAP7_75t_SL
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}

# Clock nets route on M6 and M7 only, whose resistance is about 60% of M5's,
# and are estimated so.
set clock_wire_layer M6
set clock_tree_options {-sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40}

# repair after the tree, in ps
set setup_margin 5
set hold_margin 10
set repair_passes 10
# Buffer removal in setup repair once took out four of the wire buffers on
# the core reset's 1 mm run to the output stage and left that path at
# -543 ps, so the top's repairs keep every buffer.
set setup_repair_options {-skip_buffer_removal}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  return $sinks
}

# One buffer of the tree, placed at x and y, in front of some sinks of a net.
# It returns its output net, which takes the buffer's name with _out, because
# a Verilog netlist cannot hold a net and an instance of one name.
proc tree_buffer {net sinks cell name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $output
}

# The core clock climbs on M7 from the south pin, at the middle of the array,
# to the channel, where a trunk of buffers feeds the twelve tile pins and one
# branch for each column of the top. With p the tile width and x measured
# from the middle of the array, each tile column's two clock pins face each
# other across the channel at p/2, 3p/2 and 5p/2 on either side. The root
# drives a repeater at 3p/4 and the first level at 3p/2, which drives the
# second level at p and 2p. Each second-level buffer drives a buffer between
# the two pins of each tile column p/2 away, so every tile pin sees the same
# cells and the same length of wire. The branch to a column of the top leaves
# the outer second-level buffer and runs along the channel into the column.
proc build_clock_trunk {} {
  set block [ord::get_db_block]
  set xs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend xs [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
  }
  set array_west [ord::dbu_to_microns [tcl::mathfunc::min {*}$xs]]
  set array_east [ord::dbu_to_microns [tcl::mathfunc::max {*}$xs]]
  set middle [expr {($array_west + $array_east) / 2}]
  set pitch [expr {($array_east - $array_west) / 6}]
  set row_0 [$block findInst u_tile_r0_c0]
  set row_1 [$block findInst u_tile_r1_c0]
  set y [ord::dbu_to_microns [expr {([[$row_0 getBBox] yMax] + [[$row_1 getBBox] yMin]) / 2}]]

  # sinks by tile column and by side
  set clock_net [[$block findBTerm clk] getNet]
  set sinks {}
  foreach iterm [clock_sinks $clock_net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      regexp {u_tile_r\d_c(\d)} [$inst getName] -> column
      dict lappend sinks $column $iterm
    } else {
      set x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
      dict lappend sinks [expr {$x < $middle ? "west" : "east"}] $iterm
    }
  }
  foreach key {0 1 2 3 4 5 west east} {
    if {![dict exists $sinks $key]} {
      error "no clock sinks for $key"
    }
  }

  set root [tree_buffer $clock_net [clock_sinks $clock_net] $::trunk_buffer clock_root $middle $y]
  set columns {}
  foreach {side sign outer second inner end} [list west -1 0 1 2 [expr {$array_west - 2.0}] east 1 5 4 3 [expr {$array_east + 2.0}]] {
    set column [dict get $sinks $side]
    set side_sinks [concat $column [dict get $sinks $outer] [dict get $sinks $second] [dict get $sinks $inner]]
    set net [tree_buffer $root $side_sinks $::trunk_buffer clock_trunk_${side}_0 [expr {$middle + $sign * 0.75 * $pitch}] $y]
    set level_1 [tree_buffer $net $side_sinks $::trunk_buffer clock_trunk_$side [expr {$middle + $sign * 1.5 * $pitch}] $y]
    set inner_net [tree_buffer $level_1 [concat [dict get $sinks $second] [dict get $sinks $inner]] $::trunk_buffer \
      clock_trunk_${side}_inner [expr {$middle + $sign * $pitch}] $y]
    set outer_net [tree_buffer $level_1 [concat $column [dict get $sinks $outer]] $::trunk_buffer \
      clock_trunk_${side}_outer [expr {$middle + $sign * 2 * $pitch}] $y]

    # A buffer between the two tile pins of each tile column keeps their slew
    # sharp. Driven straight from the second level, the four pins and two
    # wires of p/2 had 175 to 189 ps of slew at SS.
    foreach {tile_column net offset} [list $inner $inner_net 0.5 $second $inner_net 1.5 $outer $outer_net 2.5] {
      tree_buffer $net [dict get $sinks $tile_column] $::column_buffer clock_tile_$tile_column \
        [expr {$middle + $sign * $offset * $pitch}] $y
    }

    # The branch to the column leaves the outer second-level buffer p/2
    # outward, as far as that level's tile buffer, so that both loads of the
    # level match, and one more buffer at the array's edge feeds the column's
    # tree. With two more stages, back to 3p/2 and out again, the columns'
    # flops arrived about 100 ps after the middle of the tiles' window at SS.
    set net [tree_buffer $outer_net $column $::branch_buffer clock_branch_$side [expr {$middle + $sign * (2.5 * $pitch + 2.0)}] $y]
    set net [tree_buffer $net $column $::branch_buffer clock_column_$side $end $y]
    dict set columns $side [list $net $end $y]
  }
  return $columns
}

# Nets that the tree builder must fill below the trunk: the column branches,
# every clock gate's output and the fabric clock.
proc leaf_clock_nets {columns} {
  set block [ord::get_db_block]
  set nets {}
  dict for {side column} $columns {
    lappend nets [[lindex $column 0] getName]
  }
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm GCLK] getNet]
      if {$net ne "NULL"} { lappend nets [$net getName] }
    }
  }
  lappend nets [[[$block findBTerm hclk] getNet] getName]

  # The tree builder splits the list at spaces and looks each name up as it
  # stands, so the escaped brackets of the gates' nets must not be quoted.
  return [join $nets]
}

# A flop is gated when a clock gate drives its clock through buffers alone.
proc behind_gate {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  while {$driver ne "NULL"} {
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $cell]} { return 1 }
    if {![string match BUF* $cell]} { return 0 }
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return 0
}

# mean clock arrival at the core-clock flops of one column, of all of them or
# only of the gated (1) or free (0) ones: the late arrival (max), which the
# slow corner gives, or the early one (min), which the fast corner gives
proc column_arrival {side middle {gated any} {kind max}} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
    if {($side eq "west") != ($x < $middle)} continue
    if {$gated ne "any" && [behind_gate $inst] != $gated} continue
    set sum [expr {$sum + [get_property $pin arrival_${kind}_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Insert delay buffers in front of a tree buffer until the arrival that the
# script measures reaches the target. It returns the count and the arrival.
proc delay_until {driver name target measure} {
  lassign [$driver getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set arrival [eval $measure]
  # A first buffer goes in only when it brings the arrival nearer the target,
  # judged by a typical stage of the delay buffer at SS.
  set step 22.0
  set count 0
  while {$target - $arrival > $step / 2} {
    insert_buffer -buffer_cell $::delay_buffer -load_pins [get_pins [$driver getName]/A] \
      -location [list $x $y] -buffer_name ${name}_$count -net_name ${name}_out_$count
    estimate_parasitics -placement
    set later [eval $measure]
    set step [expr {$later - $arrival}]
    set arrival $later
    incr count
    if {$step <= 0 || $count > 40} {
      error "delay buffers in front of [$driver getName] do not move its clock ($count inserted)"
    }
  }
  return [list $count $arrival]
}

proc tile_pin_arrival {{kind max}} {
  set sum 0.0
  set pins [get_pins u_tile_r*_c*/clk]
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_${kind}_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The tile's timing model gives the insertion from its clk pin to its
# registers as the earliest and latest clock tree path.
proc tile_insertion {lib} {
  set text [read [set stream [open $lib]]]
  close $stream
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "$lib has no ${kind}_clock_tree_path on clk"
    }
    dict set insertion $kind $value
  }
  return $insertion
}
