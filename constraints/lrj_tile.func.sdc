# times in ps, loads in fF
source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# functional mode: the scan muxes and the clock gates' test enables are off
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Hop between abutted tiles. Each pass-through output of one tile comes from
# a register through an inverter (SDFH has only QN) and the port buffer, and
# the next tile takes it a few microns away. The top matches the twelve tile
# clock pins to 30 ps, which both sides of the hop allow for: its trunk gave
# 24.7 ps at SS and 19.5 ps at FF (run 31), and two balanced trunks did not
# match them to 15 ps (record Clock at the tile pins and hold at the top),
# so the budget is the measured spread with 5 ps to spare. The latest figure is the
# routed tile's slowest output with the setup uncertainty on top, because the
# input side of the hop had 134 ps to spare at 180 ps and the output side
# missed by 6 ps.
#   latest at the pin, SS:   clk-to-q 60 + buffer and inverter 45 + port buffer 35
#                            + wire 5 + register clock above the mean 15 + uncertainty 33
#                            + margin 7 = 200
#   earliest at the pin, FF: clk-to-q 20 + inverter 4 + buffer 6 = 30
#   input delay  max = 200 + 30 = 230, min = 30 - 30 = 0
#   output delay max = 1111 - 200 = 911, min = -30
set hop_latest 200
set hop_earliest 30
set pin_match 30
set hop_inputs [get_ports {rst_in_n sector_in* cons_in_* jet_in_* scan_in*}]
set hop_outputs [get_ports {rst_out_n sector_out* cons_out_* jet_out_*}]
set_input_delay {*}[at_mean_arrival clk] -max [expr {$hop_latest + $pin_match}] $hop_inputs
set_input_delay {*}[at_mean_arrival clk] -min [expr {$hop_earliest - $pin_match}] $hop_inputs
set_output_delay {*}[at_mean_arrival clk] -max [expr {1111 - $hop_latest}] $hop_outputs
set_output_delay {*}[at_mean_arrival clk] -min [expr {-$hop_earliest}] $hop_outputs

# scan outputs
set_output_delay {*}[at_mean_arrival clk] -max [expr {1111 - $hop_latest}] [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk] -min [expr {-$hop_earliest}] [get_ports scan_out*]
# scan_out leaves a lock-up latch that opens at the falling edge, and the next
# tile's scan flops ignore SI while scan_en is low, which the four-state
# reset runs show by driving every scan input unknown. The kit's SDFHx1 keeps
# one SI check without condition, so flat timing at the top still times each
# hop, where it meets (record The scan_out false path in flat timing).
set_false_path -to [get_ports scan_out*]
