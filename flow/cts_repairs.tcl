source flow/grade/cts.tcl

# CLOCK BUFFERS AT ROW ENDS
# The grade's move takes each clock buffer to the nearest VDD strap on M5.
# Where that strap lies under a macro's halo, legalization leaves the buffer
# at the end of its row, up to 3.4 um from the last strap that its rails
# reach, and two SRAM clock buffers of a 64x64 macro sharing such a VSS rail
# drew 9.3 mV of static drop. Such a buffer is moved instead to the nearest
# strap where it fits in its row, clear of every halo and blockage. Buffers
# that legalization merely nudged off a strap stay, so that the tree that
# the port drivers were balanced on moves as little as it can.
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

proc nearest_strap {straps inst} {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set best ""
    foreach x $straps {
        if {$best eq "" || abs($x - $centre) < abs($best - $centre)} { set best $x }
    }
    return $best
}

proc strap_distance {straps inst} {
    set box [$inst getBBox]
    expr {abs([nearest_strap $straps $inst] - ([$box xMin] + [$box xMax]) / 2)}
}

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] && ![string match sram_clock_* $name]} continue
    if {[strap_distance $straps $inst] <= $near} continue
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set shift [expr {[nearest_strap $straps $inst] - $centre}]
    if {[fits $block $keepouts [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]} continue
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
puts "cts_repairs: [llength $moved] clock buffers moved from a row end to a strap within their row, $far of them more than 0.5 um from it after legalization"

# SPARE MODULES
# The spare plan is made on the global placement with 2 um of its 20 um
# reach kept for the moves after it, and legalization and repair moved lane
# registers by up to 5.3 um, so some ended beyond the reach, and a port
# register row can end up spanning a module. The spare check, run here with
# 1.5 um of the reach kept for routing's repair, names each register beyond
# it and each spare cell in an excluded zone. A module is shifted two rows
# away from a zone row it meets, or towards a register beyond the reach, and
# the check runs again, until it passes or five rounds have gone.
set spare_reach 18.5
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set lefs [concat $::env(FLOW_TECH_LEF) $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)]
set check_input $::env(FLOW_OUT)/spare_check_input

proc module_cells {block number} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match "spare_${number}_*" [$inst getName]]} { lappend cells $inst }
    }
    return $cells
}

proc shift_module {cells dx dy} {
    foreach inst $cells {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    }
}

proc repair_spare_modules {block lefs check_input spare_reach site_width row_height} {
    for {set round 1} {1} {incr round} {
        write_def $check_input.def
        write_verilog $check_input.v
        set status [catch {exec python3 scripts/check_grade_spares.py --netlist $check_input.v --lef {*}$lefs \
            --settings flow/settings.tcl --modules 88 --reach $spare_reach --def $check_input.def} report]
        if {!$status} break
        if {$round > 5} {
            puts $report
            error "cts_repairs: the spare modules still fail the check after five rounds"
        }
        set shifts {}
        foreach line [split $report "\n"] {
            if {[regexp {^\s+spare_(\d+)_\S+ at \(\S+, ([0-9.]+)\) is in the \S+ zone} $line -> number zone_y]} {
                set cells [module_cells $block $number]
                set centre 0
                foreach inst $cells { set centre [expr {$centre + [[$inst getBBox] yMin]}] }
                set centre [expr {$centre / [llength $cells]}]
                set dy [expr {[ord::microns_to_dbu $zone_y] < $centre ? 2 * $row_height : -2 * $row_height}]
                dict set shifts $number [list 0 $dy]
            } elseif {[regexp {^\s+(\S+) is ([0-9.]+) um from (spare_(\d+)_\S+)$} $line -> register distance flop number]
                      || [regexp {^FAIL \(f\) .* worst (\S+) at ([0-9.]+) um from module (\d+)$} $line -> register distance number]} {
                if {[dict exists $shifts $number]} continue
                set register_box [[$block findInst $register] getBBox]
                set cells [expr {[string match FAIL* $line] ? [module_cells $block $number] : [$block findInst $flop]}]
                set fx 0.0
                set fy 0.0
                foreach inst $cells {
                    set box [$inst getBBox]
                    set fx [expr {$fx + ([$box xMin] + [$box xMax]) / 2.0 / [llength $cells]}]
                    set fy [expr {$fy + ([$box yMin] + [$box yMax]) / 2.0 / [llength $cells]}]
                }
                set tx [expr {([$register_box xMin] + [$register_box xMax]) / 2.0}]
                set ty [expr {([$register_box yMin] + [$register_box yMax]) / 2.0}]
                set length [expr {hypot($tx - $fx, $ty - $fy)}]
                set step [expr {($distance - $spare_reach + 1.0) * [ord::microns_to_dbu 1.0] / $length}]
                set dx [expr {round(($tx - $fx) * $step / $site_width) * $site_width}]
                set dy [expr {round(($ty - $fy) * $step / (2 * $row_height)) * 2 * $row_height}]
                dict set shifts $number [list $dx $dy]
            }
        }
        if {![dict size $shifts]} {
            puts $report
            error "cts_repairs: the spare check failed on nothing that a module shift mends"
        }
        dict for {number shift} $shifts {
            shift_module [module_cells $block $number] {*}$shift
            puts "cts_repairs: round $round, spare module $number shifted by [lmap value $shift { format %.3f [expr {$value / 1000.0}] }] um"
        }
        detailed_placement
        check_placement
    }
    return [expr {$round - 1}]
}

set rounds [repair_spare_modules $block $lefs $check_input $spare_reach $site_width $row_height]
file delete $check_input.def $check_input.v
estimate_parasitics -placement
puts "cts_repairs: spare modules pass the check at [format %g $spare_reach] um after $rounds rounds of shifts"

report_port_registers cts_final
report_stage cts
save_stage cts
