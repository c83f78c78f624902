source $::env(FLOW_DIR)/pair/setup.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]

# LAYERS
# Signals stay on M1 to M7, under the chip's grid on M8 and M9.
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# Setup is repaired again on the routes, with the slow corner alone loaded in
# this stage. The constraints are read again first, because the boundary
# clocks take their latency from the routed tree.
global_route -congestion_report_file $::env(FLOW_OUT)/congestion.rpt
estimate_parasitics -global_routing
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
report_stage global_route
repair_timing -setup
estimate_parasitics -global_routing
report_stage global_route_repaired

# DETAILED ROUTE
detailed_route -output_drc $::env(FLOW_OUT)/route_drc.rpt

# ABUTTED NETS
# Instance 0's east pins touch instance 1's west pins, so the router leaves
# those nets without a wire and extraction leaves them without parasitics.
# Each gets one wire on the pins' layer that covers exactly the two pin shapes.
set block [ord::get_db_block]
set abutted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || [llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 2} continue
    if {[lsearch -exact [lmap iterm $iterms { [[$iterm getInst] getMaster] isBlock }] 0] >= 0} continue

    set boxes [lmap iterm $iterms { $iterm getBBox }]
    set layers [lsort -unique [lmap iterm $iterms {
        [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName
    }]]
    if {[llength $layers] != 1} { error "[$net getName] joins block pins on [join $layers { and }]" }
    set layer [[ord::get_db_tech] findLayer [lindex $layers 0]]
    set width [$layer getWidth]
    set x1 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set y1 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set x2 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set y2 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        if {$y2 - $y1 != $width} { error "[$net getName] has pins [expr {$y2 - $y1}] high on [$layer getName]" }
        set ends [list [expr {$x1 + $width / 2}] [expr {($y1 + $y2) / 2}] [expr {$x2 - $width / 2}] [expr {($y1 + $y2) / 2}]]
    } else {
        if {$x2 - $x1 != $width} { error "[$net getName] has pins [expr {$x2 - $x1}] wide on [$layer getName]" }
        set ends [list [expr {($x1 + $x2) / 2}] [expr {$y1 + $width / 2}] [expr {($x1 + $x2) / 2}] [expr {$y2 - $width / 2}]]
    }

    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint {*}[lrange $ends 0 1]
    $encoder addPoint {*}[lrange $ends 2 3]
    $encoder end
    incr abutted
}
puts "ROUTE: $abutted abutted nets drawn over their pins"

# TAP BALANCE
# The retiming taps were aimed with placement estimates, which run long on the
# spine, so the routed taps clock their registers early. With the routes
# extracted, each tap that falls short of the blocks' mean register arrival
# gains buffers in front of its register, sized from the delay of its own last
# buffer, and the touched nets are routed again.
for {set round 1} {$round <= $tap_rounds} {incr round} {
    extract_routes $::env(FLOW_OUT)/balance_$round.spef
    set target [blocks_register_arrival]
    set snapshot [placement_snapshot]
    set added 0
    foreach register [retiming_registers] {
        set clock_net [[$register findITerm CLK] getNet]
        set pin [get_pins -of_objects [get_nets [$clock_net getName]] -filter "direction == input"]
        set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
        set driver [[lindex [lmap iterm [$clock_net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst]
        set input [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == input"]
        set output [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == output"]
        set step [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
        set missing [expr {$target - $tap_tolerance / 2.0 - $arrival}]
        puts [format "balance %d: %s clocked at %.1f ps against %.1f ps" $round [$register getName] $arrival $target]
        if {$missing <= $tap_tolerance / 2.0} continue
        set count [expr {max(1, int(round($missing / $step)))}]
        lassign [$register getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            set name core_clk_tap_[regsub -all {[^A-Za-z0-9]} [$register getName] _]_${round}_$index
            insert_buffer -buffer_cell $tap_buffer -net [get_nets [[[$register findITerm CLK] getNet] getName]] \
                -load_pins [list $pin] -location [list [um $x] [um [expr {$y - 2 * [[$driver getMaster] getHeight]}]]] \
                -buffer_name ${name}_buffer -net_name $name
            incr added
        }
    }
    puts "balance $round: $added tap buffers added"
    if {!$added} break
    reroute_changed $snapshot $::env(FLOW_OUT)/balance_${round}_drc.rpt
}

# SETUP REPAIR ON THE ROUTES
# The balanced taps move the boundary clocks later, so the input ports lose
# what the taps gained, and setup is repaired once more on the extracted
# routes.
extract_routes $::env(FLOW_OUT)/setup_before.spef
report_stage setup_before_repair
set snapshot [placement_snapshot]
repair_timing -setup -setup_margin $setup_margin
reroute_changed $snapshot $::env(FLOW_OUT)/setup_drc.rpt
extract_routes $::env(FLOW_OUT)/setup_after.spef
report_stage setup
save_stage route
