# times in ps, loads in fF
source /opt/signoff/sdc.tcl

# core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# shift mode: every flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# pass-through ports keep the functional hop budget, with the tile clock pins
# matched to 30 ps as there
set hop_latest 200
set hop_earliest 30
set pin_match 30
set hop_inputs [get_ports {rst_in_n sector_in* cons_in_* jet_in_*}]
set hop_outputs [get_ports {rst_out_n sector_out* cons_out_* jet_out_*}]
set_input_delay {*}[at_mean_arrival clk] -max [expr {$hop_latest + $pin_match}] $hop_inputs
set_input_delay {*}[at_mean_arrival clk] -min [expr {$hop_earliest - $pin_match}] $hop_inputs
set_output_delay {*}[at_mean_arrival clk] -max [expr {10000 - $hop_latest}] $hop_outputs
set_output_delay {*}[at_mean_arrival clk] -min [expr {-$hop_earliest}] $hop_outputs

# Scan hop. The lock-up latch on scan_out opens at the falling edge, so the
# bit reaches the next tile half a period after the rising edge, and the
# next tile has the other half period to take it. The latch sits beside the
# chain's last flop, up to about 100 um from its port, so the output side
# gets 600 ps of the half period.
#   latest:   5000 + latch clk-to-q 115 + wire buffers 135 + port buffer 55
#             + latch clock above the mean 30 + uncertainty 33 + margin 232 = 5600
#   earliest: 5000 + latch clk-to-q 22 = 5022, taken as 5000
set scan_latest 5600
set scan_earliest 5000
set_input_delay {*}[at_mean_arrival clk] -max [expr {$scan_latest + $pin_match}] [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk] -min [expr {$scan_earliest - $pin_match}] [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival clk] -max [expr {10000 - $scan_latest}] [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk] -min [expr {-$scan_earliest}] [get_ports scan_out*]
