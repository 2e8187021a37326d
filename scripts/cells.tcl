# usage: [TILE_DB=...] [TOP_DB=...] openroad -exit scripts/cells.tcl
# Placed cells at each level against the requirement's estimate, which is no
# limit: the check fails only when a database cannot be read.
source scripts/database.tcl
set tile_db [expr {[info exists ::env(TILE_DB)] ? $::env(TILE_DB) : "build/lrj_tile/final/final.odb"}]
set top_db [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : "build/lrj_top/final/final.odb"}]
set estimate 326000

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

set all_levels [expr {$tile_count * [llength $tile] + [llength $top]}]
puts "FIGURE cells_tile [llength $tile]"
puts "FIGURE cells_top_own [llength $top]"
puts "FIGURE cells_all_levels $all_levels"
puts "FIGURE cells_estimate $estimate"
puts [format "FIGURE cells_ratio %.3f" [expr {double($all_levels) / $estimate}]]
puts "FIGURE cells_unplaced [expr {[unplaced $tile] + [unplaced $top]}]"
puts "CHECK PASS"
