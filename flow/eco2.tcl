source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PLAN
# Module centres, the places of their flops, the zones to keep clear and
# the leaf nets that a spare flop may join.
set modules {}
set flop_places {}
set zones {}
set leaves {}
set plan [open $::env(ECO2_PLAN)]
while {[gets $plan line] >= 0} {
    if {[regexp {^module (\d+) (\S+) (\S+)$} $line -> number x y]} {
        lappend modules [list $number $x $y]
    } elseif {[regexp {^flop (\d+) (\S+) (\S+) (\S+)$} $line -> number kind x y]} {
        dict set flop_places spare_${number}_$kind [list $x $y]
    } elseif {[regexp {^zone \w+ (\S+) (\S+) (\S+) (\S+)$} $line -> x1 y1 x2 y2]} {
        lappend zones [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    } elseif {[regexp {^leaf (\S+)$} $line -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "no leaf net $name in the released block" }
        lappend leaves $net
    } elseif {[string trim $line] ne ""} {
        error "unread plan line: $line"
    }
}
close $plan
if {[llength $modules] != $::env(ECO2_MODULES)} { error "[llength $modules] modules planned, not $::env(ECO2_MODULES)" }
if {![llength $leaves]} { error "the plan names no leaf net" }
set spare_flops_per_leaf 4

# SITES TO AVOID
# The plan's zones, and boxes where an earlier round left a spare pin that
# the router could not reach under the released wires. Their fill stays, so
# no spare lands there.
set avoid $zones
set channel [open $::env(ECO2_AVOID)]
while {[gets $channel line] >= 0} {
    if {[regexp {^(\d+) (\d+) (\d+) (\d+)$} $line -> x1 y1 x2 y2]} {
        lappend avoid [list $x1 $y1 $x2 $y2]
    } elseif {[string trim $line] ne ""} {
        error "unread line in $::env(ECO2_AVOID): $line"
    }
}
close $channel
proc avoided {box avoid} {
    foreach area $avoid {
        lassign $area x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} { return 1 }
    }
    return 0
}

# FILL UNDER RELEASED WIRES
# Fill under released M1 and V1 shapes stays while the spares are placed,
# and fill under released M2 stays while the flops are, because a spare there
# would short or crowd a wire that only the router could move.
set kept {}
set channel [open $::env(ECO2_SITES)]
while {[gets $channel line] >= 0} {
    if {[regexp {^(gates|flops) (\S+)$} $line -> kind name]} {
        dict set kept $name $kind
    } elseif {[string trim $line] ne ""} {
        error "unread line in $::env(ECO2_SITES): $line"
    }
}
close $channel

# START SNAPSHOT
# Every start cell is fixed. Fill is taken out and kept, so that it can go
# back wherever no spare lands.
set start {}
set fill {}
proc remove_fill {inst} {
    global fill
    lassign [$inst getLocation] x y
    lappend fill [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $master] && ![dict exists $kept [$inst getName]] && ![avoided [$inst getBBox] $avoid]} {
        remove_fill $inst
        continue
    }
    dict set start [$inst getName] [list $master {*}[$inst getLocation] [$inst getPlacementStatus]]
    $inst setPlacementStatus FIRM
}

# SPARE MODULES
# The flops are placed first, at the places clear of released M2 that the
# plan gives them, then the gates in four rows around each module's centre.
# Only spares are legalized into the free sites.
set module_cells {
    dff_0 SDFHx1 dff_1 SDFHx1
    nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 inv_0 INVx1 inv_1 INVx1
    aoi21 AOI21x1 oai21 OAI21x1 aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x2 xnor2 XNOR2x2
    buf BUFx2 tie TIELOx1
}
proc add_spares {kinds} {
    global modules module_cells flop_places block dbu spares flops tie_nets
    foreach module $modules {
        lassign $module number x y
        set tie_net [$block findNet spare_${number}_tie_lo]
        if {$tie_net eq "NULL"} {
            set tie_net [odb::dbNet_create $block spare_${number}_tie_lo]
            lappend tie_nets $tie_net
        }
        set offsets {0 0 0 0}
        set index 0
        foreach {kind cell} $module_cells {
            if {[lsearch -exact $kinds $kind] < 0} continue
            set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
            if {$master eq "NULL"} { error "no cell ${cell}_ASAP7_75t_L" }
            set inst [odb::dbInst_create $block $master spare_${number}_$kind]
            if {[dict exists $flop_places [$inst getName]]} {
                lassign [dict get $flop_places [$inst getName]] left bottom
                $inst setLocation [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}]
            } else {
                set row [expr {$index % 4}]
                set left [expr {round(($x - 1.5) * $dbu) + [lindex $offsets $row]}]
                lset offsets $row [expr {[lindex $offsets $row] + [$master getWidth]}]
                $inst setLocation $left [expr {round(($y + 0.27 * ($row - 2)) * $dbu)}]
                incr index
            }
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} { $iterm connect $tie_net }
            }
            if {$kind eq "tie"} { [$inst findITerm L] connect $tie_net }
            if {[string match dff_* $kind]} { lappend flops $inst }
            lappend spares $inst
        }
    }
}
set spares {}
set flops {}
set tie_nets {}
add_spares {dff_0 dff_1}
detailed_placement
foreach inst $flops { $inst setPlacementStatus FIRM }
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $kept $name] && [dict get $kept $name] eq "flops" && ![avoided [$inst getBBox] $avoid]} {
        dict unset start $name
        remove_fill $inst
    }
}
add_spares [lmap {kind cell} $module_cells {expr {[string match dff_* $kind] ? [continue] : $kind}}]
detailed_placement
foreach inst $spares { $inst setPlacementStatus PLACED }
check_placement

