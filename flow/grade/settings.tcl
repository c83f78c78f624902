source flow/settings.tcl
