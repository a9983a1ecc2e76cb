# Cabimas-DPD estimator, one flat level: the specification's limits
kind = "block"
kit = "asap7"

# ceiling: twice the planned 80,000 cells
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_64x64 = 1.0

[timing]
max_delay_ns = 0.851

# clocks by port, then each mode's other clocks
[[timing.clock]]
name = "core_clk"
modes = ["func_a", "func_b"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.0256]

[[timing.clock]]
name = "smp_a_clk"
modes = ["func_a", "func_b"]
period_ns = 1.017
uncertainty_ns = [0.008, 0.0306]

[[timing.clock]]
name = "smp_b_clk"
modes = ["func_a", "func_b"]
period_ns = 2.034
uncertainty_ns = [0.008, 0.0611]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "*"
modes = ["func_a"]
period_ns = 1.017
uncertainty_ns = [0.008, 0.0306]

[[timing.clock]]
name = "*"
modes = ["func_b"]
period_ns = 2.034
uncertainty_ns = [0.008, 0.0611]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# sample-clock interfaces, mode A
[[timing.port]]
name = ["s_ref_*", "m_ref_*"]
modes = ["func_a"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "s_obs_*"
modes = ["func_a"]
input_ns = [0.0, 0.51]
output_ns = [0.0, 0.51]

# sample-clock interfaces, mode B
[[timing.port]]
name = ["s_ref_*", "m_ref_*"]
modes = ["func_b"]
input_ns = [0.0, 0.82]
output_ns = [0.0, 0.82]

[[timing.port]]
name = "s_obs_*"
modes = ["func_b"]
input_ns = [0.0, 1.02]
output_ns = [0.0, 1.02]

# core-clock interfaces
[[timing.port]]
name = "m_coef_*"
modes = ["func_a", "func_b"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

[[timing.port]]
name = ["s_cfg_*", "m_cfg_*"]
modes = ["func_a", "func_b"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# tester budget in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# every port, every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput, from the bench's FIGURE lines
[[goal]]
figure = "gram_lane_cycles_per_sample"
value = "bench_max_gram_cycles_per_sample * bench_lanes"
max = 2100

[[goal]]
figure = "cg_cycles_over_products"
value = "bench_max_cg_iteration_cycles - 4096 / bench_lanes"
max = 190

[[goal]]
figure = "bench_max_passthrough_cycles"
max = 6

# outline at RTL freeze: 63% starting utilization of 18,494 um2 of cells after scan and
# 19,195 um2 of macros, 1.5 times as wide as tall
[[goal]]
figure = "die_area_um2"
max = 62100
