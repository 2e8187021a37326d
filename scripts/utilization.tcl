# usage: [DATABASE=build/lrj_tile/final/final.odb] openroad -exit scripts/utilization.tcl
# Utilization of the routed tile: standard cells with taps, buffers and the
# clock tree over the core, fill and decap left out. The core was sized at
# 52% of 1.15 times the scan netlist's area, and the back end adds 8 to 24%,
# so 49 to 56% is accepted.
source scripts/database.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/lrj_tile/final/final.odb"}]
set lowest_pct 49.0
set highest_pct 56.0

try {
  set block [open_block $database]
} on error {message} {
  puts "error: $message"
  puts "CHECK FAIL"
  exit 1
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set units [$block getDbUnitsPerMicron]
if {$core_area <= 0 || $cell_area <= 0} {
  puts "error: $database has no core or no cells"
  puts "CHECK FAIL"
  exit 1
}

set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "FIGURE core_area_um2 %.1f" [expr {$core_area / $units / $units}]]
puts [format "FIGURE cell_area_um2 %.1f" [expr {$cell_area / $units / $units}]]
puts [format "FIGURE utilization_pct %.2f" $utilization]
if {$utilization < $lowest_pct || $utilization > $highest_pct} {
  puts [format "utilization %.2f%% lies outside %.0f to %.0f%%" $utilization $lowest_pct $highest_pct]
  puts "CHECK FAIL"
  exit 1
}
puts "CHECK PASS"
