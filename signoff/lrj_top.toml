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
hold = { scan_en = 0, "u_tile_r0_c0/scan_in" = 0, "u_tile_r1_c0/scan_in" = 0 }
ports = ["scan_in*", "scan_out*", "hscan_in", "hscan_out"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin, stitches the chains through the tiles and adds the lock-up latches after synthesis, and the RTL ties the scan outputs low; the first tile of each row takes its scan inputs from the lock-up latches where the RTL ties them low, and no tile reads them while scan_en is low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches between the west column's chain segments and the first tile of each row, transparent while clk is low"

[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "every transfer completes with OKAY and no wait state (Imbabura-LRJ interface, section Registers)"

[[allow]]
what = "constant_output"
names = ["hrdata[21]", "hrdata[23]", "hrdata[24]", "hrdata[25]", "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "no register holds bits 31:21 but the block identifier 0x4C524A31, whose bits 21, 23, 24, 25, 28, 29 and 31 are 0 (Imbabura-LRJ interface, section Registers)"

[[allow]]
what = "constant_output"
names = ["jet_data[54]", "jet_data[55]", "jet_data[56]", "jet_data[57]", "jet_data[58]", "jet_data[59]", "jet_data[60]", "jet_data[61]", "jet_data[62]", "jet_data[63]"]
reason = "bits 63:54 of an output word are 0 in a jet and in a trailer (Imbabura-LRJ specification, section Output words)"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]"]
reason = "registers sit at word-aligned byte addresses and haddr[1:0] is ignored (Imbabura-LRJ interface, section Registers)"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "a transfer is NONSEQ or SEQ, which htrans[1] alone tells from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the widest writable register, R2, holds bits 20:0 (Imbabura-LRJ interface, section Registers)"

# clock-domain crossings of the register block (Imbabura-LRJ interface,
# section Registers)
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_request_q", "u_regs.config_seen_q", "u_regs.status_request_q", "u_regs.status_seen_q"]
reason = "request and acknowledge toggles of the configuration and status handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_regs.fabric_reset_q"]
reason = "the fabric reset, registered on hclk, reaches the core domain only through its two-flop synchronizer, whose output resets the core copy of the configuration and the status handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_shadow_q"]
to = ["u_regs.status_q"]
reason = "status snapshot, held in the core domain from the toggle of its request until the acknowledge returns, and taken on hclk when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_regs.config_shadow_q"]
to = ["band", "r2_code", "threshold"]
reason = "configuration shadow, held in the fabric domain while a copy is in flight, and taken on clk when the synchronized request toggles"
