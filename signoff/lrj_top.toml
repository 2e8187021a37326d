include = ["signoff/lrj_top.limits.toml", "signoff/lrj_top.power.toml"]
design = "design.json"
# The top's layout holds twelve tiles of about 55,000 cells each, read flat by
# the layout checks, so every tool's time-out is four times the default.
patience = 4

[files]
synth = "build/lrj_top/synth/netlist.v"
odb = "build/lrj_top/final/final.odb"
gds = "build/lrj_top/final/final.gds"

[[macro]]
name = "lrj_tile"
lef = "build/lrj_tile/views/lrj_tile.lef"
gds = "build/lrj_tile/final/final.gds"
lib = { slow = "build/lrj_tile/views/lrj_tile_ss.lib", typical = "build/lrj_tile/views/lrj_tile_tt.lib", fast = "build/lrj_tile/views/lrj_tile_ff.lib" }
report = "build/signoff/lrj_tile.full/report.json"

[[mode]]
name = "func"
sdc = ["constraints/lrj_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lrj_top.shift.sdc"]

[[timing.port]]
name = ["clk", "hclk"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["hscan_in", "hscan_out"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "hscan_in", "hscan_out"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin, stitches the chains through the tiles and adds the lock-up latches after synthesis, and the RTL ties the scan outputs low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches between the west column's chain segments and the first tile of each row, transparent while clk is low"
