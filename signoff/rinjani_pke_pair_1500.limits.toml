# Two instances of the 1.5 GHz grade abutted: the pair's limits with the core
# clock at 666.6 ps in the functional mode.
kind = "block"
kit = "asap7"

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
top_supply_layer = "M9"
