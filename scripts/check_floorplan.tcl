# usage: BLOCK=lrj_tile DATABASE=build/lrj_tile/global.odb openroad -exit scripts/check_floorplan.tcl
set block $::env(BLOCK)
set database $::env(DATABASE)
source flow/common/kit.tcl
source flow/$block/setup.tcl
read_db $database
set db_block [ord::get_db_block]
set failures 0

proc verdict {ok text} {
  puts "[expr {$ok ? "ok  " : "FAIL"}] $text"
  if {!$ok} { incr ::failures }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# a key of the sign-off configuration or the limits it includes
proc toml_value {block key} {
  set text [read [open signoff/$block.toml]][read [open signoff/$block.limits.toml]]
  if {![regexp "\\n$key = \"(\[^\"\]+)\"" $text -> value]} {
    error "signoff/$block has no $key"
  }
  return $value
}

proc edge_of {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

proc pin_layer {bterm} {
  return [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}

proc pin_y {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The nets that a net reaches through buffers and inverters, itself first.
proc through_buffers {net} {
  set nets [list $net]
  for {set n 0} {$n < [llength $nets]} {incr n} {
    foreach iterm [[lindex $nets $n] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  return $nets
}

# Follow a chain from a net through SI and latch D pins, across buffers;
# returns the cells in order and the nets after the last one.
proc trace_chain {net} {
  set cells {}
  while {1} {
    set next {}
    set reached [through_buffers $net]
    foreach reached_net $reached {
      foreach iterm [$reached_net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
          lappend next $iterm
        }
      }
    }
    if {[llength $next] != 1} { return [list $cells $reached] }
    set inst [[lindex $next 0] getInst]
    if {$inst in $cells} { return [list $cells {}] }
    lappend cells $inst
    set net [[$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]] getNet]
    if {$net eq "NULL"} { return [list $cells {}] }
  }
}

# Checks that the chain runs west to east in serpentine columns. Detailed
# placement may move a flop into the next column, so one column back is allowed.
proc west_to_east {cells} {
  set column -1
  foreach inst $cells {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set here [expr {int([microns [lindex [$inst getLocation] 0]] / $::scan_column_width)}]
    if {$here < $column - 1} { return 0 }
    set column [expr {max($column, $here)}]
  }
  return 1
}

set die [$db_block getDieArea]
set core [$db_block getCoreArea]

# routing layers
verdict [expr {$max_routing_layer eq [toml_value $block top_layer]}] "top routing layer $max_routing_layer"
set supply_layers {}
foreach net [$db_block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL"} { lappend supply_layers [$layer getRoutingLevel] }
    }
  }
}
set top_supply [[[ord::get_db_tech] findLayer [toml_value $block top_supply_layer]] getRoutingLevel]
verdict [expr {[llength $supply_layers] > 0 && [tcl::mathfunc::max {*}$supply_layers] == $top_supply}] \
  "supply grid ends on [toml_value $block top_supply_layer]"

# utilization over the core, taps included
set cell_area 0
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER}} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}

