# core from the scan netlist's cell area, with room for repair and the tree
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$db_block getInsts] {
  set cell_area [expr {$cell_area + [[$inst getMaster] getArea] / double($dbu * $dbu)}]
}
set core_area [expr {$area_growth * $cell_area / $core_utilization}]

# The outline was sized from the first synthesis at K = 12 and is fixed since
# the RTL freeze, so a later netlist only reports the core area that the rule
# would give it. One free row at the south and north edges keeps the outer
# rails and their vias inside the die. The die is 4 rows modulo 8 tall and a
# multiple of 0.432 um wide, so that abutted and mirrored tiles keep their
# pins on the top's M4 and M5 tracks.
set rows $outline_rows
set height [expr {($rows + 2) * $kit_row_height}]
set width $outline_width
initialize_floorplan -site $kit_site -die_area [list 0 0 $width $height] \
  -core_area [list 0 $kit_row_height $width [expr {$height - $kit_row_height}]]
source $kit_dir/openRoad/make_tracks.tcl

set report [open $report_dir/floorplan.rpt w]
puts $report [format "scan netlist cell area %.1f um2" $cell_area]
puts $report [format "core area target %.1f um2 (x %.2f / %.2f)" $core_area $area_growth $core_utilization]
puts $report [format "outline %.3f x %.3f um, %d rows, aspect %.2f" $width $height $rows [expr {$width / $height}]]
puts $report [format "core %.1f um2" [expr {$width * $rows * $kit_row_height}]]
close $report

# Pass-through pins on M4, each input on the west edge and its output on the
# east edge at the same height, three tracks apart from the south edge up.
set track_pitch 0.048
set track_offset 0.012
set band_pairs {rst_in_n rst_out_n}
foreach bit {0 1 2 3} {
  lappend band_pairs sector_in\[$bit\] sector_out\[$bit\]
}
lappend band_pairs cons_in_valid cons_out_valid
for {set bit 0} {$bit < 80} {incr bit} {
  lappend band_pairs cons_in_data\[$bit\] cons_out_data\[$bit\]
}
lappend band_pairs jet_in_valid jet_out_valid
for {set bit 0} {$bit < 64} {incr bit} {
  lappend band_pairs jet_in_data\[$bit\] jet_out_data\[$bit\]
}
set track 20
foreach {input output} $band_pairs {
  set y [expr {$track_offset + $track * $track_pitch}]
  place_pin -pin_name $input -layer $pin_layer_side -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $output -layer $pin_layer_side -location [list $width $y] -force_to_die_boundary
  incr track 3
}
set band_top $y

# The registers that drive the pass-through outputs stay at the east end of
# the band, so that each output leaves through a short wire and every input
# crosses the tile to reach them.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "[$net getName] has no driver"
}

set band_registers {}
foreach {input output} $band_pairs {
  set inst [driver_of [[$db_block findBTerm $output] getNet]]
  while {![string match SDFH* [[$inst getMaster] getName]]} {
    set inst [driver_of [[$inst findITerm A] getNet]]
  }
  lappend band_registers $inst
}
set region [odb::dbRegion_create $db_block band_registers]
odb::dbBox_create $region [ord::microns_to_dbu [expr {$width - $band_register_width}]] [ord::microns_to_dbu $kit_row_height] \
  [ord::microns_to_dbu $width] [ord::microns_to_dbu [expr {$band_top + 1.0}]]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region band_registers]
# Members go in by name. Sorted as handles, whose text follows memory
# addresses, their order changed from one machine to the next, and the
# legalizer then placed the band's registers differently (runs 27 and 30).
foreach name [lsort -unique [lmap inst $band_registers {$inst getName}]] {
  $group addInst [$db_block findInst $name]
}

# scan pins spread over the height, one per chain band
for {set n 0} {$n < $scan_chains} {incr n} {
  set track [expr {int(($n + 0.5) * $height / $scan_chains / $track_pitch)}]
  if {$track % 3 == 2} { incr track }
  set y [expr {$track_offset + $track * $track_pitch}]
  place_pin -pin_name scan_in\[$n\] -layer $pin_layer_side -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name scan_out\[$n\] -layer $pin_layer_side -location [list $width $y] -force_to_die_boundary
}

# clock and scan enable at the middle of the north edge, on M5
set middle [expr {$track_offset + round($width / 2 / $track_pitch) * $track_pitch}]
place_pin -pin_name clk -layer $pin_layer_north -location [list $middle $height] -force_to_die_boundary
place_pin -pin_name scan_en -layer $pin_layer_north -location [list [expr {$middle + 10 * $track_pitch}] $height] -force_to_die_boundary

# taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L
