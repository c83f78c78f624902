source $::env(FLOW_DIR)/pair/settings.tcl
set_thread_count $::env(FLOW_THREADS)

# TECHNOLOGY, CELLS AND BLOCK
read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(PAIR_BLOCK_LEF)] {
    read_lef $lef
}

# CORNERS
# A stage that repairs loads only the corner that it repairs, because with
# both loaded the clock arrivals that the boundary clocks and the taps read
# mix the corners.
set corners [expr {[info exists ::env(PAIR_CORNERS)] ? $::env(PAIR_CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
    set libs [expr {$corner eq "slow" ? [concat $::env(FLOW_SLOW_LIBS) $::env(PAIR_BLOCK_SLOW_LIB)] \
        : [concat $::env(FLOW_FAST_LIBS) $::env(PAIR_BLOCK_FAST_LIB)]}]
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}

# DESIGN
if {[file extension $::env(FLOW_IN)] eq ".def"} {
    read_def $::env(FLOW_IN)
} else {
    read_verilog $::env(FLOW_IN)
    link_design $::env(FLOW_TOP)
}

# CONSTRAINTS
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
source $::env(FLOW_RC_TCL)
set_dont_use $::env(FLOW_DONT_USE)

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

proc save_stage {name} {
    global_connect
    write_def $::env(FLOW_OUT)/$name.def
    write_verilog $::env(FLOW_OUT)/$name.v
}

proc report_stage {name} {
    set file $::env(FLOW_OUT)/$name.rpt
    report_worst_slack -max > $file
    report_worst_slack -min >> $file
    report_checks -path_delay max -group_path_count 5 >> $file
    report_checks -path_delay min -group_path_count 5 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_design_area >> $file
    puts [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $name \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

proc dbu {microns} { ord::microns_to_dbu $microns }
proc um {units} { ord::dbu_to_microns $units }

# The pair's own registers, the reset retiming stages.
proc retiming_registers {} {
    lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] ? $inst : [continue]}
    }
}

# Routed wires extracted and read, then the constraints again, because the
# boundary clocks take their latency from the tree as it is timed.
proc extract_routes {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
    write_spef $spef
    read_spef $spef
    read_sdc $::env(FLOW_SDC)
    unset_case_analysis [get_ports scan_en]
}

# The blocks' mean register arrival: their clock pins' arrival plus their own
# insertion, midway between the least and the greatest, with the pair's own
# registers, where clocked, left out of the window.
proc blocks_register_arrival {} {
    set own {}
    foreach register [retiming_registers] {
        set net [[$register findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        lappend own {*}[get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    }
    if {[llength $own]} { set_disable_timing $own }
    with_output_to_variable report { report_clock_latency -include_internal_latency -clocks core_clk }
    if {[llength $own]} { unset_disable_timing $own }
    if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $report -> early late]} {
        error "no clock latency through the blocks for core_clk"
    }
    return [expr {($early + $late) / 2}]
}

# Cells as they stand, to find the ones that a repair adds, resizes or moves.
proc placement_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $snapshot
}

# Every net on a cell that is new, resized or moved loses its wires, and the
# router rebuilds those nets and keeps the others.
proc reroute_changed {snapshot drc_report} {
    global_route -start_incremental
    detailed_placement
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report
    puts "reroute: [dict size $touched] nets routed again"
}

