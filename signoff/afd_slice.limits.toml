kind = "block"
kit = "asap7"
cells = 22000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.149
uncertainty_ns = [0.008, 0.0345]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeregfile_64x64 = 1.5

[[goal]]
figure = "bench_decision_rate_pct"
min = 100

[[goal]]
figure = "bench_latency_cycles"
max = 12

[[goal]]
figure = "die_area_um2"
max = 10722
