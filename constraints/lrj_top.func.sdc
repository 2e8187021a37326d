# times in ps, loads in fF
source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 5000 [get_ports hclk]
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

# functional mode: the scan muxes and the clock gates' test enables are off
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# west edge: constituent streams, core reset and scan inputs
set west_inputs [get_ports {cons0_* cons1_* rst_n scan_in*}]
set_input_delay {*}[at_mean_arrival clk] -max 500 $west_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $west_inputs

# east edge: jet stream and scan outputs
set east_outputs [get_ports {jet_* scan_out*}]
set_output_delay {*}[at_mean_arrival clk] -max 445 $east_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $east_outputs

# south edge: AHB-Lite slave and fabric scan chain
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hscan_in}]
set ahb_outputs [get_ports {hreadyout hresp hrdata* hscan_out}]
set_input_delay {*}[at_mean_arrival hclk] -max 2250 $ahb_inputs
set_input_delay {*}[at_mean_arrival hclk] -min 0 $ahb_inputs
set_output_delay {*}[at_mean_arrival hclk] -max 2250 $ahb_outputs
set_output_delay {*}[at_mean_arrival hclk] -min 0 $ahb_outputs

# fabric reset
set_input_delay {*}[at_mean_arrival hclk] -max 2250 [get_ports hresetn]
set_input_delay {*}[at_mean_arrival hclk] -min 0 [get_ports hresetn]

# The clocks are asynchronous and every crossing passes a synchronizer or a
# handshake, so each direction is bounded to one core period without a hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
