# usage: LEVEL=top CORNER=ss|ff TILE_NETLIST=... TILE_SPEF=... TOP_NETLIST=... TOP_SPEF=...
#        sta -no_init -no_splash -exit scripts/scan_hops.tcl
proc fail {message} {
  puts "error: $message"
  puts "CHECK FAIL"
  exit 1
}

foreach name {LEVEL CORNER} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
if {$level ne "top"} {
  fail "LEVEL is $level, and the scan hops between tiles exist only in the flat top"
}
set netlist [dict create \
  lrj_tile [expr {[info exists ::env(TILE_NETLIST)] ? $::env(TILE_NETLIST) : "build/lrj_tile/final/final.v"}] \
  lrj_top [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "build/lrj_top/final/final.v"}]]
set spef [dict create \
  lrj_tile [expr {[info exists ::env(TILE_SPEF)] ? $::env(TILE_SPEF) : "build/lrj_tile/final/final.spef"}] \
  lrj_top [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "build/lrj_top/final/final.spef"}]]

suppress_msg 1212 1010
if {[catch {source scripts/timing_design.tcl} message]} {
  fail $message
}
if {[catch {source flow/lrj_tile/setup.tcl} message]} {
  fail $message
}

# Pin and path queries before the timing is updated can crash sta, so the
# worst slacks are reported first.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

proc leaves {net direction} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![$pin is_hierarchical] && [get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  return $found
}

proc pin_of {instance direction} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  if {[llength $found] != 1} {
    error "[get_full_name $instance] has [llength $found] $direction pins"
  }
  return [lindex $found 0]
}

proc is_buffer {instance} {
  return [regexp {^(BUF|HB)} [get_property $instance ref_name]]
}

# back from a tile's scan_out through buffers to the lock-up latch's Q
proc lockup_output {tile port} {
  set net [get_nets -quiet $tile/$port]
  if {$net eq ""} {
    error "no net $tile/$port"
  }
  while 1 {
    set drivers [leaves $net output]
    if {[llength $drivers] != 1} {
      error "the net [get_full_name $net] has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    set instance [$driver instance]
    if {[string match scan_lockup_* [get_name $instance]] && [get_name $driver] eq "Q"} {
      return $driver
    }
    if {![is_buffer $instance]} {
      error "$tile/$port is driven by [get_full_name $driver] ([get_property $instance ref_name]), no lock-up latch"
    }
    set net [get_nets -of_objects [pin_of $instance input]]
  }
}

# forward from a tile's scan_in through buffers to the first flop's SI
proc first_scan_input {tile port} {
  set net [get_nets -quiet $tile/$port]
  if {$net eq ""} {
    error "no net $tile/$port"
  }
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [leaves $net input] {
      set instance [$load instance]
      if {[string match SDFH* [get_property $instance ref_name]] && [get_name $load] eq "SI"} {
        lappend found $load
      } elseif {[is_buffer $instance]} {
        lappend nets [get_nets -of_objects [pin_of $instance output]]
      } else {
        error "$tile/$port reaches [get_full_name $load] ([get_property $instance ref_name]), no scan input"
      }
    }
  }
  if {[llength $found] != 1} {
    error "$tile/$port reaches [llength $found] SI pins"
  }
  return [lindex $found 0]
}

# tiles by row and column
set tiles [dict create]
foreach cell [get_cells u_tile_*] {
  if {![regexp {^u_tile_r(\d+)_c(\d+)$} [get_name $cell] -> row column]} {
    fail "tile instance [get_name $cell] has no row and column"
  }
  dict set tiles $row,$column [get_name $cell]
}

# The tile's constraints put a false path on scan_out*, but the kit's SDFH
# cells keep one SI setup and one SI hold check with no SE condition, so flat
# functional timing still times every hop and each must meet there.
set expected_pairs 10
set expected_hops [expr {$expected_pairs * $scan_chains}]
set failures 0
set pairs 0
set hops 0
set met 0
set worst [dict create setup "" hold ""]
set worst_hop [dict create]
foreach key [lsort -dictionary [dict keys $tiles]] {
  lassign [split $key ,] row column
  set sender [dict get $tiles $key]
  set east $row,[expr {$column + 1}]
  if {![dict exists $tiles $east]} continue
  set receiver [dict get $tiles $east]
  incr pairs

  set chains [lsort -dictionary [lmap pin [get_pins -quiet $sender/scan_out*] {get_name $pin}]]
  if {[llength $chains] != $scan_chains} {
    puts "$sender: [llength $chains] scan_out pins, not $scan_chains"
    incr failures
  }
  foreach port $chains {
    if {![regexp {^scan_out\[(\d+)\]$} $port -> bit]} {
      puts "$sender/$port: not a bit of scan_out"
      incr failures
      continue
    }
    set label "$sender/scan_out\[$bit\] -> $receiver/scan_in\[$bit\]"

    # top-level net of the hop
    set outer [get_nets -quiet -of_objects [get_pins $sender/$port]]
    set target [get_pins -quiet $receiver/scan_in\[$bit\]]
    if {$outer eq "" || $target eq ""
        || [get_full_name $target] ni [lmap pin [get_pins -quiet -of_objects $outer] {get_full_name $pin}]} {
      puts "$label: pair not found"
      incr failures
      continue
    }

    if {[catch {
      set from [lockup_output $sender $port]
      set to [first_scan_input $receiver scan_in\[$bit\]]
    } message]} {
      puts "$label: $message"
      incr failures
      continue
    }
    incr hops

    set counts {}
    set problems {}
    foreach {kind delay} {setup max hold min} {
      set slacks [lmap path [find_timing_paths -path_delay $delay -through $from -to $to \
        -group_path_count 10 -endpoint_path_count 10] {get_property $path slack}]
      if {[llength $slacks] == 0} {
        lappend counts "$kind 0"
        lappend problems "no $kind path"
        continue
      }
      set least [tcl::mathfunc::min {*}$slacks]
      lappend counts [format "%s %d (worst slack %.1f)" $kind [llength $slacks] $least]
      if {$least < 0} {
        lappend problems [format "%s slack %.1f" $kind $least]
      }
      if {[dict get $worst $kind] eq "" || $least < [dict get $worst $kind]} {
        dict set worst $kind $least
        dict set worst_hop $kind [list $from $to]
      }
    }
    puts "$label: [get_full_name $from] to [get_full_name $to]: [join $counts {, }]"
    if {[llength $problems]} {
      puts "$label: [join $problems {, }]"
      incr failures
    } else {
      incr met
    }
  }
}

puts "tile pairs $pairs of $expected_pairs, hops traced $hops and met $met of $expected_hops"
foreach {kind delay} {setup max hold min} {
  if {[dict get $worst $kind] ne ""} {
    puts [format "FIGURE scan_hop_%s_slack_ps %.1f" $kind [dict get $worst $kind]]
    lassign [dict get $worst_hop $kind] from to
    report_checks -path_delay $delay -through $from -to $to -fields {slew capacitance} -digits 1
  }
}
if {$failures || $pairs != $expected_pairs || $met != $expected_hops} {
  puts "CHECK FAIL"
  exit 1
}
puts "CHECK PASS"
