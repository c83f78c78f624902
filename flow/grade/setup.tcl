source flow/setup.tcl

# SPARE CELLS
# A DEF carries no dont_touch, so every session after placement marks the
# spares again before its first repair.
if {[llength [get_cells -quiet spare_*]]} {
    source $::env(FLOW_DIR)/keep_spares.tcl
}
