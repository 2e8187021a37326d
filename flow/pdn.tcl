source [file dirname [info script]]/common/session.tcl

open_stage floorplan
source $flow_dir/$block/power.tcl

check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage pdn
