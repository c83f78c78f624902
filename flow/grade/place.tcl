source $::env(FLOW_DIR)/setup.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

source flow/scan_stitch.tcl

# SPARE CELLS
# The spare modules are placed among the registers before legalisation, so
# that every core-clock register, those beside the macro row included, has a
# spare flop within reach.
source $::env(FLOW_DIR)/spares.tcl

# PORTS AND DESIGN RULES
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
report_stage place_before_repair

# TIMING REPAIR
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement
report_stage place

save_stage place
