source flow/grade/cts.tcl

# CLOCK BUFFERS AT ROW ENDS
# The grade's move takes each clock buffer to the nearest VDD strap on M5.
# Where that strap lies under a macro's halo, legalization leaves the buffer
# at the end of its row, up to 3.4 um from the last strap that its rails
# reach, and two SRAM clock buffers of a 64x64 macro sharing such a VSS rail
# drew 9.3 mV of static drop. Every clock buffer still more than 0.5 um from
# a strap is therefore moved to the nearest strap where it fits in its row,
# clear of every halo and blockage.
set block [ord::get_db_block]
set near [ord::microns_to_dbu 0.5]
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        if {[$box getDY] > [$box getDX]} { lappend straps [expr {([$box xMin] + [$box xMax]) / 2}] }
    }
}
set straps [lsort -integer -unique $straps]

set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    lappend keepouts [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}

proc fits {block keepouts x0 y0 x1 y1} {
    foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} { return 0 }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y0 >= [$box yMin] && $y0 < [$box yMax] && $x0 >= [$box xMin] && $x1 <= [$box xMax]} { return 1 }
    }
    return 0
}

proc strap_distance {straps inst} {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set best ""
    foreach x $straps {
        set distance [expr {abs($x - $centre)}]
        if {$best eq "" || $distance < $best} { set best $distance }
    }
    return $best
}

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] && ![string match sram_clock_* $name]} continue
    if {[strap_distance $straps $inst] <= $near} continue
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set candidates {}
    foreach x $straps { lappend candidates [list [expr {abs($x - $centre)}] $x] }
    foreach candidate [lsort -integer -index 0 $candidates] {
        set shift [expr {[lindex $candidate 1] - $centre}]
        if {[fits $block $keepouts [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]} {
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + $shift}] $y
            lappend moved $inst
            break
        }
    }
}
detailed_placement
check_placement
estimate_parasitics -placement

set far 0
foreach inst $moved {
    if {[strap_distance $straps $inst] > $near} { incr far }
}
puts "cts_row_ends: [llength $moved] clock buffers moved to a strap within their row, $far of them more than 0.5 um from it after legalization"

report_port_registers cts_final
report_stage cts
save_stage cts
