# Longyan-WDD, the specification's limits for the block wdd
kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeregfile_128x64 = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func", "shift", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "chan_clk"
modes = ["func", "shift", "capture"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift", "capture"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "scan_clk"
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# port budgets by interface
[[timing.port]]
name = "in*"
modes = ["func", "capture"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "pc*"
modes = ["func", "capture"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "csr_*"
modes = ["func", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput, from the sustained workload run
[[goal]]
figure = "bench_ingress_milli"
min = 1000

[[goal]]
figure = "bench_drain_milli"
min = 1000

[[goal]]
figure = "bench_isolation_milli"
min = 900

# outline at RTL freeze: 1.5:1, 54% starting utilization of cells and macros
[[goal]]
figure = "die_area_um2"
max = 30900
