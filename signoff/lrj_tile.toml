include = "signoff/lrj_tile.limits.toml"
design = "designs/lrj_tile.json"

[files]
synth = "build/lrj_tile/synth/scan.v"
odb = "build/lrj_tile/final/final.odb"
gds = "build/lrj_tile/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lrj_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lrj_tile.shift.sdc"]
