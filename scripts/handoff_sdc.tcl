set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_FOLDER)
set resolved_sdc $folder/$level/$level.$mode.$corner.sdc
source [file dirname [info script]]/../flow/common/kit.tcl
suppress_msg 1212 1111

if {[info commands read_db] ne ""} {
  # resolve in OpenROAD
  foreach vt {L R SL} {
    foreach lib [lrange [kit_libs $corner $vt] 0 end-1] {
      read_liberty $lib
    }

    # The kit's clock gates time CLK to GCLK only when "(ENA) + (!ENA * SE)",
    # so with scan_en at 1 OpenSTA loses the clock behind every gate and the
    # shift budgets would count from the ungated registers alone. The sequential
    # library is read from a copy without that condition.
    set sequential [lindex [kit_libs $corner $vt] end]
    set file [open $sequential]
    set text [read $file]
    close $file
    set condition {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
    if {[regsub -all $condition $text {\1} text] == 0} {
      error "$sequential: no clock gate arc under that condition"
    }
    set file [file tempfile copy]
    puts -nonewline $file $text
    close $file
    read_liberty $copy
    file delete $copy
  }
  if {$level eq "lrj_top"} {
    read_liberty $folder/lrj_tile/lrj_tile_$corner.lib
  }

  read_db $::env(HANDOFF_DATABASE)
  read_spef $folder/$level/${level}_$corner.spef

  set ::clock_tree_built 1
  set source_sdc $folder/$level/$level.$mode.sdc
  utl::teeStringBegin
  read_sdc $source_sdc
  set messages [utl::teeStringEnd]
  foreach line [split $messages "\n"] {
    if {[regexp {WARNING STA-\d+.*(not found|no valid objects)} $line]} {
      error "$source_sdc: $line"
    }
  }
  write_sdc -no_timestamp $resolved_sdc
} else {
  # read back in a fresh sta with the kit's own libraries
  foreach vt {L R SL} {
    foreach lib [kit_libs $corner $vt] {
      read_liberty $lib
    }
  }
  if {$level eq "lrj_top"} {
    read_liberty $folder/lrj_tile/lrj_tile_$corner.lib
  }
  read_verilog $folder/$level/$level.v
  link_design $level

  set problems {}
  set file [open $resolved_sdc]
  set text [read $file]
  close $file
  foreach line [split $text "\n"] {
    if {[regexp {\m(source|at_mean_arrival|mean_clock_arrival|clock_arrival)\M} $line word]} {
      lappend problems "names $word: [string range $line 0 119]"
    }
  }

  sta::redirect_string_begin
  set failed [catch {read_sdc $resolved_sdc} error]
  set messages [sta::redirect_string_end]
  if {$failed} {
    lappend problems "stops the reader: $error"
  }
  foreach line [split $messages "\n"] {
    if {[regexp -nocase {warning|error} $line]} {
      lappend problems "read_sdc: $line"
    }
  }
  if {![llength [all_clocks]]} {
    lappend problems "defines no clock"
  }
  foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
      lappend problems "leaves clock [get_name $clock] ideal"
    }
  }

  foreach problem $problems {
    puts "error: $resolved_sdc $problem"
  }
  puts "[file tail $resolved_sdc]: [llength [split [string trim $text] "\n"]] lines, [llength [all_clocks]] clocks"
  puts [expr {[llength $problems] ? "CHECK FAIL" : "CHECK PASS"}]
  exit [expr {[llength $problems] > 0}]
}
