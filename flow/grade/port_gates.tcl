# PORT REGISTER CLOCK DRIVERS
# The tree builder balances a clock gate as a single sink, and it hung the
# gate of the 32 ts_west registers on a leaf, so those registers came 20 ps
# after the other west and east port registers. Each driver of port
# registers whose registers stand more than 5 ps off the mean of the others
# takes its clock from the tree net that brings them nearest that mean.
set block [ord::get_db_block]
set port_clocks {}
foreach port [get_ports -filter "direction == input" {chain_* ts_*}] {
    foreach pin [get_fanout -from $port -endpoints_only] {
        foreach clock [get_pins -of_objects [$pin instance] -filter "is_register_clock == 1"] {
            dict set port_clocks [get_full_name $clock] $clock
        }
    }
}
foreach port [get_ports -filter "direction == output" {chain_* ts_*}] {
    foreach pin [get_fanin -to $port -startpoints_only] {
        if {[get_property $pin is_register_clock]} { dict set port_clocks [get_full_name $pin] $pin }
    }
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
    expr {$total / [llength $pins]}
}

# DRIVERS
set drivers {}
dict for {name pin} $port_clocks {
    set driver [[[$block findITerm $name] getNet] getFirstOutput]
    dict lappend drivers [[$driver getInst] getName] $name
}

set moved 0
dict for {name own_names} $drivers {
    set own_pins {}
    set other_pins {}
    dict for {pin_name pin} $port_clocks {
        if {$pin_name in $own_names} { lappend own_pins $pin } else { lappend other_pins $pin }
    }
    set others_mean [mean_arrival $other_pins]
    set own [mean_arrival $own_pins]
    if {abs($own - $others_mean) <= 5.0} continue
    set inst [$block findInst $name]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    set output [$inst getFirstOutput]
    set tap [$input getNet]
    choose_tap $input $output [$block findNet core_clk] [expr {$others_mean - ($own - [pin_arrival $output])}]
    estimate_parasitics -placement
    set after [mean_arrival $own_pins]

    # The new tap's own load moves its arrival, so a tap that leaves the
    # registers farther off is taken back.
    if {abs($after - $others_mean) >= abs($own - $others_mean)} {
        $input disconnect
        $input connect $tap
        estimate_parasitics -placement
        puts [format "port_gates: %s kept, %.1f ps on another tap against %.1f ps" $name $after $own]
        continue
    }
    puts [format "port_gates: %s (%d port registers) from %.1f to %.1f ps, the others' mean %.1f ps" \
        $name [llength $own_pins] $own $after $others_mean]
    incr moved
}
puts "port_gates: $moved port register clock drivers moved"
