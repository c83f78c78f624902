set block [ord::get_db_block]
set spare_flops_per_leaf 4

# CLOCK TRACE
proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}
proc is_clock_gate {inst} { string match ICG* [[$inst getMaster] getName] }
proc is_register {inst} {
    expr {[$inst findITerm CLK] ne "NULL" && ![is_clock_gate $inst] && ![[$inst getMaster] isBlock]}
}

# The clock port that a net traces back to through buffers and inverters,
# and through clock gates only when asked; else "gate", or "cell" for any
# other driver.
proc clock_source {net through_gates} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver [output_iterm $net]
        if {$driver eq "NULL"} { return undriven }
        set inst [$driver getInst]
        if {[is_clock_gate $inst]} {
            if {!$through_gates} { return gate }
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return cell
        }
        if {$net eq "NULL"} { return undriven }
    }
    return loop
}

# PORT REGISTERS
# Registers that a chain or timestamp input reaches, or that reach such an
# output, through up to 16 cells of logic.
proc port_registers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![regexp {^(chain_|ts_)} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set queue [list [list [$bterm getNet] 0]]
        set seen {}
        while {[llength $queue]} {
            set queue [lassign $queue entry]
            lassign $entry net depth
            if {[dict exists $seen $net] || $depth > 16} continue
            dict set seen $net 1
            if {$input} {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[is_register $inst]} {
                        if {[[$iterm getMTerm] getName] eq "D"} { dict set found [$inst getName] 1 }
                        continue
                    }
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend queue [list [$output getNet] [expr {$depth + 1}]]
                        }
                    }
                }
            } else {
                set driver [output_iterm $net]
                if {$driver eq "NULL"} continue
                set inst [$driver getInst]
                if {[is_register $inst]} {
                    dict set found [$inst getName] 1
                    continue
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend queue [list [$iterm getNet] [expr {$depth + 1}]]
                    }
                }
            }
        }
    }
    return $found
}
set port_register [port_registers]

# PERMITTED LEAVES
# A leaf is permitted when core_clk reaches it through buffers and
# inverters alone, every pin on it is a register clock, none of its
# registers is a port or fabric register, and it clocks at least one
# register that is not a spare.
proc leaf_refusal {net} {
    global port_register
    if {[clock_source $net 0] ne "core_clk"} { return "not an ungated core_clk net" }
    set released 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_register $inst] || [[$iterm getMTerm] getName] ne "CLK"} { return "drives [$inst getName]/[[$iterm getMTerm] getName]" }
        if {[dict exists $port_register [$inst getName]]} { return "clocks the port register [$inst getName]" }
        if {![string match spare_* [$inst getName]]} { incr released }
    }
    if {!$released} { return "clocks spare flops alone" }
    return ""
}
set leaf_sinks {}
set spare_count {}
set spare_flops {}
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    if {[string match spare_*_dff_* [$inst getName]]} {
        lappend spare_flops $inst
        if {$net ne "NULL"} { dict incr spare_count [$net getName] }
        continue
    }
    if {$net eq "NULL"} continue
    dict lappend leaf_sinks [$net getName] [$inst getLocation]
}
if {![llength $spare_flops]} { error "spare_clocks: no spare flop in the design" }
set permitted {}
set refused {}
dict for {name places} $leaf_sinks {
    set reason [leaf_refusal [$block findNet $name]]
    if {$reason eq ""} {
        dict set permitted $name $places
    } else {
        dict set refused $name $reason
    }
}
if {![dict size $permitted]} { error "spare_clocks: no permitted leaf net" }

# MOVES
# A flop on a refused net joins the permitted leaf with the nearest
# register, unless that leaf already holds four spare flops, because the
# extra load would then shift the clock of its own registers.
proc nearest_leaves {inst} {
    global permitted
    lassign [$inst getLocation] x y
    set distances {}
    dict for {name places} $permitted {
        set nearest ""
        foreach place $places {
            set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        lappend distances [list $name $nearest]
    }
    lsort -integer -index 1 $distances
}

# A tree buffer left with no load goes, and so does any buffer above it
# that is then left with none.
proc prune {net} {
    set removed 0
    while {$net ne "NULL" && ![llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
        set driver [output_iterm $net]
        if {$driver eq "NULL" || [llength [$net getBTerms]]} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
        set above [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $above
    }
    return $removed
}

set moved 0
set removed 0
set stranded {}
foreach inst $spare_flops {
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $permitted [$net getName]]} continue
    set chosen ""
    foreach candidate [nearest_leaves $inst] {
        lassign $candidate name distance
        if {![dict exists $spare_count $name] || [dict get $spare_count $name] < $spare_flops_per_leaf} {
            set chosen $name
            break
        }
    }
    if {$chosen eq ""} {
        lappend stranded [$inst getName]
        continue
    }
    set from none
    set reason "no clock net"
    if {$net ne "NULL"} {
        set from [$net getName]
        set reason "clocks no released register"
        if {[dict exists $refused $from]} { set reason [dict get $refused $from] }
    }
    $iterm disconnect
    $iterm connect [$block findNet $chosen]
    dict incr spare_count $chosen
    if {$net ne "NULL"} {
        dict incr spare_count [$net getName] -1
        incr removed [prune $net]
    }
    incr moved
    puts [format "spare_clocks: %s from %s (%s) to %s, %.1f um" [$inst getName] $from $reason $chosen \
        [ord::dbu_to_microns $distance]]
}
if {[llength $stranded]} { error "spare_clocks: no permitted leaf with room for [join $stranded {, }]" }

# CHECK
foreach inst $spare_flops {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [leaf_refusal $net] ne ""} {
        error "spare_clocks: [$inst getName] is not on a permitted leaf"
    }
}
if {$moved} { estimate_parasitics -placement }
puts [format "spare_clocks: %d of %d spare flops moved to permitted leaves, %d tree buffers left without load removed" \
    $moved [llength $spare_flops] $removed]
