# ASAP7 SDFHx1 has only QN, so every stage of a chain inverts.

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFHx1_* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Swap every DFFHQNx1 for the SDFHx1 of its flavour, keeping its name and nets.
proc swap_scan_flops {enable_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx1_(ASAP7_75t_\w+)$} [$master getName] -> flavour]} continue
    set scan_master [$db findMaster SDFHx1_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    incr count
  }
  return $count
}

# Remove the tie cells that held a scan output low in the RTL.
proc free_port_net {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![string match TIE* [[$inst getMaster] getName]]} continue
    $iterm disconnect
    set used 0
    foreach other [$inst getITerms] {
      if {[$other getNet] ne "NULL" && [$other isOutputSignal]} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $inst }
  }
}

proc lockup_latch {name clock_net} {
  set block [ord::get_db_block]
  set latch [$block findInst $name]
  if {$latch eq "NULL"} {
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
    [$latch findITerm CLK] connect $clock_net
  }
  return $latch
}

proc unstitch {flops} {
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
}

proc pin_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] ${inst_name}_[string map {[ _ ] {}} $pin]]
    $iterm connect $net
  }
  return $net
}

# Move every pin of one net onto another.
proc merge_net {from to} {
  foreach iterm [$from getITerms] {
    $iterm disconnect
    $iterm connect $to
  }
  foreach bterm [$from getBTerms] {
    $bterm disconnect
    $bterm connect $to
  }
  odb::dbNet_destroy $from
}

# Connect one chain of flops and latches from an input net to an output net.
# A new latch at the end drives the output net itself; a flop at the end
# keeps its own net, which then takes over the output net's loads.
proc stitch {cells in_net out_net} {
  free_port_net $out_net
  set previous $in_net
  foreach inst $cells {
    set latch [string match DLL* [[$inst getMaster] getName]]
    set iterm [$inst findITerm [expr {$latch ? "D" : "SI"}]]
    $iterm disconnect
    $iterm connect $previous
    set output [$inst findITerm [expr {$latch ? "Q" : "QN"}]]
    set previous [$output getNet]
    if {$previous eq "NULL" && $inst eq [lindex $cells end]} {
      foreach driver [$out_net getITerms] {
        if {[$driver isOutputSignal]} {
          error "[$out_net getName] is already driven by [[$driver getInst] getName]"
        }
      }
      set previous $out_net
      $output connect $previous
    } elseif {$previous eq "NULL"} {
      set previous [odb::dbNet_create [ord::get_db_block] [$inst getName]_q]
      $output connect $previous
    }
  }
  if {$previous eq $out_net} return

  # an output port left on a flop of an earlier order moves alone
  set driven 0
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set driven 1 }
  }
  if {$driven} {
    foreach bterm [$out_net getBTerms] {
      $bterm disconnect
      $bterm connect $previous
    }
  } else {
    merge_net $out_net $previous
  }
}

proc split_even {items count} {
  set parts {}
  set total [llength $items]
  for {set n 0} {$n < $count} {incr n} {
    set first [expr {$n * $total / $count}]
    set last [expr {($n + 1) * $total / $count - 1}]
    lappend parts [lrange $items $first $last]
  }
  return $parts
}

# Order flops west to east in columns, alternating up and down, so that each
# hop is short.
proc serpentine {flops column_width} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {int([ord::dbu_to_microns $x] / $column_width)}]
    set rank [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $rank $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc by_y {flops} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [$inst getLocation] 1] [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}
