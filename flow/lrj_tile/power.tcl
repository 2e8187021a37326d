add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M1 and M2 rails, M5 and M6 straps, and the M6 straps are the block pins
# that the top joins from M7
define_pdn_grid -name tile -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins

# The M5 pairs are shifted so that the clock and scan_en pins at the middle
# of the north edge fall in a gap between them.
set width [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]}]
set strap_pitch 4.32
set m5_offset [expr {fmod($width / 2 + $strap_pitch / 2, $strap_pitch)}]
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $m5_offset
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 1.08

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen
