source $::env(FLOW_DIR)/pair/setup.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# HOLD REPAIR
# This stage holds the fast corner alone, on the extracted routes, so the
# clock arrivals and the boundary clocks' latency are the fast corner's own.
extract_routes $::env(FLOW_OUT)/hold_before.spef
foreach register [retiming_registers] {
    set pin [get_pins -of_objects [get_nets [[[$register findITerm CLK] getNet] getName]] -filter "direction == input"]
    puts [format "hold: %s clocked at %.1f ps" [$register getName] [get_property $pin arrival_min_rise]]
}
report_stage hold_before_repair
set snapshot [placement_snapshot]
repair_timing -hold -hold_margin $hold_margin
reroute_changed $snapshot $::env(FLOW_OUT)/hold_drc.rpt
extract_routes $::env(FLOW_OUT)/hold_after.spef
report_stage hold

# FILL
filler_placement $fill_cells
global_connect
check_placement
save_stage final