# SPARE CLOCKS
# Each flop joins the nearest permitted leaf that has room, the flops
# farthest from any leaf first. A leaf takes at most four spare flops,
# because where the permitted leaves are sparse the nearest one would
# otherwise gather a dozen flops and their wires, and its registers would
# see the load.
proc pin_places {net} {
    set places {}
    foreach iterm [$net getITerms] {
        lappend places [[$iterm getInst] getLocation]
    }
    return $places
}
proc leaf_distances {inst leaf_places} {
    lassign [$inst getLocation] x y
    set distances {}
    dict for {name places} $leaf_places {
        set nearest ""
        foreach place $places {
            set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        lappend distances [list $name $nearest]
    }
    lsort -integer -index 1 $distances
}
set leaf_places {}
foreach net $leaves { dict set leaf_places [$net getName] [pin_places $net] }
set choices {}
foreach inst $flops { lappend choices [list $inst [leaf_distances $inst $leaf_places]] }
set choices [lsort -decreasing -command {apply {{a b} {
    expr {[lindex $a 1 0 1] - [lindex $b 1 0 1]}
}}} $choices]
set clocked {}
foreach choice $choices {
    lassign $choice inst distances
    foreach candidate $distances {
        lassign $candidate name distance
        if {![dict exists $clocked $name] || [dict get $clocked $name] < $spare_flops_per_leaf} break
    }
    [$inst findITerm CLK] connect [$block findNet $name]
    dict incr clocked $name
    puts [format "eco2: %s on %s, %.1f um, nearest leaf %.1f um" [$inst getName] $name \
        [expr {double($distance) / $dbu}] [expr {double([lindex $distances 0 1]) / $dbu}]]
}

# NETS TO ROUTE
# Only the tie nets and the leaves that gained a flop are routed, in a
# session of their own. The leaves lose their wires here, so that their new
# pins are routed with them.
dict for {name value} $clocked {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set channel [open $::env(FLOW_OUT)/eco2_leaves.txt w]
puts $channel [join [lsort [dict keys $clocked]] \n]
close $channel
set channel [open $::env(FLOW_OUT)/eco2_ties.txt w]
puts $channel [join [lsort [lmap net $tie_nets {$net getName}]] \n]
close $channel
puts [format "eco2: spares added %d in %d modules, leaf nets to route %d, tie nets %d" \
    [llength $spares] [llength $modules] [dict size $clocked] [llength $tie_nets]]

# FILL
# Released fill goes back where no spare took its sites, and the gaps that
# the spares left are filled anew.
set boxes {}
foreach inst $spares {
    set box [$inst getBBox]
    dict lappend boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped 0
foreach entry $fill {
    lassign $entry name master_name x y orient status
    set master [[ord::get_db] findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set covered 0
    if {[dict exists $boxes $y]} {
        foreach span [dict get $boxes $y] {
            if {$x < [lindex $span 1] && $right > [lindex $span 0]} { set covered 1 }
        }
    }
    if {$covered} {
        incr dropped
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
}
filler_placement -prefix ECO2_FILLER_ $fill_cells
set added_fill [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ECO2_FILLER_*]]
puts "eco2: fill cells put back $restored, removed under spares $dropped, added in the gaps $added_fill"
dict for {name entry} $start {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus [lindex $entry 3] }
}
global_connect
check_placement
save_stage placed

# CHANGES
set counts [dict create moved 0 resized 0 missing 0]
dict for {name entry} $start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { dict incr counts missing; continue }
    lassign $entry master x y
    if {$master ne [[$inst getMaster] getName]} { dict incr counts resized }
    lassign [$inst getLocation] now_x now_y
    if {$x != $now_x || $y != $now_y} { dict incr counts moved }
}
puts [format "eco2: start cells moved %d, resized %d, missing %d" \
    [dict get $counts moved] [dict get $counts resized] [dict get $counts missing]]
