yosys -import

set flow_dir [file dirname [info script]]
source $flow_dir/common/kit.tcl
source $flow_dir/$::env(BLOCK)/setup.tcl

set out $::env(SYNTH_OUT)
file mkdir [file dirname $out]

# merged libraries are not cached, because the shared cache in /tmp has held
# entries without the inverters, on which ABC crashes
libcache -scl -disable

# kit cells as black boxes
foreach vt {L R SL} {
  foreach lib [kit_libs ss $vt] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
  }
}

# elaborate
set slang_args [list --top $block -D SYNTHESIS --ignore-assertions]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL)
hierarchy -check -top $block

# slang gives a black box's instances the module's generate variables as
# parameters, which OpenSTA can't read
foreach module $synth_blackboxes {
  set dump [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# generic synthesis, with Booth multipliers and Kogge-Stone carries, since
# ripple carries set the merge and distance paths
synth -top $block -flatten -noabc -booth -extra-map +/choices/kogge-stone.v
opt_clean -purge

# register names follow their RTL signals
splitnets
yosys rename -wire {t:$_*DFF*}

# flops
set libs [kit_libs ss $synth_vt]
set dont_use {}
foreach pattern $kit_dont_use {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty [lindex $libs end] {*}$dont_use
opt

# logic
setundef -zero
set liberty {}
foreach lib $libs {
  lappend liberty -liberty $lib
}
abc -D $synth_delay_ps {*}$liberty {*}$dont_use
opt_clean -purge

# one tie cell per constant bit and a buffer on each port-to-port wire, so that
# every port has a net and a driver of its own
hilomap -hicell TIEHIx1_ASAP7_75t_$synth_vt H -locell TIELOx1_ASAP7_75t_$synth_vt L
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_$synth_vt A Y
opt_clean -purge

# reports
set report_dir [file dirname $out]
tee -o $report_dir/check.rpt check -mapped
tee -o $report_dir/stat.rpt stat {*}$liberty -liberty [lindex [kit_libs ss R] end]
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out
