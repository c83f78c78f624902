# The 1.5 GHz grade (release 1.4): the block's functional constraints with the
# core clock at 666.6 ps, 1/1.5 GHz rounded down so that the grade is timed
# at no less than 1.5 GHz. Budgets that are absolute stay as they were.

# CLOCKS
create_clock -name core_clk -period 666.6 [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: the scan muxes and the clock gates' test enables are held off.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their delays and checks carry 10%.
set srams [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams
set_timing_derate -late -cell_check 1.10 $srams

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 6 [get_ports -filter "direction == output" spec_*]
set_load 10 [get_ports -filter "direction == output" {ahb_* irq}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# CORE PORTS: CHAIN AND TIMESTAMP
# A neighbour's 260 ps input delay is our own output path, so outputs are held
# to 260 ps inside the block: 666.6 - 22 - 260 = 384.6 ps of delay outside it.
set chain_inputs [get_ports -filter "direction == input" {chain_* ts_*}]
set chain_outputs [get_ports -filter "direction == output" {chain_* ts_*}]
set_input_delay {*}$core -max 260 $chain_inputs
set_input_delay {*}$core -min 0 $chain_inputs
set_output_delay {*}$core -max 384.6 $chain_outputs
set_output_delay {*}$core -min 0 $chain_outputs

# CORE PORTS: SPECTRUM AND RESET
# The chip releases core_rst_n on a core edge, so it is timed like the spectrum bus.
set spectrum_inputs [get_ports -filter "direction == input" {spec_* core_rst_n}]
set spectrum_outputs [get_ports -filter "direction == output" spec_*]
set_input_delay {*}$core -max 330 $spectrum_inputs
set_input_delay {*}$core -min 0 $spectrum_inputs
set_output_delay {*}$core -max 330 $spectrum_outputs
set_output_delay {*}$core -min 0 $spectrum_outputs

# CORE PORTS: SCAN
# Chains 0 to 14 hold the core flops. Their ports sit beside the spectrum bus
# and get its budget.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_inputs [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set core_scan_outputs [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set_input_delay {*}$core -max 330 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 330 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# FABRIC PORTS: AHB AND INTERRUPT
set bus_inputs [get_ports -filter "direction == input" {ahb_* fabric_rst_n}]
set bus_outputs [get_ports -filter "direction == output" {ahb_* irq}]
set_input_delay {*}$fabric -max 1250 $bus_inputs
set_input_delay {*}$fabric -min 0 $bus_inputs
set_output_delay {*}$fabric -max 1250 $bus_outputs
set_output_delay {*}$fabric -min 0 $bus_outputs

# FABRIC PORTS: SCAN
# Chain 15 holds the fabric flops.
set fabric_scan_inputs [get_ports {scan_in[15]}]
set fabric_scan_outputs [get_ports {scan_out[15]}]
set_input_delay {*}$fabric -max 1250 $fabric_scan_inputs
set_input_delay {*}$fabric -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric -max 1250 $fabric_scan_outputs
set_output_delay {*}$fabric -min 0 $fabric_scan_outputs

# CROSSINGS
# The clocks are asynchronous. A crossing ends on a synchronizer's first stage
# or on a word that is held stable while a synchronized toggle announces it.
# Each is bounded to one core period without the clock trees, and has no hold
# check, because the receiving side never samples it in the cycle it changes.
set fabric_sources [get_cells {u_cdc.fabric_state* u_cdc.config_request* u_cdc.access_request* u_cdc.config_word*
    u_regs.access_write* u_regs.access_address* u_regs.access_target* u_regs.mem_data*}]
set core_receivers [get_cells {u_cdc.u_sync_fabric_state.stage[0]* u_cdc.u_sync_requests.stage[0]*
    u_cdc.cfg_start_threshold* u_cdc.cfg_floor* u_cdc.cfg_fraction* u_cdc.cfg_point_base*
    u_cdc.mem_write* u_cdc.mem_target* u_cdc.mem_address*}]
set core_sources [get_cells {u_cdc.core_state* u_cdc.cfg_ready* u_cdc.config_acknowledge* u_cdc.access_acknowledge*
    u_cdc.event_toggle* u_cdc.mem_write_data*}]
set fabric_receivers [get_cells {u_cdc.u_sync_core_state.stage[0]* u_cdc.u_sync_acknowledges.stage[0]* u_regs.mem_data*}]

# Fabric to core: reset state, request toggles, the configuration word and the staged command.
set_max_delay 666.6 -ignore_clock_latency -from $fabric_sources -to $core_receivers
set_false_path -hold -from $fabric_sources -to $core_receivers

# Core to fabric: reset state, acknowledge and event toggles, and the read word.
set_max_delay 666.6 -ignore_clock_latency -from $core_sources -to $fabric_receivers
set_false_path -hold -from $core_sources -to $fabric_receivers
