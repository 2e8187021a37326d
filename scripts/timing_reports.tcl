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

# Boundary figures of every tile port, read with clock reconvergence
# pessimism removal off in the model and the flat sessions alike. With it on,
# a pin's slack property took a credit up to 51 ps larger than that of the
# worst path through the pin on a few tile inputs of the flat top (probe of
# run 28's clock-tree database), while with it off the properties equalled
# the path search's figures. The credit is the same on both sides of the
# comparison, since a path into or out of a tile leaves the common clock path
# ahead of the tile's clock pin in both.
#
# Each figure is read at a point that both sessions time alike. A tile pin is
# a hierarchical pin in the flat session, which the timer does not time, so
# an output that feeds the top's own cells or ports is read at those loads
# (late and early arrival), an input that the top's own cells or ports drive
# at that driver (setup and hold required time), and a hop between two tiles,
# which has no such point, by its setup and hold slack, read at the driving
# tile's pin in the model and at its port buffer in the flat design.
proc pin_edges {pin property} {
  set values {}
  foreach edge {rise fall} {
    set value [figure $pin ${property}_$edge]
    if {$value ne ""} { lappend values $value }
  }
  return $values
}

proc is_tile {inst_name} {
  return [regexp {^u_tile_r\d_c\d$} $inst_name]
}

# a tile's pin seen from outside: the top-level leaf pins and ports on its
# net that load it or drive it, and the other tiles' pins
proc outside_points {pin} {
  set loads {}
  set drivers {}
  set tiles {}
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return [list $loads $drivers $tiles]
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[$other is_top_level_port]} continue
    if {[is_tile [get_full_name [get_cells -of_objects $other]]]} {
      if {[get_full_name $other] ne [get_full_name $pin]} { lappend tiles $other }
    } elseif {[get_property $other direction] eq "output"} {
      lappend drivers $other
    } else {
      lappend loads $other
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      lappend drivers [sta::get_port_pin $port]
    } else {
      lappend loads [sta::get_port_pin $port]
    }
  }
  return [list $loads $drivers $tiles]
}

# the leaf pin that drives a tile output, in the model session the model's
# pin and in the flat one the port buffer inside the tile
proc output_driver {tile port} {
  global level
  if {$level eq "model"} {
    return [get_pins $tile/$port]
  }
  set drivers {}
  foreach leaf [get_pins -quiet -of_objects [get_nets $tile/$port]] {
    if {[get_property $leaf direction] eq "output"} { lappend drivers $leaf }
  }
  if {[llength $drivers] != 1} {
    error "$tile/$port has [llength $drivers] drivers inside the tile"
  }
  return [lindex $drivers 0]
}

proc extreme {function values} {
  return [expr {[llength $values] ? [tcl::mathfunc::$function {*}$values] : ""}]
}

if {$level ne "tile"} {
  set sta_crpr_enabled 0
  set boundary [open $report_dir/boundary.tsv w]
  foreach tile [lsort [lmap cell [get_cells u_tile_*] {get_full_name $cell}]] {
    foreach pin [get_pins $tile/*] {
      set port [get_property $pin name]
      if {$port in {clk scan_en VDD VSS}} continue
      set direction [get_property $pin direction]
      lassign [outside_points $pin] loads drivers tiles
      if {$direction eq "output" && [llength $loads]} {
        set late {}
        set early {}
        foreach point $loads {
          lappend late {*}[pin_edges $point arrival_max]
          lappend early {*}[pin_edges $point arrival_min]
        }
        set values [list arrival_late [extreme max $late] arrival_early [extreme min $early]]
      } elseif {$direction eq "output" && [llength $tiles]} {
        set driver [output_driver $tile $port]
        set values [list slack_setup [extreme min [pin_edges $driver slack_max]] \
          slack_hold [extreme min [pin_edges $driver slack_min]]]
      } elseif {$direction eq "input" && [llength $drivers]} {
        set setup {}
        set hold {}
        foreach point $drivers {
          foreach edge {rise fall} {
            set arrival_late [figure $point arrival_max_$edge]
            set arrival_early [figure $point arrival_min_$edge]
            set slack_late [figure $point slack_max_$edge]
            set slack_early [figure $point slack_min_$edge]
            if {$arrival_late ne "" && $slack_late ne ""} { lappend setup [expr {$arrival_late + $slack_late}] }
            if {$arrival_early ne "" && $slack_early ne ""} { lappend hold [expr {$arrival_early - $slack_early}] }
          }
        }
        set values [list required_setup [extreme min $setup] required_hold [extreme max $hold]]
      } elseif {$direction eq "input" && [llength $tiles]} {
        # a hop, read once at its driving tile
        continue
      } else {
        set values [list unconnected ""]
      }
      foreach {kind value} $values {
        puts $boundary "$tile\t$port\t$direction\t$kind\t$value"
      }
    }
  }
  close $boundary

  # arrival at each tile's clock pin, a leaf pin of the model session only
  if {$level eq "model"} {
    set pins [open $report_dir/tile_pins.tsv w]
    puts $pins "source\t[figure $clock_port arrival_min_rise]\t[figure $clock_port arrival_max_rise]"
    foreach pin [get_pins u_tile_*/clk] {
      puts $pins "[get_full_name $pin]\t[figure $pin arrival_min_rise]\t[figure $pin arrival_max_rise]"
    }
    close $pins
  }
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
