# Hambledon-DDMC six-channel derivative: targets common to both revisions
# (twelve SRAM macros; outline fixed from the derivative's own first synthesis)

kind = "block"
kit  = "ihp-sg13g2"

# planned size ceiling: twice the 32,000-cell estimate of the six-channel plan
cells = 64000

[limits]
ir_drop_pct = 2

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# longest bound on a clock-domain crossing or asynchronous input: one core period
max_delay_ns = 8.695

# clock periods by mode
[[timing.clock]]
name      = "clk_core"
modes     = ["func"]
period_ns = 8.695

[[timing.clock]]
name      = "clk_dl"
modes     = ["func"]
period_ns = 20.0

[[timing.clock]]
name      = "*"
modes     = ["shift"]
period_ns = 40.0

# port budgets by interface
[[timing.port]]
name     = "cor_*"
modes    = ["func"]
input_ns = [0.0, 3.5]
driver   = "sg13g2_buf_4"
load_ff  = 10

[[timing.port]]
name      = "win_*"
modes     = ["func"]
output_ns = [0.0, 4.3]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "dl_*"
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 4.3]

# scan shift, 40% of the shift period outside the block
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# throughput and window latency, printed by the workload run
[[goal]]
figure = "bench_bins_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_bins_lost"
max    = 0

[[goal]]
figure = "bench_window_latency_cycles"
max    = 11

# outline fixed after the derivative's first routed layout: die 3,289.44 x 1,644.30 um, 2:1, 53% utilization counting macros
[[goal]]
figure = "die_area_um2"
min    = 5408000
max    = 5409600
