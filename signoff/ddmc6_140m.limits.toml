# Hambledon-DDMC six-channel speed grade: core clock 140 MHz at the flight targets
# (twelve SRAM macros; the die of the six-channel derivative, so the grade drops into the same chip floorplan)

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
# flight targets: 0.9 ns on all core nets, SRAM inputs included
max_slew_ns  = 0.9
# longest bound on a clock-domain crossing or asynchronous input: one core period
max_delay_ns = 7.142

# clock periods by mode: 140 MHz core, 50 MHz downlink, 25 MHz scan shift
[[timing.clock]]
name      = "clk_core"
modes     = ["func"]
period_ns = 7.142

[[timing.clock]]
name      = "clk_dl"
modes     = ["func"]
period_ns = 20.0

[[timing.clock]]
name      = "*"
modes     = ["shift"]
period_ns = 40.0

# hold 60 ps (flight), setup 0.26 ns
[[timing.clock]]
name           = "*"
uncertainty_ns = [0.06, 0.26]

# port budgets by interface: the neighbours' own delays, unchanged in nanoseconds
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

# die of the six-channel derivative: 3,289.44 x 1,644.30 um
[[goal]]
figure = "die_width_um"
min    = 3289.43
max    = 3289.45

[[goal]]
figure = "die_height_um"
min    = 1644.29
max    = 1644.31

[[goal]]
figure = "die_area_um2"
min    = 5408000
max    = 5409600
