source $::env(FLOW_DIR)/setup.tcl

# CLOCKS
# After the tree the port budgets count from the mean register arrival, as
# in the flow's own stages.
if {[info exists ::env(CLASSES_PROPAGATED)] && $::env(CLASSES_PROPAGATED)} {
    set_wire_rc -clock -layer $cts_clock_layer
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    unset_case_analysis [get_ports scan_en]
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# CLASSES
# Each class is a pair of from and to lists: ports, registers by name, or
# the SRAMs. An empty list leaves that end free.
proc cell_pins {patterns filter} {
    set pins {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            set pins [concat $pins [get_pins -quiet -of_objects $cell -filter $filter]]
        }
    }
    return $pins
}
proc registers {patterns} { cell_pins $patterns "is_register_clock == 1" }
proc data_pins {patterns} { cell_pins $patterns "direction == input" }
set srams [get_cells -filter "ref_name =~ fake*" *]
set spectrum_inputs [get_ports -filter "direction == input" {spec_* core_rst_n}]
set chain_inputs [get_ports -filter "direction == input" {chain_* ts_*}]
set chain_outputs [get_ports -filter "direction == output" {chain_* ts_*}]
set fabric_sources {u_cdc.fabric_state* u_cdc.config_request* u_cdc.access_request* u_cdc.config_word*
    u_regs.access_write* u_regs.access_address* u_regs.access_target* u_regs.mem_data*}
set core_sources {u_cdc.core_state* u_cdc.cfg_ready* u_cdc.config_acknowledge* u_cdc.access_acknowledge*
    u_cdc.event_toggle* u_cdc.mem_write_data*}
set core_receivers {u_cdc.u_sync_fabric_state.stage[0]* u_cdc.u_sync_requests.stage[0]*
    u_cdc.cfg_start_threshold* u_cdc.cfg_floor* u_cdc.cfg_fraction* u_cdc.cfg_point_base*
    u_cdc.mem_write* u_cdc.mem_target* u_cdc.mem_address*}
set fabric_receivers {u_cdc.u_sync_core_state.stage[0]* u_cdc.u_sync_acknowledges.stage[0]* u_regs.mem_data*}

set classes [list \
    "spectrum inputs" $spectrum_inputs {} \
    "spec_ready" {} [get_ports spec_ready] \
    "chain and timestamp inputs" $chain_inputs {} \
    "chain and timestamp outputs" {} $chain_outputs \
    "centroid excess" {} [data_pins u_centroid.excess*] \
    "centroid divider" {} [data_pins u_centroid.g_divide*] \
    "lanes" {} [data_pins g_lane*] \
    "threshold loop E1" [registers {u_tracker.threshold_*}] [data_pins u_tracker.e1_qualify*] \
    "threshold loop E2" [registers {u_tracker.e1_*}] [data_pins {u_tracker.threshold_*}] \
    "SRAM reads" [get_pins -of_objects $srams -filter "direction == input && is_clock == 1"] {} \
    "SRAM writes and addresses" {} [get_pins -of_objects $srams -filter "direction == input && is_clock != 1"] \
    "crossings fabric to core" [registers $fabric_sources] [data_pins $core_receivers] \
    "crossings core to fabric" [registers $core_sources] [data_pins $fabric_receivers] \
]

# WORST PATHS
proc worst {kind from to} {
    set options [list -path_delay $kind -group_path_count 1 -sort_by_slack]
    if {$kind eq "max"} { lappend options -scenes slow } else { lappend options -scenes fast }
    if {[llength $from]} { lappend options -from $from }
    if {[llength $to]} { lappend options -to $to }
    set paths [find_timing_paths {*}$options]
    if {![llength $paths]} { return [list "" "" ""] }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

set file [open $::env(CLASSES_OUT) w]
puts $file [format "%-30s %9s %9s  %s" class setup_ps hold_ps "worst setup path"]
foreach {name from to} $classes {
    lassign [worst max $from $to] setup start end
    lassign [worst min $from $to] hold
    if {$setup eq ""} {
        puts $file [format "%-30s %9s %9s  %s" $name none none "no constrained path"]
        continue
    }
    if {$hold ne ""} { set hold [format %.1f $hold] } else { set hold none }
    puts $file [format "%-30s %9.1f %9s  %s -> %s" $name $setup $hold $start $end]
}

# VT SHARE AND PORT HOLD BUFFERS
set total 0
set fast 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_* $master] || [string match {*FILLER*} $master] || [string match {*DECAP*} $master]} continue
    incr total
    if {[string match *_ASAP7_75t_SL $master]} { incr fast }
}
set hold_buffers [llength [get_cells -quiet hold*]]
set port_hold {}
foreach port [get_ports -filter "direction == input" {spec_* core_rst_n chain_* ts_*}] {
    foreach cell [get_fanout -from $port -only_cells] {
        if {[string match hold* [get_full_name $cell]]} { dict set port_hold [get_full_name $cell] 1 }
    }
}
puts $file [format "cells %d, SLVT %d (%.1f%%), hold buffers %d, %d of them behind spectrum, chain or timestamp inputs" \
    $total $fast [expr {100.0 * $fast / $total}] $hold_buffers [dict size $port_hold]]
close $file
