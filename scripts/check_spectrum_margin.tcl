set_thread_count $::env(FLOW_THREADS)
set bar [expr {[info exists ::env(CHECK_MARGIN_PS)] ? $::env(CHECK_MARGIN_PS) : 25}]
set report {}

# The report is written whole at the end, so that a session that stops on an
# error leaves none.
proc finish {verdict} {
    set file [open $::env(CHECK_REPORT) w]
    puts $file [join [concat $::report [list $verdict]] \n]
    close $file
    exit [expr {![string match "* PASS:*" $verdict]}]
}

# INPUTS
foreach {kind path} [list DEF $::env(CHECK_DEF) SPEF $::env(CHECK_SPEF) SDC $::env(CHECK_SDC)] {
    if {![file readable $path]} {
        finish "SPECTRUM MARGIN FAIL: cannot read the $kind $path"
    }
}

# ROUTED BLOCK AT SS
read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(FLOW_SLOW_LIBS) $::env(FLOW_MACRO_LIBS)] {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)

# The parasitics go in before the SDC, so that the register that the port
# budgets count from is picked at the mean clock arrival of the extracted
# tree. Outputs that drive nothing have no parasitics in a matching SPEF.
# Any other driver without them means a SPEF of another layout, whose nets
# would be timed as ideal wires.
read_spef $::env(CHECK_SPEF)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set listed 0
set loaded {}
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
        incr listed
        continue
    }
    set name [string trim $line]
    if {!$listed || $name eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        finish "SPECTRUM MARGIN FAIL: unknown pin $name in the parasitic annotation report"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] || [llength [get_ports -quiet -of_objects $net]]} {
        lappend loaded $name
    }
}
if {$listed != 2} {
    finish "SPECTRUM MARGIN FAIL: no counts of unannotated drivers in the parasitic annotation report"
}
if {[llength $loaded]} {
    finish "SPECTRUM MARGIN FAIL: [llength $loaded] drivers with loads have no parasitics in $::env(CHECK_SPEF) (first [lindex $loaded 0])"
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# SPECTRUM PORTS
set expected {spec_valid spec_first}
for {set bit 0} {$bit < 6} {incr bit} { lappend expected "spec_point\[$bit\]" }
for {set bit 0} {$bit < 192} {incr bit} { lappend expected "spec_data\[$bit\]" }
lappend expected spec_ready
set ports {}
foreach port [get_ports spec_*] {
    dict set ports [get_full_name $port] $port
}

# WORST SETUP SLACK PER PORT
# Inputs are timed from the port and the output to it, through every path
# group that the port reaches.
set rows {}
set failures {}
foreach name $expected {
    if {![dict exists $ports $name]} {
        lappend failures "missing  $name"
        continue
    }
    set port [dict get $ports $name]
    set side [expr {[get_property $port direction] eq "output" ? "-to" : "-from"}]
    set worst {}
    foreach path [find_timing_paths $side $port -path_delay max] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$worst eq ""} {
        lappend failures "no path  $name"
        continue
    }
    lappend rows [list $name {*}$worst]
    puts [format "%-18s %9.1f  %s" $name {*}$worst]
}

# REPORT
set rows [lsort -real -index 1 $rows]
set below 0
foreach row $rows {
    if {[lindex $row 1] < $bar} { incr below }
}
lappend report [format "%-18s %9s  %s" port slack_ps "worst endpoint (SS, setup)"]
foreach row [lrange $rows 0 9] {
    lassign $row name slack endpoint
    lappend report [format "%-18s %9.1f  %s" $name $slack $endpoint]
}
lappend report "ports timed [llength $rows] of [llength $expected], below $bar ps: $below"
foreach failure $failures {
    lappend report $failure
}

set total [llength $expected]
if {[llength $rows]} {
    lassign [lindex $rows 0] worst_port worst_slack
    set worst [format "%.1f ps at %s" $worst_slack $worst_port]
} else {
    set worst "none"
}
set verdict [expr {$below == 0 && ![llength $failures] ? "PASS" : "FAIL"}]
set line "SPECTRUM MARGIN $verdict: worst $worst, bar $bar ps, $below of $total ports below"
if {[llength $failures]} {
    append line ", [llength $failures] missing or without a timed path"
}
finish $line
