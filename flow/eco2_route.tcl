source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]

# NETS TO ROUTE
proc read_nets {path} {
    set nets {}
    set channel [open $path]
    while {[gets $channel name] >= 0} {
        if {$name eq ""} continue
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} { error "no net $name to route" }
        dict set nets $name $net
    }
    close $channel
    return $nets
}
set ties [read_nets $::env(ECO2_TIES)]
set leaves [read_nets $::env(ECO2_LEAVES)]

# HELD WIRES
# The router moves the wires of neighbours as it clears its own violations.
# Every net that is not routed here therefore becomes special, its wires
# special shapes that the router must keep clear of. The routes made here
# are spliced into the placed DEF afterwards.
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
proc hold {net} {
    global shape walker
    set wire [$net getWire]
    set count 0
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
            incr count
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    return $count
}
set held 0
set shapes 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $ties $name]} continue
    if {[dict exists $leaves $name]} {
        $net setSpecial
        continue
    }
    incr shapes [hold $net]
    incr held
}
puts "eco2_route: $held nets held with $shapes shapes, [dict size $ties] tie nets and [dict size $leaves] leaf nets to route"

# TIE NETS
# They stay on M2 and M3, so that they neither take tracks from nor couple
# into the released wires above.
set_routing_layers -signal M2-M3 -clock $clock_layers
global_route -congestion_report_file $::env(FLOW_OUT)/congestion_ties.rpt
detailed_route -top_routing_layer M3 -output_drc $::env(FLOW_OUT)/eco2_drc_ties.rpt
write_def $::env(FLOW_OUT)/routed_ties.def

# LEAF NETS
# Routed on M2 and M3 as well, with the tie nets held, which keeps their new
# wires below the clock trunks on M4 and above and adds no coupling to the
# trunks that clock the rest of the block. Leaves reach register clock pins,
# so the signal range, not the clock range, applies to them. The layers are
# set again before this second global route, which routes the leaves
# differently without it.
dict for {name net} $ties { hold $net }
dict for {name net} $leaves { $net clearSpecial }
set_routing_layers -signal M2-M3 -clock $clock_layers
global_route -congestion_report_file $::env(FLOW_OUT)/congestion_leaves.rpt
detailed_route -top_routing_layer M3 -output_drc $::env(FLOW_OUT)/eco2_drc_leaves.rpt
write_def $::env(FLOW_OUT)/routed_leaves.def
