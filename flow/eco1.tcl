source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
source $::env(ECO_CHANGE)

# RELEASED TIMING
# The routed wires are extracted once and read for both corners, since the
# kit has one set of rules.
proc extracted_timing {name} {
    set spef $::env(FLOW_OUT)/$name.spef
    extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    report_stage $name
}
define_process_corner -ext_model_index 0 rc
extracted_timing eco1_before

# START SNAPSHOT
# Every start instance is fixed in place. Its master, place and status are
# kept to find what the stage changed and to restore the status at the end.
remove_fillers
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
    $inst setPlacementStatus FIRM
}
global_route
global_route -start_incremental

# NAMES
# The database keeps the brackets of instance names escaped, as the DEF
# writes them.
proc escaped {name} { string map {[ \\[ ] \\]} $name }
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [escaped $name]]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst $name] }
    if {$inst eq "NULL"} { error "no instance $name in the released block" }
    return $inst
}
proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "no cell $name" }
    return $master
}

# A net of the change list: a new net, or the one on a released pin or port.
proc change_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
            return $net
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { error "no port $name" }
            return [$bterm getNet]
        }
        pin {
            set iterm [[find_inst $name] findITerm $pin]
            if {$iterm eq "NULL"} { error "no pin $pin on $name" }
            if {[$iterm getNet] eq "NULL"} { error "pin $pin of $name has no net" }
            return [$iterm getNet]
        }
    }
    error "unknown net reference $reference"
}

# NEW LOGIC
set added {}
foreach entry $eco_cells {
    lassign $entry name master connections
    set inst [odb::dbInst_create $block [find_master $master] $name]
    foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [change_net $reference]
    }
    lappend added $inst
}

# NEW REGISTERS
# Each is the scan twin of the synthesized flop, clocked from the clock net
# of its released neighbour and stitched into the neighbour's chain just
# ahead of it.
foreach entry $eco_registers {
    lassign $entry name master neighbour_name connections
    set twin [scan_twin $master]
    if {$twin eq ""} { error "$master has no scan twin" }
    set inst [odb::dbInst_create $block [find_master $twin] [escaped $name]]
    foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [change_net $reference]
    }
    set neighbour [find_inst $neighbour_name]
    foreach pin {CLK SE} {
        [$inst findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
    }
    set scan_in [$neighbour findITerm SI]
    [$inst findITerm SI] connect [$scan_in getNet]
    $scan_in disconnect
    $scan_in connect [[$inst findITerm QN] getNet]
    lappend added $inst
    puts "eco1: [$inst getName] on [[[$inst findITerm CLK] getNet] getName] before [$neighbour getName]"
}

# CHANGED REGISTERS
# The data pin moves to its new cone. Released cells left with no load are
# removed, back from the old data net. Released nets that lost a pin are kept
# to be routed again.
proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || ![$iterm isOutputSignal]} { incr count }
    }
    return $count
}
set removed {}
set dead {}
foreach entry $eco_moves {
    lassign $entry name pin reference
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [change_net $reference]
    lappend dead [$old getName]
}
set lost $dead
while {[llength $dead]} {
    set net [$block findNet [lindex $dead 0]]
    set dead [lrange $dead 1 end]
    if {$net eq "NULL" || [load_count $net] > 0} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [dict exists $start [$driver getName]] == 0} continue
    if {[[$driver getMaster] isSequential] || [[$driver getMaster] getType] ne "CORE"} continue
    foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend dead [[$input getNet] getName]
            lappend lost [[$input getNet] getName]
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}
puts "eco1: [llength $removed] released cells left without load were removed: [lsort $removed]"

# PLACEMENT
# A new cell starts at the mean place of the released cells that it shares a
# signal net with, then new cells only are legalized into free sites. Clock,
# scan enable and reset nets reach across the block and are left out.
proc anchor_of {inst start} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]] > $::anchor_fanout} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {![dict exists $start [$peer getName]]} continue
            lassign [$peer getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return {} }
    list [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}] \
        [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
}
set anchor_fanout 24
set unanchored $added
for {set pass 0} {$pass < 8 && [llength $unanchored]} {incr pass} {
    set waiting {}
    foreach inst $unanchored {
        set place [anchor_of $inst $start]
        if {![llength $place]} {
            lappend waiting $inst
            continue
        }
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
        dict set start [$inst getName] [list [[$inst getMaster] getName] {*}$place PLACED]
    }
    set unanchored $waiting
}
if {[llength $unanchored]} { error "[llength $unanchored] new cells connect to nothing placed" }
foreach inst $added { dict unset start [$inst getName] }
detailed_placement
check_placement

# REPAIR
# Only new cells may change, and buffers go only on nets that the change
# touched. Every other released cell and net is left alone.
set touched_nets {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched_nets [$net getName] $net }
    }
}
foreach name $lost {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched_nets $name $net }
}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {![dict exists $touched_nets [$net getName]] || [$net getSigType] eq "CLOCK"} { $net setDoNotTouch 1 }
}
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

# CHANGES
# A cell is new if the start had no cell of its name, resized if its master
# changed and moved if its place changed. The wires of every net on a new or
# changed cell go, so that only those nets are routed again.
set counts [dict create added 0 resized 0 moved 0]
set rerouted {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {![dict exists $start $name]} {
        dict incr counts added
    } else {
        lassign [dict get $start $name] master x y status
        lassign [$inst getLocation] now_x now_y
        set changed 0
        if {$master ne [[$inst getMaster] getName]} { dict incr counts resized; set changed 1 }
        if {$x != $now_x || $y != $now_y} { dict incr counts moved; set changed 1 }
        if {!$changed} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set rerouted [$net getName] $net }
    }
}
dict for {name net} $touched_nets { dict set rerouted $name $net }
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts [format "eco1: cells added %d, resized %d, moved %d, removed %d; nets rerouted %d" \
    [dict get $counts added] [dict get $counts resized] [dict get $counts moved] [llength $removed] [dict size $rerouted]]
set channel [open $::env(FLOW_OUT)/eco1_nets.txt w]
puts $channel [join [lsort [dict keys $rerouted]] \n]
close $channel

# ROUTE
global_route -end_incremental -congestion_report_file $::env(FLOW_OUT)/congestion.rpt
detailed_route -output_drc $::env(FLOW_OUT)/eco1_drc.rpt

# FILL
filler_placement $fill_cells
dict for {name entry} $start {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus [lindex $entry 3] }
}
global_connect
check_placement
save_stage final

# TIMING AFTER THE ECO
extracted_timing eco1_after
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/eco1_after_electrical.rpt

# NEW AND CHANGED REGISTERS
set endpoints {}
foreach entry [concat $eco_registers $eco_moves] {
    set inst [find_inst [lindex $entry 0]]
    lappend endpoints [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && name == D"]
}
set count [llength $endpoints]
set file $::env(FLOW_OUT)/eco1_registers.rpt
report_checks -path_delay max -scenes slow -to $endpoints -group_path_count $count -format end > $file
report_checks -path_delay min -scenes fast -to $endpoints -group_path_count $count -format end >> $file
report_checks -path_delay max -scenes slow -to $endpoints >> $file
puts [format "eco1_registers: setup WNS %.1f ps, hold WNS %.1f ps at the %d new and changed registers" \
    [get_property [lindex [find_timing_paths -path_delay max -to $endpoints] 0] slack] \
    [get_property [lindex [find_timing_paths -path_delay min -to $endpoints] 0] slack] $count]
