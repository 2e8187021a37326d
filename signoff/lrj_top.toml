include = "signoff/lrj_top.limits.toml"
design = "design.json"

[files]
synth = "build/lrj_top/synth/scan.v"
odb = "build/lrj_top/final/final.odb"
gds = "build/lrj_top/final/final.gds"

[[macro]]
name = "lrj_tile"
lef = "build/lrj_tile/views/lrj_tile.lef"
gds = "build/lrj_tile/final/final.gds"
lib = { slow = "build/lrj_tile/views/lrj_tile_ss.lib", typical = "build/lrj_tile/views/lrj_tile_tt.lib", fast = "build/lrj_tile/views/lrj_tile_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/lrj_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lrj_top.shift.sdc"]