if {$block eq "lrj_tile"} {
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set utilization [expr {$cell_area / $core_area}]
  verdict [expr {$utilization <= $core_utilization}] [format "utilization %.1f%%, at most %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  verdict [expr {abs($aspect - 1.0 / $aspect_ratio) < 0.1}] [format "aspect %.2f" $aspect]
  set blockages [llength [$db_block getBlockages]]
  verdict [expr {$blockages == 0}] "no placement keep-outs in the tile ($blockages)"

  # pass-through registers inside their region at the east end of the band
  set group [$db_block findGroup band_registers]
  if {$group eq "NULL"} {
    verdict 0 "no region for the pass-through registers"
  } else {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set outside 0
    foreach inst [$group getInsts] {
      lassign [$inst getLocation] x y
      if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} { incr outside }
    }
    verdict [expr {$outside == 0 && [$box xMax] == [$die xMax]}] \
      "[llength [$group getInsts]] pass-through registers at the east end of the band ($outside outside)"
  }

  # pass-through pins: inputs west, outputs east, each pair at the same height on M4
  set pairs {rst_in_n rst_out_n}
  foreach bterm [$db_block getBTerms] {
    set name [$bterm getName]
    if {[regsub {^(cons|jet|scan|sector)_in} $name {\1_out} partner]} { lappend pairs $name $partner }
  }
  set bad {}
  foreach {input output} $pairs {
    set in [$db_block findBTerm $input]
    set out [$db_block findBTerm $output]
    if {$out eq "NULL" || [edge_of $in] ne "west" || [edge_of $out] ne "east" || [pin_y $in] != [pin_y $out] \
        || [pin_layer $in] ne $pin_layer_side || [pin_layer $out] ne $pin_layer_side} {
      lappend bad $input
    }
  }
  verdict [expr {[llength $bad] == 0}] "[expr {[llength $pairs] / 2}] pass-through pairs west to east on $pin_layer_side [lrange $bad 0 4]"
  foreach name {clk scan_en} {
    set bterm [$db_block findBTerm $name]
    set x [microns [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] xMin]]
    verdict [expr {[edge_of $bterm] eq "north" && [pin_layer $bterm] eq $pin_layer_north && abs($x / [microns [$die dx]] - 0.5) < 0.05}] \
      "$name at the middle of the north edge on $pin_layer_north"
  }

  # chains
  set chained {}
  set lengths {}
  for {set n 0} {$n < $scan_chains} {incr n} {
    lassign [trace_chain [[$db_block findBTerm scan_in\[$n\]] getNet]] cells end_nets
    set last [lindex $cells end]
    set ok [expr {[llength $cells] > 1 && [string match DLL* [[$last getMaster] getName]]
      && [[$db_block findBTerm scan_out\[$n\]] getNet] in $end_nets && [west_to_east $cells]}]
    verdict $ok "chain $n: [expr {[llength $cells] - 1}] flops, lock-up latch, west to east"
    lappend lengths [expr {[llength $cells] - 1}]
    lappend chained {*}$cells
  }
}

