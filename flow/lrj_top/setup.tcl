set block lrj_top

# synthesis, with the tile as a black box
set synth_blackboxes {lrj_tile}
set synth_vt L
set synth_delay_ps 880

# scan
set scan_chains 16
set scan_enable_port scan_en
set scan_column_width 2.0

# floorplan
set tile_master lrj_tile
set channel_height 8.0
set tile_halo_x 1.08
set west_width 30.0
set east_width 15.0
# The columns are wire-bound: the framer's FIFO data runs north and south
# through the west column, whose detailed routing at 52% left 19,167 markers
# after 30% of its first pass. At 45% it still carried about 53 um of wire
# per um2, 2.7 times the tile, and left 16,244 markers at 10% of the pass, so
# the west column gets about twice that area.
set core_utilization 0.45
set west_utilization 0.24
set area_growth 1.15
set pin_layer_side M4
set pin_layer_south M5
set pin_layer_clock M7

# routing
set min_routing_layer M2
set max_routing_layer M7
set clock_routing_layers M4-M7

# placement
set place_density 0.30
set place_vts {L SL}
set port_buffer BUFx4_ASAP7_75t_L

# Cells keep a site clear on each side, in global placement and in every
# legalization, so that pins stay reachable where repair packs buffers. At
# 0.60 without padding, 10 um windows of the west column reached 90 to 100%.
if {[info commands global_placement] ne "" && [info commands gpl_global_placement] eq ""} {
  rename global_placement gpl_global_placement
  proc global_placement {args} {
    gpl_global_placement {*}$args -pad_left 1 -pad_right 1
  }
  rename detailed_placement dpl_detailed_placement
  proc detailed_placement {args} {
    set_placement_padding -global -left 1 -right 1
    dpl_detailed_placement {*}$args
  }
}
set setup_repair_passes 5

# longest wire between repeaters after the clock tree, in um
set max_wire_length 60

# corners and views
set corners {ss ff}
set block_lefs {build/lrj_tile/views/lrj_tile.lef}
set block_libs {ss build/lrj_tile/views/lrj_tile_ss.lib ff build/lrj_tile/views/lrj_tile_ff.lib}
