source flow/scan_replace.tcl
