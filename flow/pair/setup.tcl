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
