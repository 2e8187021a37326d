set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/kit.tcl
source $flow_dir/common/checks.tcl

set block $::env(BLOCK)
source $flow_dir/$block/setup.tcl
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
set build_dir build/$block
set report_dir $build_dir/reports
file mkdir $report_dir

# runs repeat exactly only at a fixed thread count
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# The kit's Liberty has output-pin timing groups that OpenSTA skips, and its
# RVT FF SIMPLE file is a later release whose XOR and adder arcs differ from
# the other corners. The flow places no RVT logic, so both are quietened.
suppress_message STA 1212
suppress_message STA 1111

# Liberty of every corner
define_corners {*}$corners
foreach corner $corners {
  foreach vt {L R SL} {
    foreach lib [kit_libs $corner $vt] {
      read_liberty -corner $corner $lib
    }
  }
  if {[dict exists $block_libs $corner]} {
    foreach lib [dict get $block_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc restrict_cells {} {
  set_dont_use [get_lib_cells $::kit_dont_use]
  foreach vt {L R SL} {
    if {$vt ni $::place_vts} {
      set_dont_use [get_lib_cells *_ASAP7_75t_$vt]
    }
  }
}

# A pattern that matches nothing is only a warning in OpenSTA, so it is
# caught here and made fatal.
proc read_constraints {mode} {
  utl::teeStringBegin
  read_sdc constraints/$::block.$mode.sdc
  set text [utl::teeStringEnd]
  foreach line [split $text "\n"] {
    if {[regexp {WARNING STA-\d+.*(not found|no valid objects)} $line]} {
      error "constraints/$::block.$mode.sdc: $line"
    }
  }
}

proc set_wire_model {} {
  source $::kit_dir/setRC.tcl
  # the platform's clock wire figure is a lower-layer average; the tree runs on M5
  set_wire_rc -clock -layer M5
}

proc open_netlist {netlist} {
  read_lef $::kit_tech_lef
  foreach vt {L R SL} {
    read_lef [kit_cell_lef $vt]
  }
  foreach lef $::block_lefs {
    read_lef $lef
  }
  read_verilog $netlist
  link_design $::block
  restrict_cells
  set_wire_model
}

proc open_stage {stage {mode func}} {
  read_db $::build_dir/$stage.odb
  restrict_cells
  set_wire_model
  read_constraints $mode
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb.part
  file rename -force $::build_dir/$stage.odb.part $::build_dir/$stage.odb
}
