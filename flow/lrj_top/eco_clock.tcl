# Clock fixes of the ECO stage on the routed top, kept apart from clock.tcl,
# which the clock tree stage reads too, so that a change here starts the
# flow again at the ECO stage and not at the clock tree.

# Clock cells that the ECO stage gives a slower threshold voltage of the same
# footprint and pins, so that no wire changes. The tree builder hung
# cons_data_chain[1118] directly on the branch buffer below, one level above
# the leaf buffers of its neighbours. It arrived 32 ps before any other clk
# register, and the skew over every clk register, tiles included, was
# 109.7 ps at SS against a limit of 100 ps (the project's clock check on the
# routed top of the mended RTL). In static timing of that database, the RVT
# buffer delays its 174 registers by about 19 ps at SS, to 421 to 477 ps
# from the clk port, inside the tiles' window, and their paths keep more than
# 160 ps of setup slack at SS and 10 ps of hold slack at FF.
set eco_clock_cells {
  clkbuf_2_1__f_clock_column_west_out_regs {BUFx12_ASAP7_75t_SL BUFx12_ASAP7_75t_R}
}

proc swap_clock_cells {swaps} {
  set block [ord::get_db_block]
  dict for {name cells} $swaps {
    lassign $cells from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "clock ECO: $name is not in the database"
    }
    set master [[$inst getMaster] getName]
    if {$master ne $from} {
      error "clock ECO: $name is a $master, not a $from"
    }
    set before [get_property [get_pins $name/Y] arrival_max_rise]
    replace_cell [get_cells $name] $to
    if {[[$inst getMaster] getName] ne $to} {
      error "clock ECO: $name was not swapped for a $to"
    }
    set after [get_property [get_pins $name/Y] arrival_max_rise]
    puts [format "clock ECO: %s %s -> %s, latest arrival at its output %.1f -> %.1f ps" $name $from $to $before $after]
  }
}
