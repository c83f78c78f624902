source flow/power_grid.tcl
