# CLOCKS
# The grade's 1.5 GHz, written 666.6 ps and rounded down so that the pair is
# timed at no less than 1.5 GHz.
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
# Functional mode: both blocks' scan muxes and clock gates' test enables are held off.
set_case_analysis 0 [get_ports scan_en]

# DERATES
# The blocks' Liberty views carry their delay arcs without derates, so these
# apply to them as to any cell. Their setup and hold checks were written from
# the derated block and already hold its clock and data derates, so no
# cell_check derate is set.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 6 [get_ports -filter "direction == output" spec_*]
set_load 10 [get_ports -filter "direction == output" {ahb_* irq}]

# BOUNDARY CLOCKS
# A port budget counted from the clock at the port would leave out the blocks'
# insertion delay, which their Liberty views carry in every arc. Each domain
# gets a virtual clock instead, whose source latency is the clock's mean
# arrival at the registers. For core_clk these are the pair's own reset
# retiming registers once the tree is built, whose taps are aimed at the
# blocks' mean register arrival, because the sign-off command counts the
# budgets from them. Otherwise it is the arrival at the blocks' clock pins plus
# the blocks' own insertion, taken midway between the least and the greatest
# sum in this session, and before the tree the blocks' insertion alone. Where
# a session holds two corners, setup takes the later corner's arrival and hold
# the earlier one's. Synthesis has no latency report and times the ports from
# the clock edge.
set scenes {}
foreach scene [expr {[info commands sta::scenes] ne "" ? [sta::scenes] : {}}] {
    lappend scenes [expr {[info commands $scene] ne "" ? [$scene name] : $scene}]
}
set own_clock_pins {}
if {[info commands with_output_to_variable] ne ""} {
    foreach pin [all_registers -clock_pins] {
        if {[string match u_pke* [get_full_name $pin]]} continue
        if {[catch { expr {abs([get_property $pin arrival_max_rise]) < 1e6} } reached] || !$reached} continue
        lappend own_clock_pins $pin
    }
}
foreach clock {core_clk fabric_clk} {
    set register_arrival($clock) {0 0}
    if {[info commands with_output_to_variable] eq ""} continue
    if {$clock eq "core_clk" && [llength $own_clock_pins] && [info exists ::clock_tree_built] && $::clock_tree_built} {
        set sum 0.0
        foreach pin $own_clock_pins {
            set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
        }
        set mean [expr {$sum / [llength $own_clock_pins]}]
        set register_arrival($clock) [list $mean $mean]
        continue
    }
    set arrivals {}
    foreach scene [expr {[llength $scenes] ? $scenes : {{}}}] {
        set command [list report_clock_latency -include_internal_latency -clocks $clock]
        if {$scene ne ""} { lappend command -scenes $scene }
        with_output_to_variable report $command
        if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $report -> early late]} {
            error "no clock latency through the blocks for $clock"
        }
        lappend arrivals [expr {($early + $late) / 2}]
    }
    set register_arrival($clock) [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

create_clock -name core_boundary -period 666.6
set_clock_uncertainty -setup 22 [get_clocks core_boundary]
set_clock_uncertainty -hold 8 [get_clocks core_boundary]
set_clock_latency -source -min [lindex $register_arrival(core_clk) 0] [get_clocks core_boundary]
set_clock_latency -source -max [lindex $register_arrival(core_clk) 1] [get_clocks core_boundary]
set core [list -clock core_boundary]

create_clock -name fabric_boundary -period 2500
set_clock_uncertainty -setup 75 [get_clocks fabric_boundary]
set_clock_uncertainty -hold 8 [get_clocks fabric_boundary]
set_clock_latency -source -min [lindex $register_arrival(fabric_clk) 0] [get_clocks fabric_boundary]
set_clock_latency -source -max [lindex $register_arrival(fabric_clk) 1] [get_clocks fabric_boundary]
set fabric [list -clock fabric_boundary]

# CORE PORTS: CHAIN AND TIMESTAMP
# Only instance 0's west edge and instance 1's east edge are ports. Outputs
# leave the neighbour its 260 ps, as in the grade's block: 666.6 - 22 - 260 =
# 384.6 ps of delay outside.
set chain_inputs [get_ports -filter "direction == input" {chain_* ts_*}]
set chain_outputs [get_ports -filter "direction == output" {chain_* ts_*}]
set_input_delay {*}$core -max 260 $chain_inputs
set_input_delay {*}$core -min 0 $chain_inputs
set_output_delay {*}$core -max 384.6 $chain_outputs
set_output_delay {*}$core -min 0 $chain_outputs

# CORE PORTS: SPECTRUM AND RESET
set spectrum_inputs [get_ports -filter "direction == input" {spec_* core_rst_n}]
set spectrum_outputs [get_ports -filter "direction == output" spec_*]
set_input_delay {*}$core -max 330 $spectrum_inputs
set_input_delay {*}$core -min 0 $spectrum_inputs
set_output_delay {*}$core -max 330 $spectrum_outputs
set_output_delay {*}$core -min 0 $spectrum_outputs

# CORE PORTS: SCAN
# Chains 0 to 14 of instance 0 and 16 to 30 of instance 1 hold core flops.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30}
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
# Chain 15 of each instance holds its fabric flops.
set fabric_scan_inputs [get_ports {scan_in[15] scan_in[31]}]
set fabric_scan_outputs [get_ports {scan_out[15] scan_out[31]}]
set_input_delay {*}$fabric -max 1250 $fabric_scan_inputs
set_input_delay {*}$fabric -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric -max 1250 $fabric_scan_outputs
set_output_delay {*}$fabric -min 0 $fabric_scan_outputs
