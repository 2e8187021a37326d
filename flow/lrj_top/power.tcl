add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Own M1 to M6 grid in the columns and the channel, M7 over everything,
# M8 and M9 for the supply. The tiles' obstructions cut the lower layers.
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.16
# A strap pair's long edges stand at least 1 um apart on M8 and M9, as the
# deck's long-edge spacing rules ask; 0.8 um broke them along every pair.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.2 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.2 -pitch 25.0 -offset 5.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default V6 and V8 arrays break the cut spacing, so their pitch is widened.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles joined from M7 to their M6 pins
define_pdn_grid -name tiles -macro -cells $tile_master -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen
