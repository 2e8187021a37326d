# eight chains, each from scan_in on the west edge to scan_out on the east edge
set flops [scan_flops]
set clock_net [port_net clk]

if {$scan_by_location} {
  set groups [split_even [by_y $flops] $scan_chains]
} else {
  set groups [split_even [lsort -command compare_names $flops] $scan_chains]
}

set chain_lengths {}
for {set n 0} {$n < $scan_chains} {incr n} {
  set cells [lindex $groups $n]
  if {$scan_by_location} {
    set cells [serpentine $cells $scan_column_width]
  }
  lappend chain_lengths [llength $cells]

  # the lock-up latch holds the last bit through the low phase, because the
  # next tile's first flop sits a few microns away on another clock branch
  lappend cells [lockup_latch scan_lockup_$n $clock_net]
  stitch $cells [port_net scan_in\[$n\]] [port_net scan_out\[$n\]]
}
