# usage: [TILE_DB=...] [TOP_DB=...] openroad -exit scripts/cells.tcl
source scripts/database.tcl
set tile_db [expr {[info exists ::env(TILE_DB)] ? $::env(TILE_DB) : "build/lrj_tile/final/final.odb"}]
set top_db [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : "build/lrj_top/final/final.odb"}]

# placed plan at K = 12 (runs 30 and 31) and the estimate
set plan_tile 55338
set plan_top 38873
set estimate_tile 26000
set estimate_top 14000

# Rebuilds of the frozen RTL placed 55,076 to 55,355 cells in a tile (0.5%),
# while one distance unit is about 3% of it, so the band is 2% either way.
set tolerance_pct 2.0

try {
  set tile [logic_cells [open_block $tile_db]]
  set top_block [open_block $top_db]
  set top [logic_cells $top_block]
  set tile_count [llength [tile_instances $top_block]]
} on error {message} {
  puts "error: $message"
  puts "CHECK FAIL"
  exit 1
}

set misses 0
proc bound {name count plan} {
  set off_pct [expr {100.0 * ($count - $plan) / $plan}]
  puts "FIGURE ${name} $count"
  puts "FIGURE ${name}_plan $plan"
  puts [format "FIGURE ${name}_off_plan_pct %+.2f" $off_pct]
  if {abs($off_pct) > $::tolerance_pct} {
    puts [format "miss: %s %d lies %+.2f%% from the plan of %d, outside %.1f%%" $name $count $off_pct $plan $::tolerance_pct]
    incr ::misses
  }
}

bound cells_tile [llength $tile] $plan_tile
puts "FIGURE cells_tile_estimate $estimate_tile"
bound cells_top_own [llength $top] $plan_top
puts "FIGURE cells_top_own_estimate $estimate_top"
set all_levels [expr {$tile_count * [llength $tile] + [llength $top]}]
bound cells_all_levels $all_levels [expr {$tile_count * $plan_tile + $plan_top}]
set estimate [expr {$tile_count * $estimate_tile + $estimate_top}]
puts "FIGURE cells_estimate $estimate"
puts [format "FIGURE cells_ratio %.3f" [expr {double($all_levels) / $estimate}]]
puts "FIGURE cells_tolerance_pct $tolerance_pct"

# every cell placed
set unplaced [expr {[unplaced $tile] + [unplaced $top]}]
puts "FIGURE cells_unplaced $unplaced"
if {$unplaced > 0} {
  puts "miss: $unplaced cells are not placed"
  incr misses
}

if {$misses > 0} {
  puts "CHECK FAIL"
  exit 1
}
puts "CHECK PASS"
