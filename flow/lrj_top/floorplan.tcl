set db_block [ord::get_db_block]
set tile [[ord::get_db] findMaster $tile_master]
set tile_width [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]
set tiles [get_cells u_tile_r*_c*]
if {[llength $tiles] != 12} {
  error "expected 12 tiles, found [llength $tiles]"
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DLL|ICG)} [[$inst getMaster] getName]]
}

# the logic that drives the given pins, back to registers, ports and tiles
proc input_cone {pins} {
  set cone {}
  set seen {}
  for {set n 0} {$n < [llength $pins]} {incr n} {
    set net [[lindex $pins $n] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      if {![$driver isOutputSignal] || [[$inst getMaster] isBlock] || [is_register $inst] || [dict exists $cone $inst]} continue
      dict set cone $inst 1
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} { lappend pins $pin }
      }
    }
  }
  return [dict keys $cone]
}

# a unit's registers and the logic in front of them and of its output ports
proc unit_cells {pattern ports} {
  set cells {}
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [is_register $inst]} {
      lappend cells $inst
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} { lappend pins $pin }
      }
    }
  }
  # The registers in front of an output port take the port's name, not the
  # unit's, so they are found through the port's cone.
  set port_pins {}
  foreach port [get_ports -quiet $ports] {
    lappend port_pins {*}[[[sta::sta_to_db_port $port] getNet] getITerms]
  }
  set port_cone [input_cone $port_pins]
  foreach inst $port_cone {
    lappend port_pins {*}[$inst getITerms]
  }
  foreach pin $port_pins {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      if {[$driver isOutputSignal] && [is_register $inst]} {
        lappend cells $inst
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { lappend pins $input }
        }
      }
    }
  }
  # by name, since the handles' text follows memory addresses
  set unique {}
  foreach inst [concat $cells $port_cone [input_cone $pins]] {
    dict set unique [$inst getName] $inst
  }
  return [lmap name [lsort [dict keys $unique]] {dict get $unique $name}]
}

proc cell_area {cells} {
  set area 0.0
  foreach inst $cells {
    set area [expr {$area + [[$inst getMaster] getArea] / 1e6}]
  }
  return $area
}

# The output stage fills the east column, the register block a strip at the
# south end of the west column beside the AHB-Lite pins, and the framer and
# sequencer the rest of the west column. Register names alone would leave
# their logic to the west column, so each unit takes its input cones too.
set east_cells [unit_cells u_output.* {jet_*}]
set register_cells [unit_cells u_regs.* {hrdata* hreadyout hresp}]

# Logic that also feeds the west column's registers or the first tiles, such
# as the inverter on the core reset, stays in the west column beside them.
set claimed {}
foreach inst [concat $east_cells $register_cells] {
  if {[is_register $inst]} { dict set claimed $inst 1 }
}
set west_pins {}
foreach inst [$db_block getInsts] {
  if {[dict exists $claimed $inst] || !([is_register $inst] || [[$inst getMaster] isBlock])} continue
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} { lappend west_pins $pin }
  }
}
set shared {}
foreach inst [input_cone $west_pins] { dict set shared $inst 1 }

set assigned {}
set units {}
foreach {unit cells} [list east $east_cells registers $register_cells] {
  set kept {}
  foreach inst $cells {
    if {[dict exists $shared $inst] || [dict exists $assigned $inst]} continue
    lappend kept $inst
    dict set assigned $inst 1
  }
  dict set units $unit $kept
}
set west_cells {}
foreach inst [$db_block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $assigned $inst]} { lappend west_cells $inst }
}
dict set units west $west_cells

# The channel is 4 rows modulo 8 tall, so that the mirrored row keeps its
# pins on the M4 tracks.
set channel_rows [expr {8 * round(($channel_height / $kit_row_height - 4) / 8.0) + 4}]
set channel [expr {$channel_rows * $kit_row_height}]
set height [expr {2 * $tile_height + $channel}]

# Each column is sized from 1.15 times its cell area at the top's
# utilization, and never narrower than planned. The register strip is sized the same way.
set areas {}
dict for {unit cells} $units {
  dict set areas $unit [cell_area $cells]
}
proc column_width {area planned utilization} {
  set needed [expr {$::area_growth * $area / $utilization / $::height}]
  return [expr {0.432 * ceil(max($planned, $needed) / 0.432)}]
}
set west [column_width [expr {[dict get $areas west] + [dict get $areas registers]}] $west_width $west_utilization]
set east [column_width [dict get $areas east] $east_width $core_utilization]
set width [expr {$west + 6 * $tile_width + $east}]
set register_rows [expr {int(ceil($area_growth * [dict get $areas registers] / $west_utilization / $west / $kit_row_height))}]

# The rows start one row in from the south and north edges, so that the
# outer rails and their vias stay inside the die. The tiles reach the edges.
initialize_floorplan -site $kit_site -die_area [list 0 0 $width $height] \
  -core_area [list 0 $kit_row_height $width [expr {$height - $kit_row_height}]]
source $kit_dir/openRoad/make_tracks.tcl

set report [open $report_dir/floorplan.rpt w]
puts $report [format "tile %.3f x %.3f um" $tile_width $tile_height]
dict for {unit cells} $units {
  puts $report [format "%-9s %5d cells %7.1f um2" $unit [llength $cells] [dict get $areas $unit]]
}
puts $report [format "west column %.3f um, register strip %d rows, east column %.3f um" $west $register_rows $east]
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

