# Insertion and skew of every clock at each corner, with and without the
# derates, into the stage's clock report.
proc report_clock_tree {stage} {
  utl::redirectFileBegin $::report_dir/${stage}_clock.rpt
  foreach corner $::corners {
    puts "== $::block $stage, corner $corner, 5% derates"
    report_clock_latency -scenes $corner -digits 1
  }
  utl::redirectFileEnd
}

# Fail a stage on any mark that the router's checker left in its report.
proc check_route_markers {file} {
  set markers 0
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[string match "violation type:*" $line]} { incr markers }
  }
  close $stream
  if {$markers} {
    error "$markers routing violations, see $file"
  }
}

proc physical_only_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}
