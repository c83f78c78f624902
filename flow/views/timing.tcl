source $::env(FLOW_DIR)/views/setup.tcl

# CONSTRAINTS
# The functional SDC without its driving cells, because the model would
# otherwise count the clock port's driver into every arc (25 ps). scan_en is
# left free, so that one model serves both modes.
set corner $::env(VIEW_CORNER)
set source [open $::env(FLOW_SDC)]
set sdc [open $::env(FLOW_OUT)/$corner.sdc w]
foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} { puts $sdc $line }
}
close $source
close $sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_OUT)/$corner.sdc
unset_case_analysis [get_ports scan_en]

# PARASITICS
source $::env(FLOW_RC_TCL)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
write_spef $::env(FLOW_OUT)/rinjani_pke_$corner.spef
read_spef $::env(FLOW_OUT)/rinjani_pke_$corner.spef

# SRAMS OFF THE DELAY ARCS
# The delay arcs are taken from the block without derates, and the pair adds
# its 5%. An SRAM on such an arc would then miss the other 5% that its
# typical-only view carries, so none may reach a port.
set srams [get_cells -filter "ref_name =~ fake*" *]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
set through_sram [find_timing_paths -through $sram_outputs -to [all_outputs] -path_delay min_max]
if {[llength $through_sram]} {
    error "[llength $through_sram] paths run from an SRAM output to a port"
}

# MODELS
# Checks come from the derated block and delay arcs from the nominal one.
# scripts/merge_view_arcs.py joins them into the view.
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name rinjani_pke_$corner $::env(FLOW_OUT)/${corner}_derated.lib
unset_timing_derate
write_timing_model -library_name rinjani_pke_$corner $::env(FLOW_OUT)/${corner}_nominal.lib
