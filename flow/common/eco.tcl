# Repair on a routed database: slew and capacitance first, then resize and
# buffer for setup and hold at every corner, legalize
# only the new and changed cells, and route again only the nets whose pins
# changed or moved.
proc repair_routed {} {
  set db_block [ord::get_db_block]
  set before {}
  foreach inst [$db_block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -setup -setup_margin 0 -max_passes $::repair_passes {*}$::setup_repair_options
  repair_timing -hold -hold_margin $::hold_margin

  # Unchanged cells are locked while the new ones are legalized, so that
  # their wires stay valid.
  set locked {}
  foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The router keeps old wires on nets whose pins moved, so those wires go,
  # and so do those of nets named by an earlier attempt's DRT-1231.
  set access_file $::build_dir/eco_access.nets
  set access_nets {}
  if {[file exists $access_file]} {
    set stream [open $access_file]
    set access_nets [split [string trim [read $stream]] "\n"]
    close $stream
  }
  set touched 0
  foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  foreach name $access_nets {
    set net [$db_block findNet $name]
    if {$net eq "NULL"} {
      error "$access_file names $name, which is not found"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "nets routed again: $touched, of which named by DRT-1231: [llength $access_nets]"

  global_route -end_incremental -congestion_report_file $::report_dir/eco_congestion.rpt
  route_eco $access_file
  check_route_markers $::report_dir/eco_drc.rpt
  check_placement -verbose
  global_connect
  check_supplies
}

# Detailed routing of the ECO. On the rebuilt tile it stopped after 14 to 16
# minutes with DRT-1231: no access point on the scan enable pin of a flop that
# the ECO had neither changed nor moved a neighbour of. Such a pin's net is
# added to the list whose wires are destroyed, and the session ends with
# status 3, so that make runs the stage again in a fresh session. A second
# route in the same session started from the stopped route's state and was
# left with 628 shorts and spacing markers after 64 passes.
proc route_eco {access_file} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} return
  if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $output -> inst_name term]} {
    error $message
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $term] eq "NULL" || [[$inst findITerm $term] getNet] eq "NULL"} {
    error "DRT-1231 names $inst_name/$term, which is not found"
  }
  set name [[[$inst findITerm $term] getNet] getName]
  set stream [open $access_file a]
  puts $stream $name
  close $stream
  puts "DRT-1231 at $inst_name/$term: net $name is added to $access_file"
  exit 3
}

# number of corner and side pairs with negative slack, and of pins over
# their slew or capacitance limit
proc slack_misses {} {
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  foreach corner $::corners {
    foreach side {max min} {
      if {[sta::worst_slack -corner $corner -$side] < 0} { incr misses }
    }
  }
  return $misses
}
