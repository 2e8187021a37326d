proc vt_counts {} {
  set counts {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}

proc report_stage {stage} {
  set file $::report_dir/$stage.rpt
  utl::redirectFileBegin $file
  puts "== $::block $stage"
  report_design_area
  set counts [vt_counts]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  dict for {vt count} $counts {
    puts [format "cells %-2s %6d  %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
  }
  foreach corner $::corners {
    puts [format "%s worst setup slack %.1f ps, tns %.1f ps" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max]]
  }
  report_checks -path_delay max -corner ss -group_path_count 5 -format end
  report_checks -path_delay max -corner ss -fields {fanout capacitance slew} -digits 1
  utl::redirectFileEnd
}
