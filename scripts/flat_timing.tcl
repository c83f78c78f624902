set_thread_count $::env(FLOW_THREADS)
set corner $::env(FLAT_CORNER)
set view $::env(FLAT_VIEW)

# LIBRARIES AND NETLISTS
# The flat view reads both blocks as their routed netlist with its SPEF; the
# model view reads them as the block's Liberty of this corner alone.
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
if {$view eq "flat"} {
    foreach lib $::env(FLAT_MACRO_LIBS) { read_liberty $lib }
    read_verilog $::env(FLAT_BLOCK_NETLIST)
} else {
    read_liberty $::env(FLAT_BLOCK_LIB)
}
read_verilog $::env(FLAT_PAIR_NETLIST)
link_design rinjani_pke_pair

set instances [lmap cell [get_cells -filter "ref_name == rinjani_pke" *] { get_full_name $cell }]
if {[llength $instances] != 2} { error "expected two rinjani_pke instances, found [llength $instances]" }

# BOUNDARY NETS
# Each pair-level net that touches a block pin, with the block pins, the
# pair's own cell pins and ports on it. The flat view joins the blocks' port
# nets along these, so that a wire on either side of the abutment is timed.
if {$view eq "flat"} {
    set boundary [file rootname $::env(FLAT_OUT)]_boundary.tsv
    set joined [file rootname $::env(FLAT_OUT)]_boundary.spef
    set file [open $boundary w]
    foreach instance $instances {
        foreach pin [get_pins $instance/*] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            set net_name [get_full_name $net]
            if {[info exists listed($net_name)]} continue
            set listed($net_name) 1
            foreach member [get_pins -of_objects $net] {
                set cell [get_cells -of_objects $member]
                set cell_name [get_full_name $cell]
                set pin_name [string range [get_full_name $member] [string length $cell_name/] end]
                if {[get_property $member is_hierarchical]} {
                    puts $file [join [list block $net_name $cell_name $pin_name] \t]
                } else {
                    puts $file [join [list pin $net_name $cell_name $pin_name \
                        [get_property $member direction] [get_property $cell ref_name]] \t]
                }
            }
            foreach port [get_ports -quiet -of_objects $net] {
                puts $file [join [list port $net_name [get_full_name $port] [get_property $port direction]] \t]
            }
        }
    }
    close $file
    puts [exec python3 [file join [file dirname [info script]] flat_view_parasitics.py] \
        --spef $::env(FLAT_BLOCK_SPEF) --boundary $boundary --output $joined]
    foreach instance $instances { read_spef -path $instance $::env(FLAT_BLOCK_SPEF) }
    read_spef $joined
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# CROSSINGS
# Each pin that receives across the abutment: instance 1's west inputs, and
# instance 0's credit from the east. In the flat view the pin is a port of
# the block's netlist, and the crossing is timed at the cells that it drives.
lassign [lsort $instances] west east
set receivers [concat \
    [get_pins -filter "direction == input" $east/chain_in_*] [get_pins $east/ts_in*] [get_pins $west/chain_out_credit]]
set file [open $::env(FLAT_OUT) w]
puts $file "pin\tsetup_ps\thold_ps"
foreach pin $receivers {
    set name [get_full_name $pin]
    set loads $pin
    if {$view eq "flat"} {
        set loads {}
        foreach load [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
            if {![get_property $load is_hierarchical]} { lappend loads $load }
        }
    }
    if {![llength $loads]} { error "$name drives no cell" }
    set setup [tcl::mathfunc::min {*}[lmap load $loads { get_property $load slack_max }]]
    set hold [tcl::mathfunc::min {*}[lmap load $loads { get_property $load slack_min }]]
    puts $file [format "%s\t%s\t%s" $name $setup $hold]
}
close $file
puts "FLAT TIMING: $view $corner, [llength $receivers] crossing pins"
