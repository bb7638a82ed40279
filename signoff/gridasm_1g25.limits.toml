kind = "block"
kit = "asap7"
cells = 92000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 1.875
macro_mw.fakeram7_128x64 = 0.75

[[timing.clock]]
name = "clk_full"
modes = ["full", "eco"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.024]

[[timing.clock]]
name = "clk_eco"
modes = ["full", "eco"]
period_ns = 2.0345
uncertainty_ns = [0.010, 0.0611]

[[timing.clock]]
name = "clk_rf"
modes = ["full", "eco"]
period_ns = 8.138
uncertainty_ns = [0.010, 0.2442]

[[timing.clock]]
name = "clk_ring"
modes = ["full", "eco"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "lte_*"
modes = ["full"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = "nr_*"
modes = ["full"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = "lte_*"
modes = ["eco"]
input_ns = [0.0, 0.915]

[[timing.port]]
name = "nr_*"
modes = ["eco"]
input_ns = [0.0, 0.915]

[[timing.port]]
name = "ifft_*"
modes = ["full"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "ifft_*"
modes = ["eco"]
output_ns = [0.0, 0.814]

[[timing.port]]
name = "rf_*"
modes = ["full", "eco"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "ring_*"
modes = ["full", "eco"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_ingress_res_per_kcycle"
min = 1990

[[goal]]
figure = "bench_feed_res_per_kcycle"
min = 1990

[[goal]]
figure = "bench_max_latency_cycles"
max = 12

[[goal]]
figure = "die_area_um2"
max = 41990.5
