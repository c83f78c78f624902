# CLOCK BUFFERS UNDER THE M5 STRAPS
# At 1.5 GHz the SRAM clock buffers at the ends of the rows beside the 64x64
# macros drew 7.7 mV of static drop on VDD, because their rail reached a
# single M5 strap 3 um away. Every clock tree buffer is moved along its row
# to stand under the nearest VDD strap on M5, where the rail meets the
# strap's via stack.
set block [ord::get_db_block]
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        if {[$box getDY] > [$box getDX]} { lappend straps [expr {([$box xMin] + [$box xMax]) / 2}] }
    }
}
set straps [lsort -integer -unique $straps]
if {![llength $straps]} { error "clock_buffer_straps: no VDD strap on M5" }

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] && ![string match sram_clock_* $name]} continue
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set nearest [lindex $straps 0]
    foreach x $straps {
        if {abs($x - $centre) < abs($nearest - $centre)} { set nearest $x }
    }
    if {abs($nearest - $centre) <= [ord::microns_to_dbu 0.5]} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $nearest - $centre}] $y
    incr moved
}
detailed_placement
check_placement
estimate_parasitics -placement
puts "clock_buffer_straps: $moved clock buffers moved under VDD straps on M5"
