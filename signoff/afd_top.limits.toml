kind = "block"
kit = "asap7"
cells = 32000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.149
uncertainty_ns = [0.008, 0.0345]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "desc*"
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = "dec*"
modes = ["func"]
output_pct = [0, 45]

[[timing.port]]
name = "depth_*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[goal]]
figure = "bench_decision_rate_pct"
min = 100

[[goal]]
figure = "bench_latency_cycles"
max = 12

[[goal]]
figure = "die_area_um2"
max = 179510
