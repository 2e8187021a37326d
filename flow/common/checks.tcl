proc check_unconstrained {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set text [utl::redirectStringEnd]
  if {[regexp {unconstrained endpoints} $text]} {
    puts $text
    error "unconstrained endpoints"
  }
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open unconnected supply pins"
  }
}

# Each hard block is fixed, inside the die, on the site grid and clear of
# every other block.
proc check_macros {} {
  set db_block [ord::get_db_block]
  set core [$db_block getCoreArea]
  set die [$db_block getDieArea]
  set row [lindex [$db_block getRows] 0]
  set site [$row getSite]
  set boxes {}
  set bad 0
  foreach inst [$db_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is not fixed"
      incr bad
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      puts "macro $name leaves the die"
      incr bad
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
      puts "macro $name is off the site grid"
      incr bad
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "macro $name overlaps $other"
        incr bad
      }
    }
    lappend boxes $name $box
  }
  if {$bad} {
    error "$bad illegal macro placements"
  }
}
