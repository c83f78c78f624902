source $::env(FLOW_DIR)/pair/setup.tcl
set block [ord::get_db_block]
set corner [lindex $corners 0]

# ROUTES
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
extract_routes $::env(FLOW_OUT)/reset_hops_$corner.spef
set target [blocks_register_arrival]

# TAPS
# Each retiming register's clock against the blocks' mean register arrival,
# midway between its early and late arrival as the taps' balance reads it.
set out [open $::env(FLOW_OUT)/reset_hops_$corner.tsv w]
puts $out "register\tclock_ps\ttap_error_ps"
puts [format "reset hops %s: blocks' mean register arrival %.1f ps" $corner $target]
foreach register [retiming_registers] {
    set clock_pin [get_pins -of_objects [get_cells [$register getName]] -filter "lib_pin_name == CLK"]
    set arrival [expr {([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2}]
    set name [get_full_name [get_cells -of_objects $clock_pin]]
    puts $out [format "%s\t%.1f\t%.1f" $name $arrival [expr {$arrival - $target}]]
    puts [format "reset hops %s: tap of %s at %.1f ps, %+.1f ps" $corner $name $arrival [expr {$arrival - $target}]]
}

# HOPS
# Every path into a retiming register and from a corner register into its
# block. The length is the wire that the router drew on the path's nets.
proc path_wire {path} {
    set length 0
    set nets {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" && ![get_property $pin is_port]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set db_net [[ord::get_db_block] findNet [get_full_name $net]]
        if {$db_net eq "NULL" || [$db_net getWire] eq "NULL"} continue
        incr length [[$db_net getWire] getLength]
    }
    um $length
}

proc location {object} {
    if {[get_property $object is_port]} {
        set box [[lindex [[[ord::get_db_block] findBTerm [get_full_name $object]] getBPins] 0] getBBox]
        return [list [um [$box xMin]] [um [$box yMin]]]
    }
    lassign [[[ord::get_db_block] findITerm [get_full_name $object]] getAvgXY] found x y
    list [um $x] [um $y]
}

set endpoints {}
foreach register [retiming_registers] {
    lappend endpoints [get_pins -of_objects [get_cells [$register getName]] -filter "lib_pin_name == D"]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend endpoints [get_pins [$inst getName]/core_rst_n] }
}

puts $out "\nstart\tend\tdistance_um\twire_um\tclock_ps\tclock_to_output_ps\twire_and_buffers_ps\tsetup_slack_ps\thold_slack_ps"
foreach endpoint $endpoints {
    set late [lindex [find_timing_paths -to $endpoint -path_delay max] 0]
    set early [lindex [find_timing_paths -to $endpoint -path_delay min] 0]
    set start [get_property $late startpoint]
    set departure [get_property [lindex [get_property $late points] 0] arrival]
    set clock -
    set clock_to_output -
    if {![get_property $start is_port]} {
        set clock_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "lib_pin_name == CLK"]
        set clock [format %.1f [get_property $clock_pin arrival_max_rise]]
        set clock_to_output [format %.1f [expr {$departure - $clock}]]
    }
    lassign [location $start] x1 y1
    lassign [location $endpoint] x2 y2
    set row [list [get_full_name $start] [get_full_name $endpoint] [format %.1f [expr {abs($x2 - $x1) + abs($y2 - $y1)}]] \
        [format %.1f [path_wire $late]] $clock $clock_to_output [format %.1f [expr {[get_property $late arrival] - $departure}]] \
        [format %.1f [get_property $late slack]] [format %.1f [get_property $early slack]]]
    puts $out [join $row \t]
    puts "reset hops $corner: [join $row { }]"
}
close $out
