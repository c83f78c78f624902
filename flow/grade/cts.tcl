source flow/cts.tcl

# HOLD BUFFERS ON PORT BRANCHES
source $::env(FLOW_DIR)/port_hold.tcl

# SPARE FLOP CLOCKS
# The tree builder may hang a spare flop on a leaf that also clocks a west
# or east port register or a fabric register. Those move to the nearest
# permitted ungated core leaf.
source $::env(FLOW_DIR)/spare_clocks.tcl

# CLOCK DRIVERS
source $::env(FLOW_DIR)/port_gates.tcl
source $::env(FLOW_DIR)/clock_buffer_straps.tcl

estimate_parasitics -placement
report_port_registers cts_final
report_stage cts
save_stage cts