if {$block eq "lrj_top"} {
  set tiles {}
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend tiles $inst }
  }
  verdict [expr {[llength $tiles] == 12}] "[llength $tiles] tiles"
  set tile_width [[[lindex $tiles 0] getMaster] getWidth]
  set tile_height [[[lindex $tiles 0] getMaster] getHeight]
  set row_y {}
  foreach inst $tiles {
    regexp {u_tile_r(\d)_c(\d)} [$inst getName] -> row column
    set box [$inst getBBox]
    set orient [expr {$row == 0 ? "R0" : "MX"}]
    set ok [expr {[$inst getOrient] eq $orient && [$inst getPlacementStatus] in {FIRM LOCKED}
      && [$box xMin] % [ord::microns_to_dbu $kit_site_width] == 0 && [$box yMin] % [ord::microns_to_dbu $kit_row_height] == 0
      && [$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax] && [$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax]}]
    verdict $ok "[$inst getName] $orient on the site grid inside the die"
    dict set columns $row $column [$box xMin]
    dict set row_y $row [$box yMin]
  }
  foreach row {0 1} {
    set abutted 1
    for {set column 1} {$column < 6} {incr column} {
      if {[dict get $columns $row $column] - [dict get $columns $row [expr {$column - 1}]] != $tile_width} { set abutted 0 }
    }
    verdict $abutted "row $row abutted west to east"
  }
  set channel [microns [expr {[dict get $row_y 1] - [dict get $row_y 0] - $tile_height}]]
  verdict [expr {$channel > 0 && $channel <= 10.0}] [format "channel %.2f um, at most 10" $channel]

  # keep-out: the channel between the rows holds only buffers and inverters
  set array_west [dict get $columns 0 0]
  set array_east [expr {[dict get $columns 0 5] + $tile_width}]
  set intruders 0
  foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(BUF|INV|TAP|CKINV)} [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $array_west && $x < $array_east && $y >= [dict get $row_y 0] + $tile_height && $y < [dict get $row_y 1]} {
      incr intruders
    }
  }
  verdict [expr {$intruders == 0}] "channel keep-out, $intruders logic cells inside"

  # pin sides
  set sides {west {cons0_* cons1_* rst_n scan_en scan_in*} east {jet_* scan_out*}
    south {clk hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata* hscan_in hscan_out}}
  foreach bterm [$db_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted ""
    dict for {side patterns} $sides {
      foreach pattern $patterns { if {[string match $pattern $name]} { set wanted $side } }
    }
    if {[edge_of $bterm] ne $wanted} { verdict 0 "$name on the [edge_of $bterm] edge, planned $wanted" }
  }
  verdict 1 "pin sides checked"
  set clock_box [lindex [[lindex [[$db_block findBTerm clk] getBPins] 0] getBoxes] 0]
  verdict [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 / [$die dx] - 0.5) < 0.05}] "clk at the middle of the south edge"
  set outside 0
  foreach bterm [$db_block getBTerms] {
    if {[string match h* [$bterm getName]] && [edge_of $bterm] eq "south"} {
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      if {[$box xMax] > $array_west} { incr outside }
    }
  }
  verdict [expr {$outside == 0}] "AHB-Lite pins under the west column ($outside outside)"

  # register block at the south end of the west column, beside the AHB pins
  set sum 0.0
  set count 0
  foreach inst [$db_block getInsts] {
    if {[string match u_regs.* [$inst getName]]} {
      set sum [expr {$sum + [lindex [$inst getLocation] 1]}]
      incr count
    }
  }
  set mean_y [expr {$count ? $sum / $count / [$die dy] : 1.0}]
  verdict [expr {$count > 0 && $mean_y < 0.33}] [format "register block at the south end, mean height %.0f%% of the die" [expr {100 * $mean_y}]]

  # chains through the rows
  set chained {}
  for {set n 0} {$n < 16} {incr n} {
    set row [expr {$n / 8}]
    set bit [expr {$n % 8}]
    lassign [trace_chain [[$db_block findBTerm scan_in\[$n\]] getNet]] head head_ends
    set tile_in [[[$db_block findInst u_tile_r${row}_c0] findITerm scan_in\[$bit\]] getNet]
    lassign [trace_chain [[[$db_block findInst u_tile_r${row}_c5] findITerm scan_out\[$bit\]] getNet]] tail tail_ends
    set ok [expr {$tile_in in $head_ends && [string match DLL* [[[lindex $head end] getMaster] getName]]
      && [[$db_block findBTerm scan_out\[$n\]] getNet] in $tail_ends}]
    verdict $ok "chain $n: [expr {[llength $head] - 1}] west flops, lock-up latch, row $row, [llength $tail] east flops"
    lappend chained {*}$head {*}$tail
  }
  lassign [trace_chain [[$db_block findBTerm hscan_in] getNet]] fabric fabric_ends
  verdict [expr {[[$db_block findBTerm hscan_out] getNet] in $fabric_ends}] "fabric chain: [llength $fabric] flops"
  lappend chained {*}$fabric
}

# every scan flop on exactly one chain, shifted by scan_en
foreach inst $chained {
  set on_chain($inst) 1
}
set enable [[$db_block findBTerm $scan_enable_port] getNet]
set flops 0
set loose 0
set unenabled 0
foreach inst [$db_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr flops
  if {![info exists on_chain($inst)]} { incr loose }
  if {[[$inst findITerm SE] getNet] ne $enable} { incr unenabled }
}
verdict [expr {$loose == 0 && $flops > 0}] "$flops scan flops, $loose outside the chains"
verdict [expr {$unenabled == 0}] "scan enable on every flop ($unenabled without)"

if {$failures} {
  puts "CHECK FLOORPLAN FAIL: $failures"
  exit 1
}
puts "CHECK FLOORPLAN PASS"
