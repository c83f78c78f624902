source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# EXTRACTED TIMING
# Of the start layout before the rounds, and of the final one after them.
define_process_corner -ext_model_index 0 rc
set name $::env(ECO2_REPORT)
set spef $::env(FLOW_OUT)/$name.spef
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_stage $name
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/${name}_electrical.rpt
