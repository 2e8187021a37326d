yosys -import

set flow_dir [file dirname [info script]]
source $flow_dir/common/kit.tcl
source $flow_dir/$::env(BLOCK)/setup.tcl

# Same mapping as flow/synth.tcl, but each module is kept and mapped on its
# own, so that the report gives cells per unit. Its netlist is not used.
libcache -scl -disable
foreach vt {L R SL} {
  foreach lib [kit_libs ss $vt] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
  }
}
set slang_args [list --top $block -D SYNTHESIS --ignore-assertions]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang --keep-hierarchy {*}$slang_args {*}$::env(RTL)
hierarchy -check -top $block

# slang gives a black box's instances the module's generate variables as
# parameters, which OpenSTA can't read
foreach module $synth_blackboxes {
  set dump [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}
synth -top $block -noabc -booth -extra-map +/choices/kogge-stone.v

set libs [kit_libs ss $synth_vt]
set dont_use {}
foreach pattern $kit_dont_use {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty [lindex $libs end] {*}$dont_use
set liberty {}
foreach lib $libs {
  lappend liberty -liberty $lib
}
abc -D $synth_delay_ps {*}$liberty {*}$dont_use
opt_clean -purge
# slang gives every instance a module of its own, named MODULE$PATH, so the
# counts are summed over the module name
set text [tee -q -s result.string stat {*}$liberty -liberty [lindex [kit_libs ss R] end]]
set units {}
foreach line [split $text "\n"] {
  if {[string match "*design hierarchy*" $line]} break
  if {[regexp {^=== (\S+) ===} $line -> name]} {
    set unit [lindex [split $name \$] 0]
    if {![dict exists $units $unit]} { dict set units $unit {0 0 0.0} }
    lassign [dict get $units $unit] instances cells unit_area
    dict set units $unit [list [incr instances] $cells $unit_area]
  } elseif {[regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> count]} {
    lassign [dict get $units $unit] instances cells unit_area
    dict set units $unit [list $instances [expr {$cells + $count}] $unit_area]
  } elseif {[regexp {Chip area for module '[^']+': ([\d.]+)} $line -> area]} {
    lassign [dict get $units $unit] instances cells unit_area
    dict set units $unit [list $instances $cells [expr {$unit_area + $area}]]
  }
}
set report [open $::env(UNITS_OUT) w]
puts $report [format "%-20s %9s %7s %9s" unit instances cells um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] instances cells unit_area
  puts $report [format "%-20s %9d %7d %9.1f" $unit $instances $cells $unit_area]
  incr total_cells $cells
  set total_area [expr {$total_area + $unit_area}]
}
puts $report [format "%-20s %9s %7d %9.1f" total "" $total_cells $total_area]
close $report
