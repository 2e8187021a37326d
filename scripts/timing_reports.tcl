# usage: LEVEL=tile|top|model CORNER=ss|ff sta -no_init -exit scripts/timing_reports.tcl
# Writes the timing reports that the clock, flat timing and Liberty checks
# read: the tile alone, the top flat with its twelve tiles, or the top with
# the tiles as their Liberty models. Times are in ps.
set level $::env(LEVEL)
set corner $::env(CORNER)
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/checks/timing/${level}_$corner"}]
set netlist [dict create \
  lrj_tile [expr {[info exists ::env(TILE_NETLIST)] ? $::env(TILE_NETLIST) : "build/lrj_tile/final/final.v"}] \
  lrj_top [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "build/lrj_top/final/final.v"}]]
set spef [dict create \
  lrj_tile [expr {[info exists ::env(TILE_SPEF)] ? $::env(TILE_SPEF) : "build/lrj_tile/final/final.spef"}] \
  lrj_top [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "build/lrj_top/final/final.spef"}]]
set model [expr {[info exists ::env(TILE_LIB)] ? $::env(TILE_LIB) : "build/lrj_tile/views/lrj_tile_$corner.lib"}]

suppress_msg 1212
source scripts/timing_design.tcl
file mkdir $report_dir

# A slack or an arrival that the timer leaves at infinity means no path.
proc figure {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

sta::redirect_file_begin $report_dir/paths.rpt
report_parasitic_annotation -report_unannotated
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -fields {slew capacitance fanout} -digits 1
sta::redirect_file_end

# clock arrival at every register clock pin, clock gates aside
set arrivals [open $report_dir/arrivals.tsv w]
set clock_port [sta::get_port_pin [get_ports clk]]
puts $arrivals "source\tclk\t[figure $clock_port arrival_min_rise]\t[figure $clock_port arrival_max_rise]"
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [[[$pin instance] cell] name]]} continue
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  puts $arrivals "[get_full_name $pin]\t[join $clocks ,]\t[figure $pin arrival_min_rise]\t[figure $pin arrival_max_rise]"
}
close $arrivals

# Worst slacks, with clock reconvergence pessimism removal as in sign-off.
# The timer's endpoint slacks take the credit of the path that it keeps for
# each tag, which can be larger than the credit of the worst path, so each
# figure is the worse of that and of the worst path found by path search.
proc worst_path_slack {delay} {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} {
    error "path search found no $delay path"
  }
  return $worst
}
set worst [dict create]
foreach {kind delay} {setup max hold min} {
  set pins [sta::worst_slack -$delay]
  set path [worst_path_slack $delay]
  dict set worst ${kind}_wns_pins $pins
  dict set worst ${kind}_wns_path $path
  dict set worst ${kind}_wns [expr {min($pins, $path)}]
  dict set worst ${kind}_tns [sta::total_negative_slack -$delay]
}

# Boundary figures of every tile port. A model pin is read where it stands.
# They are read from pin properties with clock reconvergence pessimism
# removal off, in the model and the flat sessions alike. With it on, a pin's
# slack property took a credit up to 51 ps larger than that of the worst path
# through the pin, on a few tile inputs of the flat top (probe of run 28's
# clock-tree database), while with it off the properties equalled the path
# search's figures; path search at every pin took about 0.7 s a query, some
# 90 minutes a session. The credit is the same on both sides of the
# comparison, since a path into or out of a tile leaves the common clock path
# ahead of the tile's clock pin in both.
# In the flat design an output is read at its driver inside the tile and an
# input at its loads inside the tile, which leaves out the wire between the
# port and its port buffer. For outputs that wire took 0.5 to 6.5 ps (mean
# 3.6 ps) at SS without derates, timed in the routed tile of run 27 alone with
# a load of 3 fF at each output: the model's output arrivals, read at the
# pin, are later than the flat ones by about that much.
if {$level ne "tile"} {
  set sta_crpr_enabled 0
  set boundary [open $report_dir/boundary.tsv w]
  foreach tile [lsort [lmap cell [get_cells u_tile_*] {get_full_name $cell}]] {
    foreach pin [get_pins $tile/*] {
      set port [get_property $pin name]
      if {$port in {clk scan_en VDD VSS}} continue
      set direction [get_property $pin direction]
      if {$level eq "model"} {
        set leaves [list $pin]
      } else {
        set leaves {}
        foreach leaf [get_pins -quiet -of_objects [get_nets $tile/$port]] {
          if {[get_property $leaf direction] eq $direction} {
            lappend leaves $leaf
          }
        }
      }
      set setup {}
      set hold {}
      set late {}
      set early {}
      foreach leaf $leaves {
        foreach edge {rise fall} {
          set arrival_late [figure $leaf arrival_max_$edge]
          set arrival_early [figure $leaf arrival_min_$edge]
          set slack_late [figure $leaf slack_max_$edge]
          set slack_early [figure $leaf slack_min_$edge]
          if {$arrival_late ne ""} { lappend late $arrival_late }
          if {$arrival_early ne ""} { lappend early $arrival_early }
          if {$arrival_late ne "" && $slack_late ne ""} { lappend setup [expr {$arrival_late + $slack_late}] }
          if {$arrival_early ne "" && $slack_early ne ""} { lappend hold [expr {$arrival_early - $slack_early}] }
        }
      }
      if {$direction eq "input"} {
        set values [list required_setup [expr {[llength $setup] ? [tcl::mathfunc::min {*}$setup] : ""}] \
          required_hold [expr {[llength $hold] ? [tcl::mathfunc::max {*}$hold] : ""}]]
      } else {
        set values [list arrival_late [expr {[llength $late] ? [tcl::mathfunc::max {*}$late] : ""}] \
          arrival_early [expr {[llength $early] ? [tcl::mathfunc::min {*}$early] : ""}]]
      }
      foreach {kind value} $values {
        puts $boundary "$tile\t$port\t$direction\t$kind\t$value"
      }
    }
  }
  close $boundary
}

# slack and annotation, written last so that its presence means the set is whole
set summary [open $report_dir/summary.txt w]
puts $summary "level $level"
puts $summary "corner $corner"
foreach key {setup_wns setup_tns hold_wns hold_tns setup_wns_pins setup_wns_path hold_wns_pins hold_wns_path} {
  puts $summary [format "$key %.2f" [dict get $worst $key]]
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "the parasitic annotation report has no count of unannotated drivers"
}
# A driver without parasitics matters only where it has a load; the clock
# tree's dummy loads and the top's unread inputs drive nothing. A driver is a
# cell pin or an input port; a port is no pin of its own net.
# A top-level port's net bears the port's name.
proc driver_has_loads {name} {
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
    set own 1
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    set own 0
  } else {
    error "unannotated driver $name is neither a pin nor a port"
  }
  return [expr {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > $own}]
}
set listed 0
set loaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  incr listed
  if {[driver_has_loads $name]} {
    incr loaded
  }
}
if {$listed != $unannotated} {
  error "the parasitic annotation report counts $unannotated unannotated drivers and lists $listed"
}
puts $summary "unannotated_drivers $unannotated"
puts $summary "unannotated_loaded_drivers $loaded"
close $summary
