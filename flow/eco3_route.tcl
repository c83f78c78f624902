source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]

# NETS TO ROUTE
set routed {}
set channel [open $::env(ECO3_NETS)]
while {[gets $channel name] >= 0} {
    if {$name eq ""} continue
    if {[$block findNet $name] eq "NULL"} { error "no net $name to route" }
    dict set routed $name 1
}
close $channel

# HELD WIRES
# Every other net becomes special, its wires special shapes that the router
# keeps clear of, because the router otherwise moves the wires of neighbours
# as it clears its own violations.
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco3_route: $held nets held with $shapes shapes, [dict size $routed] nets to route"

# ROUTE
# M2 and M3 only, below the clock trunks, so that the change takes no track
# from and couples into no released wire above.
set_routing_layers -signal M2-M3 -clock $clock_layers
global_route -congestion_report_file $::env(FLOW_OUT)/congestion.rpt
detailed_route -top_routing_layer M3 -output_drc $::env(FLOW_OUT)/eco3_drc.rpt
write_def $::env(FLOW_OUT)/routed.def
