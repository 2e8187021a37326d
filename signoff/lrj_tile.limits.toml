kind = "block"
kit = "asap7"
cells = 52000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "bench_max_step_cycles"
max = 22

[[goal]]
figure = "bench_event_period_cycles"
max = 405

[[goal]]
figure = "die_area_um2"
max = 14677
