# usage: [TILE_DB=...] [TOP_DB=...] openroad -exit scripts/slvt.tcl
source scripts/database.tcl
set tile_db [expr {[info exists ::env(TILE_DB)] ? $::env(TILE_DB) : "build/lrj_tile/final/final.odb"}]
set top_db [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : "build/lrj_top/final/final.odb"}]
set limit_pct 35.0

proc slvt_count {cells} {
  set count 0
  foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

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

set tile_slvt [slvt_count $tile]
set top_slvt [slvt_count $top]
set levels [list \
  tile $tile_slvt [llength $tile] \
  top_own $top_slvt [llength $top] \
  all_levels [expr {$tile_count * $tile_slvt + $top_slvt}] [expr {$tile_count * [llength $tile] + [llength $top]}]]

set failures 0
foreach {level slvt cells} $levels {
  if {$cells == 0} {
    puts "error: no cells at level $level"
    incr failures
    continue
  }
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "FIGURE slvt_pct_%s %.2f" $level $share]
  if {$share > $limit_pct} {
    puts [format "%s: %d of %d cells are SLVT, over %.0f%%" $level $slvt $cells $limit_pct]
    incr failures
  }
}
puts [expr {$failures ? "CHECK FAIL" : "CHECK PASS"}]
exit [expr {$failures > 0}]
