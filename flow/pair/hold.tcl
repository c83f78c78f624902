source $::env(FLOW_DIR)/pair/setup.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# HOLD REPAIR
# This stage holds the fast corner alone, on the extracted routes, so the
# clock arrivals and the boundary clocks' latency are the fast corner's own.
# Setup at SS can't be seen here, so only the endpoints that miss hold get a
# buffer, one a round, right in front of the endpoint. The repair command
# buffered some hundred paths with slack to spare, the spectrum inputs among
# them, which then missed setup at SS by up to 26 ps.
extract_routes $::env(FLOW_OUT)/hold_0.spef
foreach register [retiming_registers] {
    set pin [get_pins -of_objects [get_nets [[[$register findITerm CLK] getNet] getName]] -filter "direction == input"]
    puts [format "hold: %s clocked at %.1f ps" [$register getName] [get_property $pin arrival_min_rise]]
}
report_stage hold_before_repair
set buffer_master [[ord::get_db] findMaster $hold_buffer]
for {set round 1} {$round <= $hold_rounds} {incr round} {
    set snapshot [placement_snapshot]
    set added 0
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
        set endpoint [get_property $path endpoint]
        set name [get_full_name $endpoint]
        set iterm [[ord::get_db_block] findITerm $name]
        if {$iterm eq "NULL"} { error "hold miss at $name, which is no cell pin" }
        lassign [$iterm getAvgXY] found x y
        set y [expr {$y < [dbu $spine_height] ? $y - 2 * [$buffer_master getHeight] : $y + [$buffer_master getHeight]}]
        puts [format "hold %d: %s at %.1f ps" $round $name [get_property $path slack]]
        set label hold_[regsub -all {[^A-Za-z0-9]} $name _]_$round
        insert_buffer -buffer_cell $hold_buffer -net [get_nets -of_objects $endpoint] -load_pins [list $endpoint] \
            -location [list [um $x] [um $y]] -buffer_name ${label}_buffer -net_name $label
        incr added
    }
    puts "hold $round: $added buffers added"
    if {!$added} break
    reroute_changed $snapshot $::env(FLOW_OUT)/hold_${round}_drc.rpt
    extract_routes $::env(FLOW_OUT)/hold_$round.spef
}
report_stage hold

# FILL
filler_placement $fill_cells
global_connect
check_placement
save_stage final
