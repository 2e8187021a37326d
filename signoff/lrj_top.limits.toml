kind = "block"
kit = "asap7"
cells = 28000

[timing]
max_delay_ns = 1.111

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = ["cons0_*", "cons1_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = ["jet_*"]
modes = ["func"]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_event_period_cycles"
max = 405

[[goal]]
figure = "bench_max_latency_cycles"
max = 450

[[goal]]
figure = "die_area_um2"
max = 214460
