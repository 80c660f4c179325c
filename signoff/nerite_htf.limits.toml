# Nerite-HTF top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
# Planned size: twice the own cells of the first synthesis (about 25,000)
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = "trg_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Port budgets by interface
[[timing.port]]
name = "seg_*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "trk_*"
modes = ["func"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "l1a_*"
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = "ro_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

[[timing.port]]
name = "*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput and latency from the sustained workload
[[goal]]
figure = "bench_frame_interval"
max = 5.0

[[goal]]
figure = "bench_latency"
max = 24.0