# Each unit is fenced into its area. The fences are inclusive, so that
# repair buffers, which join no group, can still be placed inside them. With
# every logic cell fenced, the channel takes only buffers (the clock trunk, the
# scan_en tree and repeaters on nets that cross the array), so it needs no
# placement blockage. A hard blockage would also count in full against every
# fence in global placement and push each over 100% (GPL-0301).
proc fence {name cells x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
}
set core_bottom $kit_row_height
set core_top [expr {$height - $kit_row_height}]
set strip_top [expr {$core_bottom + $register_rows * $kit_row_height}]
fence registers [dict get $units registers] 0 $core_bottom $west $strip_top
fence west [dict get $units west] 0 $strip_top $west $core_top
fence east [dict get $units east] [expr {$width - $east}] $core_bottom $width $core_top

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

# south edge: the AHB-Lite slave under the west column
place_edge [concat hclk hresetn hsel hwrite hready hreadyout hresp hscan_in hscan_out [bits htrans 2] [bits hsize 3] \
  [bits haddr 12] [bits hwdata 32] [bits hrdata 32]] south $pin_layer_south [expr {0.012 + 20 * $track}] $south_pitch

# clk enters under the root of the trunk, at the middle of the array rather
# than of the die, and lands over the tiles, which block every layer up to M6
place_edge clk south $pin_layer_clock [expr {$west + 3 * $tile_width}] 0

# taps in the rows that remain
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $tile_halo_x -halo_width_y $kit_row_height

# Fix an instance at the first free site of a row from x (dbu) on, stepping
# by sites in the direction given (1 east, -1 west) past cells already there
# and their placement padding.
proc fix_in_row {inst row x direction} {
  set block [ord::get_db_block]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set gap [expr {2 * $site}]
  set width [expr {[[$inst getMaster] getWidth] + $gap}]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
  set y [$box yMin]
  for {set tries 0} {$tries < 100} {incr tries} {
    set clear 1
    foreach other [$block getInsts] {
      if {$other eq $inst || [$other getPlacementStatus] in {NONE UNPLACED}} continue
      set obox [$other getBBox]
      if {[$obox xMin] < $x + $width && [$obox xMax] + $gap > $x && [$obox yMin] < $y + [$box dy] && [$obox yMax] > $y} {
        set clear 0
        break
      }
    }
    if {$clear} break
    set x [expr {$x + $direction * $site}]
  }
  if {!$clear || $x < [$box xMin] || $x + $width > [$box xMax]} {
    error "no free site for [$inst getName] in row [$row getName]"
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "%s fixed at %.3f %.3f" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# the row through the channel's middle that holds x (dbu)
proc channel_row {x} {
  set y_middle [ord::microns_to_dbu [expr {$::tile_height + $::channel / 2}]]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y_middle && $y_middle < [$box yMax] && [$box xMin] <= $x && $x < [$box xMax]} {
      return $row
    }
  }
  error "no row in the channel's middle at [ord::dbu_to_microns $x] um"
}

proc fix_in_channel {pattern x direction} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [is_register $inst]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "expected one register $pattern, found [llength $found]"
  }
  set inst [lindex $found 0]
  set x [ord::microns_to_dbu $x]
  fix_in_row $inst [channel_row $x] $x $direction
  return $inst
}

# The core reset's single-cycle run from its register in the west column to
# the output stage's copy in the east column crosses the array, about 1 mm,
# and its repeaters can stand only in the channel. Both registers are fixed
# in the channel's middle row, on the column edges that face the array, so
# that the run lies along the channel from end to end.
set core_reset [fix_in_channel {core_rst_q*} [expr {$west - 3.0}] -1]
set east_reset [fix_in_channel {u_output.east_rst_q*} [expr {$width - $east + 1.0}] 1]

# The register's inverted output reaches the west column's 41 loads through
# one inverter and its buffer tree, and the east run hung off that tree, about
# 190 ps after the clock-to-output at SS. The east run gets an inverter of its
# own on the register's output, beside the register, so that it starts there.
set inverted [[$core_reset findITerm QN] getNet]
set east_pin [$east_reset findITerm D]
set shared_driver [[$east_pin getNet] getFirstOutput]
if {$shared_driver eq "NULL" || ![string match INV* [[[$shared_driver getInst] getMaster] getName]]
    || [[[$shared_driver getInst] findITerm A] getNet] ne $inverted} {
  error "the output stage's reset register is not driven through one inverter from the core reset register"
}
set inverter [odb::dbInst_create $db_block [[ord::get_db] findMaster INVx8_ASAP7_75t_L] core_rst_east_inv]
set east_net [odb::dbNet_create $db_block core_rst_east]
$east_pin disconnect
$east_pin connect $east_net
[$inverter findITerm A] connect $inverted
[$inverter findITerm Y] connect $east_net
set x [lindex [$core_reset getLocation] 0]
fix_in_row $inverter [channel_row $x] $x -1

# The register's other loads spread over the whole west column, and repair
# stopped on that net because it could not buffer in front of the fixed
# inverter (RSZ-3006). They move behind a buffer fixed beside the register,
# so that the register's own net stays short.
set west_buffer [odb::dbInst_create $db_block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] core_rst_west_buf]
set west_net [odb::dbNet_create $db_block core_rst_west]
foreach iterm [$inverted getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $inverter} {
    $iterm disconnect
    $iterm connect $west_net
  }
}
[$west_buffer findITerm A] connect $inverted
[$west_buffer findITerm Y] connect $west_net
fix_in_row $west_buffer [channel_row $x] $x -1
# Repair resizes fixed cells too, and a larger inverter would overlap the
# register beside it, so this one keeps its size. The grid's global
# connection cannot reach a cell that may not be touched, so its supply pins
# are joined here.
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$db_block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $db_block $name]
    $net setSpecial
    $net setSigType $type
  }
  [$inverter findITerm $name] connect $net
  [$west_buffer findITerm $name] connect $net
}
$inverter setDoNotTouch 1
$west_buffer setDoNotTouch 1
