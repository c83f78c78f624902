# ECO 1 on the release 1.4 grade is held to the grade's own limits.
# The 1.5 GHz grade of release 1.4: the block's limits with the core clock at
# 666.6 ps in the functional mode. Port budgets, uncertainties, shift mode,
# IR drop, layers and die are the 1.35 GHz block's.
kind = "block"
kit = "asap7"
# A ceiling, not the plan: twice the planned 80,000 cells, because synthesis
# settings alone move the count by about half.
cells = 160000

[timing]
max_delay_ns = 0.6666

# CLOCKS

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.6666
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.075]

# PORTS

[[timing.port]]
name = "chain_*"
modes = ["func"]
input_ns = [0.0, 0.26]
output_ns = [0.0, 0.26]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ts_*"
modes = ["func"]
input_ns = [0.0, 0.26]
output_ns = [0.0, 0.26]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "spec_*"
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.25]
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# POWER AND ROUTING

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# THROUGHPUT

[[goal]]
figure = "spectrum_rate_ratio"
value = "bench_workload_cycles * bench_lanes / (256.0 * bench_workload_spectra)"
max = 1.0

# 16 lanes at 1.5 GHz: 24.0 Gpixel/s.
[[goal]]
figure = "pixel_rate_gpixel_s"
value = "256.0 * bench_workload_spectra / (bench_workload_cycles * period_ns)"
min = 24.0

# OUTLINE
# Fixed at RTL freeze: a die of 347.328 x 175.23 um, from 62% starting
# utilization at 2:1, with the width on the 1.728 um abutment grid.
[[goal]]
figure = "die_area_um2"
min = 60850
max = 60875
