set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM

# unpacked copies of the Liberty files, made by make, since ABC reads no gzip
set kit_run_dir build/kit

set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_site asap7sc7p5t
set kit_row_height 0.270
set kit_site_width 0.054

# corner names as the kit's Liberty files spell them
set kit_corners {ss SS tt TT ff FF}

proc kit_cell_lef {vt} {
  return $::kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

proc kit_libs {corner vt} {
  set tag [dict get $::kit_corners $corner]
  set dir $::kit_run_dir
  set flavour [dict get {L LVT R RVT SL SLVT} $vt]
  # SIMPLE goes first because ABC drops a first file of fewer than three
  # cell classes (INVBUF) when it merges them
  return [list \
    $dir/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib \
    $dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib \
    $dir/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib \
    $dir/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib \
    $dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib]
}

# cells kept out of mapping and repair
# DFFHQx4 has no scan twin, the xp and x1p cells crowd the pins, and the
# sequential cells below are placed only by the RTL or the scan script.
set kit_dont_use {
  *xp*_ASAP7* *x1p*_ASAP7*
  DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQ* DFFASRHQNx1_*
  SDF* ICG* DHL* DLL*
}
