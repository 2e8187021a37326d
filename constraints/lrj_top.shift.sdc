# times in ps, loads in fF
source /opt/signoff/sdc.tcl

# both clocks at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 33 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The tile's Liberty gives each clock-to-output arc one table, the late delay,
# while flat timing takes the early delays through the tile with the kit's
# smaller early pin capacitances, up to 3.9% shorter (the routed tile of run
# 30 at SS, 3.6% at TT and 3.4% at FF). The
# model's early derate is therefore 0.91, which keeps every early arrival out
# of a tile at or before flat timing's. In a flat analysis the tiles are
# hierarchical instances, which OpenSTA derates only through their leaf cells,
# so there the line changes nothing.
set_timing_derate -early 0.91 -cell_delay [get_cells u_tile_r*_c*]

# shift mode: every flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# The tester holds the fabric reset inactive while shifting. Its copy into
# the core domain then carries nothing, and the 2000 ps port budget would
# otherwise exceed that crossing's 1111 ps bound.
set_case_analysis 1 [get_ports hresetn]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# core ports
set core_inputs [get_ports {cons0_* cons1_* rst_n scan_in*}]
set core_outputs [get_ports {jet_* scan_out*}]
set_input_delay {*}[at_mean_arrival clk] -max 2000 $core_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $core_inputs
set_output_delay {*}[at_mean_arrival clk] -max 2000 $core_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $core_outputs

# fabric ports
set fabric_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hscan_in}]
set fabric_outputs [get_ports {hreadyout hresp hrdata* hscan_out}]
set_input_delay {*}[at_mean_arrival hclk] -max 2000 $fabric_inputs
set_input_delay {*}[at_mean_arrival hclk] -min 0 $fabric_inputs
set_output_delay {*}[at_mean_arrival hclk] -max 2000 $fabric_outputs
set_output_delay {*}[at_mean_arrival hclk] -min 0 $fabric_outputs

# The clocks stay asynchronous while shifting, and the chains never cross
# between them, so the crossings keep their functional bound.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
