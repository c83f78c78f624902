# BENCH SIMULATION
# The block's bench names no time scale, so the run gives it one.
# $(1): file list, $(2): bench top, $(3): seed, $(4): plusargs.
define simulate_bench
	$(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --timescale 1ns/1ps $(4)
endef
