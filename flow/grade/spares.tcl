set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_modules 88
set spare_reach 20.0
set spare_margin 2.0           ;# of the reach, for legalization and the repair moves after it

# PLAN
# The planner reads the globally placed layout. The netlist goes with it,
# since the zones and the registers to cover are found by their connections.
set plan_input $::env(FLOW_OUT)/spare_plan_input
write_def $plan_input.def
write_verilog $plan_input.v
set lefs [concat $::env(FLOW_TECH_LEF) $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)]
set plan_file $::env(FLOW_OUT)/spare_plan.txt
if {[catch {exec python3 scripts/grade_spare_plan.py --def $plan_input.def --netlist $plan_input.v \
        --lef {*}$lefs --settings flow/settings.tcl --modules $spare_modules \
        --reach $spare_reach --margin $spare_margin --plan $plan_file > $::env(FLOW_OUT)/spare_plan.log 2>@1} message]} {
    puts [exec tail -20 $::env(FLOW_OUT)/spare_plan.log]
    error "spares: the module plan failed: $message"
}
puts [exec grep -E {^(registers|distance|unreachable)} $::env(FLOW_OUT)/spare_plan.log]

set modules {}
set channel [open $plan_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^module (\d+) (\S+) (\S+)$} $line -> number x y]} {
        lappend modules [list $number [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    } elseif {[string trim $line] ne ""} {
        error "spares: unread plan line: $line"
    }
}
close $channel
if {[llength $modules] != $spare_modules} { error "spares: [llength $modules] modules planned, not $spare_modules" }

# ROWS
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] $row
}
set row_ys [lsort -integer [dict keys $rows]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# The row piece at height y that holds x, or the nearest piece at that height.
proc row_at {y x} {
    global rows
    set best ""
    foreach row [dict get $rows $y] {
        set box [$row getBBox]
        set distance [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    return $best
}

# SPARE MODULES
# Each module is built as a block of three rows around its centre, the flops
# in the middle and upper rows and the gates where the rows are shortest.
# Cells start on legal sites in the row's orientation, so that legalization
# only has to move them off the cells already there.
set module_cells {
    dff_0 SDFHx1 dff_1 SDFHx1
    nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 inv_0 INVx1 inv_1 INVx1
    aoi21 AOI21x1 oai21 OAI21x1 aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x2 xnor2 XNOR2x2
    buf BUFx2 tie TIELOx1
}
set clock_net [[$block findBTerm core_clk] getNet]
if {$clock_net eq "NULL"} { error "spares: core_clk has no net" }
set spares {}
set flops {}
set tie_nets {}
foreach module $modules {
    lassign $module number x y
    set centre_row [lsearch -exact $row_ys [lindex [lsort -integer -index 1 \
        [lmap row_y $row_ys {list $row_y [expr {abs($row_y - $y)}]}]] 0 0]]
    set placed_rows [lmap offset {0 1 -1} {lindex $row_ys [expr {max(0, min([llength $row_ys] - 1, $centre_row + $offset))}]}]
    set tie_net [odb::dbNet_create $block spare_${number}_tie_lo]
    if {$tie_net eq "NULL"} { error "spares: net spare_${number}_tie_lo exists already" }
    lappend tie_nets $tie_net

    set lines [dict create]
    foreach row_y $placed_rows { dict set lines $row_y {} }
    set widths [dict create {*}[concat {*}[lmap row_y $placed_rows {list $row_y 0}]]]
    foreach {kind cell} $module_cells {
        set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
        if {$master eq "NULL"} { error "spares: no cell ${cell}_ASAP7_75t_L" }
        set inst [odb::dbInst_create $block $master spare_${number}_$kind]
        if {$inst eq "NULL"} { error "spares: instance spare_${number}_$kind exists already" }
        if {$kind eq "dff_0"} {
            set row_y [lindex $placed_rows 0]
        } elseif {$kind eq "dff_1"} {
            set row_y [lindex $placed_rows 1]
        } else {
            set row_y [lindex [lsort -integer -stride 2 -index 1 $widths] 0]
        }
        dict lappend lines $row_y $inst
        dict incr widths $row_y [$master getWidth]

        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} { $iterm connect $tie_net }
        }
        if {$kind eq "tie"} { [$inst findITerm L] connect $tie_net }
        if {[string match dff_* $kind]} {
            [$inst findITerm CLK] connect $clock_net
            lappend flops $inst
        }
        lappend spares $inst
    }

    dict for {row_y insts} $lines {
        set row [row_at $row_y $x]
        set box [$row getBBox]
        set width [dict get $widths $row_y]
        set left [expr {$x - $width / 2}]
        set left [expr {max([$box xMin], min([$box xMax] - $width, $left))}]
        set left [expr {[$box xMin] + (($left - [$box xMin]) / $site_width) * $site_width}]
        foreach inst $insts {
            $inst setOrient [$row getOrient]
            $inst setLocation $left $row_y
            $inst setPlacementStatus PLACED
            incr left [[$inst getMaster] getWidth]
        }
    }
}

source $::env(FLOW_DIR)/keep_spares.tcl
puts [format "spares: %d cells in %d modules, %d flops on %s, %d tie nets" \
    [llength $spares] [llength $modules] [llength $flops] [$clock_net getName] [llength $tie_nets]]
