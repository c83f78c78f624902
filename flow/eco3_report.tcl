# EXTRACTED TIMING
# ECO 2's timing session, under this stage's report name.
set ::env(ECO2_REPORT) $::env(ECO3_REPORT)
source $::env(FLOW_DIR)/eco2_report.tcl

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
