set_thread_count $::env(FLOW_THREADS)

# TECHNOLOGY, CELLS AND THE ROUTED BLOCK
# A session that times reads one corner's libraries only. With two loaded,
# every view got the slow corner's clock-to-output.
read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
    read_lef $lef
}
if {[info exists ::env(VIEW_LIBS)]} {
    foreach lib [concat $::env(VIEW_LIBS) $::env(FLOW_MACRO_LIBS)] {
        read_liberty $lib
    }
}
read_def $::env(FLOW_IN)

# The tool's own stamp on the first lines gives way to the name of the script
# that wrote the file.
proc restamp {path pattern stamp} {
    set file [open $path]
    set lines [split [read -nonewline $file] \n]
    close $file
    while {[string match $pattern [lindex $lines 0]]} { set lines [lrange $lines 1 end] }
    set file [open $path w]
    puts $file $stamp
    puts $file [join $lines \n]
    close $file
}
