# database procedures of the cell, SLVT and utilization checks

# Each database gets its own session object, so the tile and the top can be
# read side by side.
proc open_block {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$path holds no design"
  }
  return [$chip getBlock]
}

# Standard cells with at least one signal pin: taps, fill and decap are left
# out, and so are hardened blocks.
proc logic_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

proc tile_instances {block} {
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lrj_tile"} {
      lappend tiles $inst
    }
  }
  if {[llength $tiles] != 12} {
    error "[$block getName] holds [llength $tiles] tiles, not 12"
  }
  return $tiles
}

proc unplaced {cells} {
  set count 0
  foreach inst $cells {
    if {![$inst isPlaced]} {
      incr count
    }
  }
  return $count
}
