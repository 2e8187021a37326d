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
    lappend ordered {*}[serpentine [lindex $item 2] $::scan_column_width]
  }
  return $ordered
}

if {$scan_by_location} {
  set west_groups [split_even [by_clock_branch $west] $scan_chains]
  set east_groups [split_even [by_clock_branch $east] $scan_chains]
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
