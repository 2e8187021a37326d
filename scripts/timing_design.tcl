# Opens one level for static timing in sta, at one corner and in functional
# mode. Sourced by timing_reports.tcl, which sets level (tile, top or model),
# corner, netlist and spef (dicts by block) and model (the tile Liberty).
source flow/common/kit.tcl

proc need_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

# Runs a command and stops on any of its warnings that matches the pattern,
# because a partly read netlist, parasitics file or SDC would still time.
proc strict {pattern command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error $message
  }
  foreach line [split $text "\n"] {
    if {[regexp $pattern $line]} {
      error $line
    }
  }
}

sta::set_thread_count 4

foreach vt {L R SL} {
  foreach lib [kit_libs $corner $vt] {
    need_file $lib
    read_liberty $lib
  }
}

# netlists
if {$level eq "model"} {
  need_file $model
  read_liberty $model
} else {
  need_file [dict get $netlist lrj_tile]
  read_verilog [dict get $netlist lrj_tile]
}
if {$level ne "tile"} {
  need_file [dict get $netlist lrj_top]
  read_verilog [dict get $netlist lrj_top]
}
set design_top [expr {$level eq "tile" ? "lrj_tile" : "lrj_top"}]
strict {^Warning} [list link_design -no_black_boxes $design_top]

# parasitics, each tile copy under its own instance path
if {$level ne "model"} {
  need_file [dict get $spef lrj_tile]
}
if {$level eq "tile"} {
  strict {^Warning} [list read_spef [dict get $spef lrj_tile]]
} else {
  need_file [dict get $spef lrj_top]
  strict {^Warning} [list read_spef [dict get $spef lrj_top]]
  set tiles [get_cells u_tile_*]
  if {[llength $tiles] != 12} {
    error "the top holds [llength $tiles] tiles, not 12"
  }
  if {$level eq "top"} {
    foreach tile $tiles {
      strict {^Warning} [list read_spef -path [get_full_name $tile] [dict get $spef lrj_tile]]
    }
  }
}

# Ports time from the mean clock arrival once the tree is built, as in sign-off.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
strict {^Warning} [list source constraints/$design_top.func.sdc]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
