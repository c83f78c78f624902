source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 rc
set name $::env(ECO3_REPORT)
set spef $::env(FLOW_OUT)/$name.spef
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_stage $name
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/${name}_electrical.rpt

# PATHS OF THE CHANGE
# The worst setup path at the slow corner and hold path at the fast one
# through each net that the change routes, where the net exists.
set channel [open $::env(ECO3_NETS)]
set names [lsearch -all -inline -not -exact [split [read $channel] \n] ""]
close $channel
set report $::env(FLOW_OUT)/${name}_paths.rpt
file delete $report
foreach net_name $names {
    set nets [get_nets -quiet $net_name]
    if {![llength $nets]} {
        puts "$name: $net_name absent"
        continue
    }
    set slacks {}
    foreach {delay scene} {max slow min fast} {
        set path [find_timing_paths -through $nets -path_delay $delay -scenes $scene]
        if {[llength $path]} {
            lappend slacks "[format %.1f [get_property [lindex $path 0] slack]] ps"
            report_checks -through $nets -path_delay $delay -scenes $scene -format full_clock_expanded >> $report
        } else {
            lappend slacks untimed
        }
    }
    puts "$name: $net_name setup [lindex $slacks 0], hold [lindex $slacks 1]"
}
