source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]

# START SNAPSHOT
# Master, place, orientation and status of every cell, fill and taps too.
proc snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}
set start [snapshot]

# EDITS
# New nets, and pins moved from one net to another. A pin of fill, a tap or
# a physical-only cell is refused, as is any line that the script can't read.
proc refuse {message} {
    error "eco3: refused: $message"
}
set touched {}
set moves 0
set channel [open $::env(ECO3_EDITS)]
while {[gets $channel line] >= 0} {
    if {[regexp {^net (\S+)$} $line -> name]} {
        if {[$block findNet $name] ne "NULL"} { refuse "net $name exists" }
        odb::dbNet_create $block $name
        dict set touched $name 1
    } elseif {[regexp {^connect (\S+) (\S+) (\S+)$} $line -> inst_name pin net_name]} {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { refuse "no cell $inst_name" }
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isFiller] || [string match {*FILLER*} [$master getName]]
            || [string match {DECAP*} [$master getName]] || [string match {TAPCELL*} [$master getName]]} {
            refuse "$inst_name is a [$master getType] cell ([$master getName])"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { refuse "$inst_name has no pin $pin" }
        if {[$iterm getSigType] ni {SIGNAL}} { refuse "$inst_name/$pin is a [$iterm getSigType] pin" }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { refuse "no net $net_name" }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            if {[$old isSpecial]} { refuse "$inst_name/$pin is on the special net [$old getName]" }
            dict set touched [$old getName] 1
            $iterm disconnect
        }
        $iterm connect $net
        dict set touched $net_name 1
        incr moves
        puts "eco3: $inst_name/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to $net_name"
    } elseif {[string trim $line] ne ""} {
        refuse "unread line: $line"
    }
}
close $channel

# CELLS UNCHANGED
if {[snapshot] ne $start} {
    foreach {name value} [snapshot] {
        if {![dict exists $start $name] || [dict get $start $name] ne $value} { refuse "cell $name changed" }
    }
    refuse "a cell was removed"
}

# NETS TO ROUTE
# The touched nets must be the planned ones, each with one driver and a
# load. Their wires go, so that the router takes them whole.
set planned {}
set channel [open $::env(ECO3_NETS)]
while {[gets $channel name] >= 0} {
    if {$name ne ""} { dict set planned $name 1 }
}
close $channel
if {[lsort [dict keys $touched]] ne [lsort [dict keys $planned]]} {
    refuse "nets touched [lsort [dict keys $touched]], planned [lsort [dict keys $planned]]"
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    incr drivers [llength [lsearch -all -exact [lmap bterm [$net getBTerms] {$bterm getIoType}] INPUT]]
    if {$drivers != 1 || $loads == 0} { refuse "net $name has $drivers drivers and $loads loads" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts [format "eco3: %d pins moved, %d nets to route, no cell added, removed, moved or resized" \
    $moves [dict size $touched]]
save_stage placed
