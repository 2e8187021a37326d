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

if {$scan_by_location} {
  set west_groups [split_even [by_y $west] $scan_chains]
  set east_groups [split_even [by_y $east] $scan_chains]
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
  if {$scan_by_location} {
    set head [serpentine $head $scan_column_width]
    set tail [serpentine $tail $scan_column_width]
  }
  lappend chain_lengths [list [llength $head] [llength $tail]]

  # the latch holds the bit through the low phase for the tile's first flop
  lappend head [lockup_latch scan_lockup_$n $clock_net]
  stitch $head [port_net scan_in\[$n\]] [pin_net u_tile_r${row}_c0 scan_in\[$bit\]]
  stitch $tail [pin_net u_tile_r${row}_c5 scan_out\[$bit\]] [port_net scan_out\[$n\]]
}
stitch $fabric [port_net hscan_in] [port_net hscan_out]
lappend chain_lengths [list fabric [llength $fabric]]
