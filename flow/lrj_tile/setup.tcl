set block lrj_tile

# synthesis
set synth_blackboxes {}
set synth_vt L
set synth_delay_ps 750

# scan
set scan_chains 8
set scan_enable_port scan_en
set scan_column_width 2.0

# floorplan
set core_utilization 0.52
set area_growth 1.15
set aspect_ratio [expr {1.0 / 1.8}]
set outline_width 163.728
set outline_rows 330
set pin_layer_side M4
set pin_layer_north M5
set band_register_width 12.0

# routing
set min_routing_layer M2
set max_routing_layer M6
set clock_routing_layers M4-M6

# placement
set place_density 0.60
set place_vts {L SL}
set port_buffer BUFx4_ASAP7_75t_L
set setup_repair_passes 5

# corners and views
set corners {ss ff}
set block_lefs {}
set block_libs {ss {} ff {}}
