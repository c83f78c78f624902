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
# The west and east port wires detour to buffers above and below the pin band,
# which placement estimates short. Setup is repaired again on the routes, with
# the slow corner alone loaded in this stage. The constraints are read again
# first, because the boundary clocks take their latency from the routed spine.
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
# The west and east ports are left as they are, because each port pin lies
# inside its block pin and the extractor stops on any wire there (ODB-0420).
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
save_stage route

# FILL
filler_placement $fill_cells
global_connect
check_placement
save_stage final
