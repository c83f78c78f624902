source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# LAYERS
# Signals stay on M1 to M7. M8 and M9 belong to the chip's grid.
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
global_route -congestion_report_file $::env(FLOW_OUT)/congestion.rpt
estimate_parasitics -global_routing
report_stage global_route

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental

# PORT BUFFERS
# Repair at placement can leave a port on logic with no buffer between
# (spec_first, once the cut-spectrum fix gave it a gate of its own), so every
# signal port that meets anything but a buffer gets one beside its pin before
# the repair here, which must keep it.
# The centre of a port's pin, and the point half the reach inside the die
# from it, in dbu.
proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc inside_pin {bterm} {
    global pin_buffer_reach
    set die [[ord::get_db_block] getDieArea]
    lassign [pin_centre $bterm] x y
    set step [expr {[ord::microns_to_dbu $pin_buffer_reach] / 2}]
    set distances [list [expr {$x - [$die xMin]}] [expr {[$die xMax] - $x}] [expr {$y - [$die yMin]}] [expr {[$die yMax] - $y}]]
    switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
        0 { set x [expr {$x + $step}] }
        1 { set x [expr {$x - $step}] }
        2 { set y [expr {$y + $step}] }
        3 { set y [expr {$y - $step}] }
    }
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

set inserted 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || [$net getSigType] eq "CLOCK" || [$bterm getName] in {core_clk fabric_clk}} continue
    set buffered 1
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered 0 }
    }
    if {$buffered} continue
    insert_buffer -buffer_cell $pin_buffer -net [get_nets [$net getName]] -location [inside_pin $bterm] \
        -buffer_name port_buffer_$inserted -net_name port_net_$inserted
    set_dont_touch [get_cells port_buffer_$inserted]
    incr inserted
}
puts "route: $inserted ports buffered at their pins"

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# CROSSING INPUT BUFFERS
# Each input from a neighbour instance gets a buffer within reach of its pin,
# so that the Liberty view's lumped pin capacitance is what the neighbour
# drives. Repair leaves the first cell up to 110 um inside, and a top timed
# with the views then read the crossing up to 10 ps off.
set crossing_inputs [concat [get_ports -filter "direction == input" {chain_in_* ts_in*}] [get_ports chain_out_credit]]
set inserted 0
foreach port $crossing_inputs {
    set name [get_full_name $port]
    set bterm [[ord::get_db_block] findBTerm $name]
    lassign [pin_centre $bterm] pin_x pin_y
    set reach [ord::microns_to_dbu $pin_buffer_reach]
    set near 0
    foreach iterm [[$bterm getNet] getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} { set near 1 }
    }
    if {$near} continue
    insert_buffer -buffer_cell $pin_buffer -net [get_nets $name] -location [inside_pin $bterm] \
        -buffer_name crossing_buffer_$inserted -net_name crossing_net_$inserted
    incr inserted
}
puts "route: $inserted crossing inputs buffered at their pins"

detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_OUT)/congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage global_route_repaired

# DETAILED ROUTE
detailed_route -output_drc $::env(FLOW_OUT)/route_drc.rpt
save_stage route

# FILL
# Every row is filled, as the kit's rules ask. The fillers carry only rails.
filler_placement $fill_cells
global_connect
check_placement
save_stage final
