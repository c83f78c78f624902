source flow/settings.tcl

# POWER GRID
# At 1.5 GHz the SRAM and leaf clock buffers at the ends of the rows beside
# the 64x64 macros drew up to 7.7 mV of static drop, because their rails
# reached a single M5 strap 3 um away. The grade's M5 straps are twice as
# dense. The M7 straps, the block's supply pins, stay where they are.
set straps [lreplace $straps 0 0 {M5 0.12 0.072 2.7 0.30}]
