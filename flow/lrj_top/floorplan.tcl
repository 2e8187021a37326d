set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set tile [[ord::get_db] findMaster $tile_master]
set tile_width [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]
set tiles [get_cells u_tile_r*_c*]
if {[llength $tiles] != 12} {
  error "expected 12 tiles, found [llength $tiles]"
}

# The output stage goes to the east column and the rest of the top's own
# cells to the west column. Each column is sized like the tile, from 1.15
# times its cell area at 52%, and never narrower than planned.
set area {west 0.0 east 0.0}
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set side [expr {[string match u_output* [$inst getName]] ? "east" : "west"}]
  dict set area $side [expr {[dict get $area $side] + [$master getArea] / double($dbu * $dbu)}]
}

# The channel is 4 rows modulo 8 tall, so that the mirrored row keeps its
# pins on the M4 tracks.
set channel_rows [expr {8 * round(($channel_height / $kit_row_height - 4) / 8.0) + 4}]
set channel [expr {$channel_rows * $kit_row_height}]
set height [expr {2 * $tile_height + $channel}]
set widths {}
foreach {side planned} [list west $west_width east $east_width] {
  set needed [expr {$area_growth * [dict get $area $side] / $core_utilization / $height}]
  dict set widths $side [expr {0.432 * ceil(max($planned, $needed) / 0.432)}]
}
set west [dict get $widths west]
set east [dict get $widths east]
set width [expr {$west + 6 * $tile_width + $east}]

# The rows start one row in from the south and north edges, so that the
# outer rails and their vias stay inside the die. The tiles reach the edges.
initialize_floorplan -site $kit_site -die_area [list 0 0 $width $height] \
  -core_area [list 0 $kit_row_height $width [expr {$height - $kit_row_height}]]
source $kit_dir/openRoad/make_tracks.tcl

set report [open $report_dir/floorplan.rpt w]
puts $report [format "tile %.3f x %.3f um" $tile_width $tile_height]
dict for {side value} $area {
  puts $report [format "%s cells %.1f um2, column %.3f um wide" $side $value [dict get $widths $side]]
}
puts $report [format "channel %.3f um, %d rows" $channel $channel_rows]
puts $report [format "outline %.3f x %.3f um" $width $height]
close $report

# Tiles abutted in two rows, both facing the channel with their north edge.
# They are placed through odb, since place_macro keeps a block inside the
# core and the tiles reach the die edges.
foreach inst [$db_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regexp {u_tile_r(\d)_c(\d)} [$inst getName] -> row column
  set x [expr {$west + $column * $tile_width}]
  $inst setOrient [expr {$row == 0 ? "R0" : "MX"}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$row == 0 ? 0 : $tile_height + $channel}]]
  $inst setPlacementStatus FIRM
}

cut_rows -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $tile_halo_x -halo_width_y $kit_row_height

# The channel is kept for the clock trunk and the scan_en buffers. Global
# placement ignores a soft blockage, so this one is hard, and the clock stage
# makes it soft before it places the trunk.
odb::dbBlockage_create $db_block \
  [ord::microns_to_dbu $west] [ord::microns_to_dbu $tile_height] \
  [ord::microns_to_dbu [expr {$west + 6 * $tile_width}]] [ord::microns_to_dbu [expr {$tile_height + $channel}]]

# pins along one edge, from a start position at a fixed pitch
proc place_edge {names edge layer start pitch} {
  global width height
  set position $start
  foreach name $names {
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list $width $position] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names $name\[$bit\]
  }
  return $names
}

set track 0.048
set side_pitch [expr {3 * $track}]
set south_pitch [expr {4 * $track}]
set upper [expr {$tile_height + $channel}]

# west edge: row 0 stream and chains in the south half, row 1 in the north half
place_edge [concat rst_n scan_en cons0_valid cons0_last [bits cons0_data 80] [lrange [bits scan_in 16] 0 7]] \
  west $pin_layer_side [expr {0.012 + 40 * $track}] $side_pitch
place_edge [concat cons1_valid cons1_last [bits cons1_data 80] [lrange [bits scan_in 16] 8 15]] \
  west $pin_layer_side [expr {0.012 + $track * round(($upper + 2.0) / $track)}] $side_pitch

# east edge: jet stream in the south half, chains beside their rows
place_edge [concat jet_valid jet_last [bits jet_data 64] [lrange [bits scan_out 16] 0 7]] \
  east $pin_layer_side [expr {0.012 + 40 * $track}] $side_pitch
place_edge [lrange [bits scan_out 16] 8 15] \
  east $pin_layer_side [expr {0.012 + $track * round(($upper + 20.0) / $track)}] $side_pitch

# south edge: the AHB-Lite slave under the west column, clk at the middle
place_edge [concat hclk hresetn hsel hwrite hready hreadyout hresp hscan_in hscan_out [bits htrans 2] [bits hsize 3] \
  [bits haddr 12] [bits hwdata 32] [bits hrdata 32]] south $pin_layer_south [expr {0.012 + 20 * $track}] $south_pitch
place_edge clk south $pin_layer_south [expr {0.012 + $track * round($width / 2 / $track)}] 0

# taps in the rows that remain
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $tile_halo_x -halo_width_y $kit_row_height
