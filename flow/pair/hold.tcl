source $::env(FLOW_DIR)/pair/setup.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
puts [format "hold: blocks' register arrival %.1f ps, boundary clocks from it" [lindex $register_arrival(core_clk) 0]]
foreach pin $own_clock_pins {
    puts [format "hold: %s clocked at %.1f ps" [get_full_name $pin] [get_property $pin arrival_min_rise]]
}
report_stage hold_before_repair

# HOLD REPAIR
# This stage holds the fast corner alone, so the clock arrivals and the
# boundary clocks' latency are the fast corner's own.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_stage hold

save_stage hold
