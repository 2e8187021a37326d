# Sixteen core chains: the west column's flops head each chain, a lock-up
# latch joins them to the first tile of the row, and the east column's flops
# follow the last tile. The fabric-clock flops form one chain of their own.
set fabric {}
foreach inst [all_registers -clock hclk -edge_triggered] {
  lappend fabric [sta::sta_to_db_inst $inst]
}
set west {}
set east {}
set tile_xs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tile_xs [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]
  }
}
set array_west [tcl::mathfunc::min {*}$tile_xs]
set array_east [tcl::mathfunc::max {*}$tile_xs]
set array_middle [expr {($array_west + $array_east) / 2}]
foreach inst [scan_flops] {
  if {$inst in $fabric} continue
  if {$scan_by_location} {
    set x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
    set side [expr {$x < $array_middle ? "west" : "east"}]
  } else {
    set side [expr {[string match u_output* [$inst getName]] ? "east" : "west"}]
  }
  lappend $side $inst
}

# Flops behind one clock gate follow each other, ordered by location, and the
# gates' groups follow each other from south to north. A hop between two gated
# branches needs hold buffers. In plain location order the chains left 12,400
# hold misses after the clock tree, and in this order 216.
#
# A framer FIFO word's 80 flops lie one in each bit's slice, spread over about
# 105 x 79 um. In columns 2 um wide, alternating up and down, their hops
# averaged 31.5 um, 322,000 um in all, a third of the top's global-route wire.
# Each branch now takes columns as wide as the mean spacing of its flops
# (the square root of twice its bounding box's area over its count), and the
# order is then shortened by exchanging hops (2-opt) in branches of up to
# 1,000 flops: 128,000 um on the same placement.
proc branch_column_width {flops} {
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend xs [ord::dbu_to_microns $x]
    lappend ys [ord::dbu_to_microns $y]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {max($::scan_column_width, sqrt(2.0 * $width * $height / [llength $flops]))}]
}

# Reverses a stretch of the open path wherever that shortens it, until no
# exchange does.
proc shorten_path {flops} {
  set count [llength $flops]
  set points {}
  foreach inst $flops {
    lappend points [$inst getLocation]
  }
  set improved 1
  while {$improved} {
    set improved 0
    for {set a 0} {$a < $count - 2} {incr a} {
      lassign [lindex $points $a] ax ay
      lassign [lindex $points [expr {$a + 1}]] bx by
      for {set c [expr {$a + 2}]} {$c < $count} {incr c} {
        lassign [lindex $points $c] cx cy
        set before [expr {abs($ax - $bx) + abs($ay - $by)}]
        set after [expr {abs($ax - $cx) + abs($ay - $cy)}]
        if {$c + 1 < $count} {
          lassign [lindex $points [expr {$c + 1}]] dx dy
          set before [expr {$before + abs($cx - $dx) + abs($cy - $dy)}]
          set after [expr {$after + abs($bx - $dx) + abs($by - $dy)}]
        }
        if {$after < $before} {
          set first [expr {$a + 1}]
          set flops [lreplace $flops $first $c {*}[lreverse [lrange $flops $first $c]]]
          set points [lreplace $points $first $c {*}[lreverse [lrange $points $first $c]]]
          lassign [lindex $points $first] bx by
          set improved 1
        }
      }
    }
  }
  return $flops
}

proc by_clock_branch {flops} {
  set branches {}
  foreach inst $flops {
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {net members} $branches {
    set sum 0
    foreach inst $members {
      incr sum [lindex [$inst getLocation] 1]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $net $members]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -index 1 $keyed]] {
    set members [serpentine [lindex $item 2] [branch_column_width [lindex $item 2]]]
    if {[llength $members] <= 1000} {
      set members [shorten_path $members]
    }
    lappend ordered {*}$members
  }
  return $ordered
}

proc hop_length {flops} {
  set total 0
  set previous {}
  foreach inst $flops {
    set point [$inst getLocation]
    if {$previous ne {}} {
      incr total [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    }
    set previous $point
  }
  return [ord::dbu_to_microns $total]
}

if {$scan_by_location} {
  set west [by_clock_branch $west]
  set east [by_clock_branch $east]
  puts [format "scan hops: west column %.0f um, east column %.0f um" [hop_length $west] [hop_length $east]]
  set west_groups [split_even $west $scan_chains]
  set east_groups [split_even $east $scan_chains]
  set fabric [serpentine $fabric $scan_column_width]
} else {
  set west_groups [split_even [lsort -command compare_names $west] $scan_chains]
  set east_groups [split_even [lsort -command compare_names $east] $scan_chains]
  set fabric [lsort -command compare_names $fabric]
}

set clock_net [port_net clk]
set chain_lengths {}
for {set n 0} {$n < $scan_chains} {incr n} {
  set row [expr {$n / 8}]
  set bit [expr {$n % 8}]
  set head [lindex $west_groups $n]
  set tail [lindex $east_groups $n]
  lappend chain_lengths [list [llength $head] [llength $tail]]

  # the latch holds the bit through the low phase for the tile's first flop
  lappend head [lockup_latch scan_lockup_$n $clock_net]
  stitch $head [port_net scan_in\[$n\]] [pin_net u_tile_r${row}_c0 scan_in\[$bit\]]
  stitch $tail [pin_net u_tile_r${row}_c5 scan_out\[$bit\]] [port_net scan_out\[$n\]]
}
stitch $fabric [port_net hscan_in] [port_net hscan_out]
lappend chain_lengths [list fabric [llength $fabric]]

# The fences have done their work once the cells are placed globally, and
# are removed here. With them the legalizer ran for over 15 minutes, and
# without them it took seconds and moved no cell more than 3.1 um.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}
