# usage: CORNER=ss|tt|ff sta -no_init -exit scripts/tile_pin_report.tcl
# A report, not a check: the clock's early and late arrival and its rising
# slew at each of the twelve tile clock pins, in the top timed with the tiles
# as their Liberty models (the session of the Liberty check), in ps. The
# integration notes' tables of the clock at the tile pins are made from it
# by scripts/clock_report.py. Writes build/checks/clock_pins/CORNER.tsv.
set level model
set corner $::env(CORNER)
set report_dir build/checks/clock_pins
set netlist [dict create \
  lrj_tile build/lrj_tile/final/final.v \
  lrj_top [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "build/lrj_top/final/final.v"}]]
set spef [dict create \
  lrj_tile build/lrj_tile/final/final.spef \
  lrj_top [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "build/lrj_top/final/final.spef"}]]
set model build/lrj_tile/views/lrj_tile_$corner.lib

suppress_msg 1212
source scripts/timing_design.tcl
file mkdir $report_dir

proc figure {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    error "[get_full_name $pin] has no $property"
  }
  return $value
}

set pins [get_pins u_tile_*/clk]
if {[llength $pins] != 12} {
  error "found [llength $pins] tile clock pins, not 12"
}
set out [open $report_dir/$corner.tsv w]
puts $out "pin\tarrival_early\tarrival_late\tslew_early\tslew_late"
set clock_port [sta::get_port_pin [get_ports clk]]
puts $out "source\t[figure $clock_port arrival_min_rise]\t[figure $clock_port arrival_max_rise]\t\t"
foreach pin $pins {
  puts $out [join [list [get_full_name $pin] \
    [figure $pin arrival_min_rise] [figure $pin arrival_max_rise] \
    [figure $pin slew_min_rise] [figure $pin slew_max_rise]] "\t"]
}
close $out
puts "wrote $report_dir/$corner.tsv"
