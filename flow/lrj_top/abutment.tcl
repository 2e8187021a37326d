# Nets between abutted tiles join two pins that touch at the shared edge, so
# the router gives them no wire, and extraction then leaves them without
# parasitics. Each such net gets one wire on its pins' layer that covers the
# two pin shapes exactly and adds no metal beyond them. Any other shape of
# net without a wire stops the stage.
proc abutment_wires {} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] + [llength [$net getBTerms]] < 2} continue
    if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0} {
      error "net [$net getName] has no wire and is not a pair of tile pins"
    }
    set shapes {}
    foreach iterm $iterms {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        error "net [$net getName] has no wire and drives [[$iterm getInst] getName], which is no tile"
      }
      set layers [lsort -unique [lmap mpin [[$iterm getMTerm] getMPins] {
        lmap geometry [$mpin getGeometry] { [$geometry getTechLayer] getName }
      }]]
      if {[llength $layers] != 1} {
        error "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on one layer: $layers"
      }
      set box [$iterm getBBox]
      lappend shapes [list [lindex $layers 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [lsort -integer -index 1 $shapes] west east
    lassign $west layer_name wx0 wy0 wx1 wy1
    lassign $east east_layer ex0 ey0 ex1 ey1
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [$layer getWidth]
    if {$east_layer ne $layer_name || $wx1 != $ex0 || $wy0 != $ey0 || $wy1 != $ey1 || $wy1 - $wy0 != $width} {
      error "net [$net getName]: pins $west and $east do not abut edge to edge at the layer's width"
    }
    # the path's ends extend half a width beyond its points
    set half [expr {$width / 2}]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint [expr {$wx0 + $half}] [expr {($wy0 + $wy1) / 2}]
    $encoder addPoint [expr {$ex1 - $half}] [expr {($wy0 + $wy1) / 2}]
    $encoder end
    incr count
  }
  puts "abutment wires: $count"
}
