# top settings and steps around global routing

# Global-route capacity held back per layer. With a quarter on every layer,
# a trial route overflowed on M5 in the west column, where the framer's
# FIFO data runs north and south. The wide upper layers give up less.
set groute_adjustments {M2 0.25 M3 0.25 M4 0.2 M5 0.1 M6 0.1 M7 0.1}

# The clock climbs 93 um over a tile from its south pin to the root of the
# trunk, where only M7 is free. The global router's layer assignment puts
# that run on M5 or M3 inside the tile's obstruction whatever the clock
# layers, and no number of congestion passes moves it. So the route is let
# through with that overflow, which must be the only one, and the net's
# guide is then replaced by a straight M7 run over the pin's column and a
# via stack at the root.
#
# Layer assignment by resistance for the most critical tenth of the nets:
# by default the router put the core reset's repeater chain along the channel
# on M2, and the tile pins' clock arrived 328 ps after the clock port at SS
# against 276 ps on the M6 estimate. With it the trunk's runs along the
# channel lie on M6 and the pins' clock arrives at 284 ps.
set groute_options {-congestion_iterations 10 -allow_congestion -resistance_aware -critical_nets_percentage 10}
set groute_end_options {-allow_congestion}

proc after_global_route {} {
  foreach report [glob $::report_dir/groute_congestion*.rpt] {
    set stream [open $report]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^\s*srcs:(.*)$} $line -> sources] && [string trim $sources] ne "net:clk"} {
        close $stream
        error "global routing overflows beyond the clock's climb: $report: [string trim $sources]"
      }
    }
    close $stream
  }

  set block [ord::get_db_block]
  set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set root_pin [[$block findInst clock_root] findITerm A]
  set root_box [$root_pin getBBox]
  set guides $::build_dir/groute.guide
  write_guides $guides

  # gcells from the pin's column to the root's, from the die edge to the
  # root's row
  set size [expr {[lindex [[$block getGCellGrid] getGridX] 1] - [lindex [[$block getGCellGrid] getGridX] 0]}]
  set x0 [expr {(min([$pin_box xMin], [$root_box xMin]) / $size) * $size}]
  set x1 [expr {(max([$pin_box xMax], [$root_box xMax]) / $size + 1) * $size}]
  set y1 [expr {([$root_box yMin] / $size + 1) * $size}]
  if {$x1 - $x0 > 3 * $size} {
    error "the trunk's root is more than two gcells from the clock pin's column"
  }
  set clock_guide [list "$x0 0 $x1 $y1 M7"]
  foreach layer {M6 M5 M4 M3 M2 M1} {
    lappend clock_guide "$x0 [expr {$y1 - $size}] $x1 $y1 $layer"
  }

  set stream [open $guides]
  set text [read $stream]
  close $stream
  if {![regsub {\nclk\n\(\n[^)]*\)\n} $text "\nclk\n(\n[join $clock_guide \n]\n)\n" text]} {
    error "no guide for clk in $guides"
  }
  set stream [open $guides w]
  puts -nonewline $stream $text
  close $stream
  read_guides $guides

  set layers {}
  foreach guide [[$block findNet clk] getGuides] {
    lappend layers [[$guide getLayer] getName]
  }
  if {[lsort $layers] ne [lsort {M7 M6 M5 M4 M3 M2 M1}]} {
    error "the clock's guide was not replaced: [lsort $layers]"
  }
  puts "clock guide: [join $clock_guide {, }]"
}
