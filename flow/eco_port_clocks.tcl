source flow/eco.tcl

# LONE PORT REGISTERS
# The clock tree stage balances the port registers' drivers on placement
# estimates. A port register that hangs alone on a leaf of the core tree is
# balanced on that leaf's estimate, and on the grade one such register
# (ts_west_strobe) came 17.6 ps after the port registers' mean once routed,
# which took the spread of the west and east port registers to 21.7 ps. Each
# port register that stands alone on its driver and more than 6 ps off the
# routed mean moves to the ungated core leaf within 25 um whose sinks'
# routed arrival is nearest that mean, and the two nets are routed again.
# Only a register that already hangs on an ungated core leaf moves, so that
# no register leaves its clock gate.
set port_clocks {}
foreach port [get_ports -filter "direction == input" {chain_* ts_*}] {
    foreach pin [get_fanout -from $port -endpoints_only] {
        foreach clock [get_pins -of_objects [$pin instance] -filter "is_register_clock == 1"] {
            dict set port_clocks [get_full_name $clock] 1
        }
    }
}
foreach port [get_ports -filter "direction == output" {chain_* ts_*}] {
    foreach pin [get_fanin -to $port -startpoints_only] {
        if {[get_property $pin is_register_clock]} { dict set port_clocks [get_full_name $pin] 1 }
    }
}

proc arrival {name} {
    get_property [get_pins $name] arrival_max_rise
}

set total 0.0
foreach name [dict keys $port_clocks] { set total [expr {$total + [arrival $name]}] }
set port_mean [expr {$total / [dict size $port_clocks]}]

# Ungated core leaves, with the mean routed arrival of their register sinks.
# A leaf that clocks a spare flop is left out, since a spare flop must not
# share its leaf with a port register.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_*_core_clk [$inst getName]]} continue
    set net [[$inst getFirstOutput] getNet]
    set spare 0
    set sinks [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match spare_* [[$iterm getInst] getName]]} { set spare 1 }
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {![get_property [get_pins $name] is_register_clock]} continue
        set name
    }]
    if {$spare || ![llength $sinks]} continue
    set total 0.0
    foreach name $sinks { set total [expr {$total + [arrival $name]}] }
    lappend leaves [list $inst $net [expr {$total / [llength $sinks]}]]
}

global_route -start_incremental
set reach [ord::microns_to_dbu 25.0]
set touched {}
set retapped 0
dict for {name -} $port_clocks {
    set iterm [$block findITerm $name]
    set net [$iterm getNet]
    set driver [[$net getFirstOutput] getInst]
    set shared 0
    foreach other [$net getITerms] {
        set other_name "[[$other getInst] getName]/[[$other getMTerm] getName]"
        if {$other_name ne $name && [dict exists $port_clocks $other_name]} { set shared 1 }
    }
    set own [arrival $name]
    if {$shared || abs($own - $port_mean) <= 6.0} continue
    if {![string match clkbuf_leaf_*_core_clk [$driver getName]]} {
        puts [format "eco_port_clocks: %s stays on %s, %.1f ps against the mean %.1f ps, not an ungated core leaf" \
            $name [$driver getName] $own $port_mean]
        continue
    }

    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf leaf_inst leaf_net leaf_mean
        if {$leaf_net eq $net} continue
        lassign [$leaf_inst getLocation] leaf_x leaf_y
        if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} continue
        if {$best eq "" || abs($leaf_mean - $port_mean) < abs([lindex $best 2] - $port_mean)} { set best $leaf }
    }
    if {$best eq ""} {
        puts [format "eco_port_clocks: %s stays on %s, %.1f ps against the mean %.1f ps, no leaf within reach" \
            $name [$driver getName] $own $port_mean]
        continue
    }
    lassign $best leaf_inst leaf_net leaf_mean
    $iterm disconnect
    $iterm connect $leaf_net
    dict set touched [$net getName] $net
    dict set touched [$leaf_net getName] $leaf_net
    incr retapped
    puts [format "eco_port_clocks: %s from %s (%.1f ps) to %s (sinks at %.1f ps), the mean %.1f ps" \
        $name [$driver getName] $own [$leaf_inst getName] $leaf_mean $port_mean]
}

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
if {[dict size $touched]} {
    detailed_route -output_drc $::env(FLOW_OUT)/eco_port_clocks_drc.rpt
    global_connect
    save_stage final

    set spef $::env(FLOW_OUT)/eco_after.spef
    extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    report_stage eco_after
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/eco_after_electrical.rpt
}
puts "eco_port_clocks: $retapped port registers moved to another leaf"
