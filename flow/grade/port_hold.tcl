# HOLD ON THE PORT BRANCH
# Hold repair pads the shortest path into a register at its D pin. Where that
# path comes from an input port through a gate that also takes a late signal
# (the beat registers' enable, decoded from spec_valid and spec_first), the
# padding sits in series with the late signal's setup path. Each such chain
# of hold buffers is taken out and the same buffers are put on the port's own
# branch, in front of the gate's pin.
set block [ord::get_db_block]

proc hold_buffer {inst} {
    expr {$inst ne "NULL" && [string match hold* [$inst getName]]}
}
proc single_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] == 1 && ![llength [$net getBTerms]]} { return [lindex $loads 0] }
    return ""
}
proc driver_inst {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    return [$driver getInst]
}

# The branch of a gate input that only an input port feeds: the port's net,
# or the net behind the port's own input buffer.
proc port_branch {iterm} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} { return $net }
    set driver [driver_inst $net]
    if {$driver eq "NULL" || ![[$driver getMaster] isCore]} { return "" }
    if {![string match BUF* [[$driver getMaster] getName]] || [single_load $net] eq ""} { return "" }
    set input [[$driver findITerm A] getNet]
    foreach bterm [$input getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $net }
    }
    return ""
}

set moves {}
foreach inst [$block getInsts] {
    if {![hold_buffer $inst]} continue
    set load [single_load [[$inst getFirstOutput] getNet]]
    if {$load eq "" || [hold_buffer [$load getInst]]} continue

    # CHAIN
    # Walk back from the last buffer to the gate that feeds the first.
    set chain [list $inst]
    set first $inst
    while 1 {
        set input [[$first findITerm A] getNet]
        set previous [driver_inst $input]
        if {![hold_buffer $previous] || [single_load $input] eq ""} break
        set first $previous
        set chain [linsert $chain 0 $first]
    }
    set gate [driver_inst [[$first findITerm A] getNet]]
    if {$gate eq "NULL" || ![[$gate getMaster] isCore] || [single_load [[$first findITerm A] getNet]] eq ""} continue

    # PORT BRANCH
    set branches {}
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set branch [port_branch $iterm]
        if {$branch ne ""} { lappend branches $iterm }
    }
    set inputs [llength [lsearch -all -inline [lmap iterm [$gate getITerms] { $iterm isInputSignal }] 1]]
    if {[llength $branches] != 1 || $inputs < 2} continue
    lappend moves [list $chain [lindex $branches 0]]
}

set moved 0
set buffers 0
set pins {}
foreach move $moves {
    lassign $move chain pin
    set master [[[lindex $chain 0] getMaster] getName]
    set gate [[$pin getInst] getName]
    regsub -all {([][])} "$gate/[[$pin getMTerm] getName]" {\\\1} pin_name
    remove_buffers [lmap inst $chain { $inst getName }]
    lassign [[$pin getInst] getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    foreach inst $chain {
        insert_buffer -buffer_cell $master -load_pins [get_pins $pin_name] -location $location \
            -buffer_name port_hold_$buffers -net_name port_hold_net_$buffers
        incr buffers
    }
    lappend pins [list $pin_name $master $location]
    incr moved
}
puts "port_hold: $moved chains of $buffers hold buffers moved from D pins to input port branches"
estimate_parasitics -placement

# TOP-UP
# The later stages pad any end whose hold slack is under the flow's margin,
# and they do it at the D pin again. Each moved branch is therefore padded
# until its paths keep the margin and 5 ps more at the fast corner.
set hold_target [expr {$hold_margin + 5.0}]
set added 0
foreach entry $pins {
    lassign $entry pin_name master location
    for {set round 0} {$round < 3} {incr round} {
        set path [lindex [find_timing_paths -through [get_pins $pin_name] -path_delay min -scenes fast] 0]
        if {$path eq "" || [get_property $path slack] >= $hold_target} break
        insert_buffer -buffer_cell $master -load_pins [get_pins $pin_name] -location $location \
            -buffer_name port_hold_$buffers -net_name port_hold_net_$buffers
        incr buffers
        incr added
        estimate_parasitics -placement
    }
}
puts "port_hold: $added more buffers on the moved branches for $hold_target ps of hold"
detailed_placement
check_placement
estimate_parasitics -placement
