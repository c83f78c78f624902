source $::env(FLOW_DIR)/pair/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Buffers from one net to a point, spaced evenly and at most a repeater pitch
# apart. Returns the net that the last buffer drives. Buffers and nets get
# different names, because a Verilog reader refuses an instance named like a
# net.
proc spine_chain {net from to y master name} {
    global spine_repeater_pitch
    set steps [expr {max(1, int(ceil(abs($to - $from) / double([dbu $spine_repeater_pitch]))))}]
    for {set step 1} {$step <= $steps} {incr step} {
        set x [expr {$from + ($to - $from) * $step / $steps}]
        set buffer [odb::dbInst_create [ord::get_db_block] $master "${name}_buffer_$step"]
        set output [odb::dbNet_create [ord::get_db_block] "${name}_$step"]
        [$buffer findITerm A] connect $net
        [$buffer getFirstOutput] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $output
    }
    return $net
}

# A root buffer at the port drives a trunk to the point halfway between the
# two blocks' clock pins, where it splits into two arms of equal length, one
# back west to instance 0 and one east to instance 1. Both pins are then
# clocked alike, as the chain between the instances assumes.
proc build_spine {port trunk_y arm_y} {
    global spine_root_buffer spine_buffer
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set pins [lsort -command {apply {{a b} { string compare [[$a getInst] getName] [[$b getInst] getName] }}} \
        [lmap iterm [$port_net getITerms] { expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]} }]]
    if {[llength $pins] != 2} { error "$port reaches [llength $pins] block pins, not two" }
    lassign $pins west_pin east_pin
    set west_x [lindex [$west_pin getAvgXY] 1]
    set east_x [lindex [$east_pin getAvgXY] 1]
    set middle [expr {($west_x + $east_x) / 2}]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]

    set master [[ord::get_db] findMaster $spine_root_buffer]
    set root [odb::dbInst_create $block $master "${port}_spine_root_buffer"]
    set root_net [odb::dbNet_create $block "${port}_spine_root"]
    foreach pin $pins { $pin disconnect }
    [$root findITerm A] connect $port_net
    [$root getFirstOutput] connect $root_net
    $root setLocation $port_x $trunk_y
    $root setPlacementStatus PLACED

    set master [[ord::get_db] findMaster $spine_buffer]
    set split [spine_chain $root_net $port_x $middle $trunk_y $master "${port}_spine_trunk"]
    $west_pin connect [spine_chain $split $middle $west_x $arm_y $master "${port}_spine_west"]
    $east_pin connect [spine_chain $split $middle $east_x $arm_y $master "${port}_spine_east"]
    return $pins
}

# CLOCK SPINES
# core_clk runs in the south strip, as the chip's spine does, and fabric_clk
# in the north strip.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set die_top [[$block getDieArea] yMax]
set spine_y [dbu $spine_row]
set core_pins [build_spine core_clk $spine_y [expr {$spine_y + 2 * $row_height}]]
set fabric_pins [build_spine fabric_clk [expr {$die_top - $spine_y - $row_height}] \
    [expr {$die_top - $spine_y - 3 * $row_height}]]

# RESET RETIMING TAPS
# The retiming registers must be clocked with the blocks' registers, not at
# the spine, or the hop from a corner register into its block would miss hold
# by the blocks' whole insertion delay. Each register hangs on a chain of
# buffers from the spine net at the nearest block clock pin, spaced as the
# spine's repeaters until the register is reached and then side by side, as
# long as it takes to reach the blocks' mean register arrival at the slow
# corner.
set reset_registers {}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
        lappend reset_registers $iterm
        $iterm disconnect
    }
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [blocks_register_arrival]
puts [format "cts: taps aimed at the blocks' mean register arrival, %.1f ps" $target]

set tap_master [$db findMaster $tap_buffer]
set spine_master [$db findMaster $spine_buffer]
foreach register $reset_registers index [lsearch -all $reset_registers *] {
    set cell [$register getInst]
    lassign [$cell getLocation] x y
    set nearest {}
    foreach pin $core_pins {
        set distance [expr {abs([lindex [$pin getAvgXY] 1] - $x)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance [$pin getNet]] }
    }
    set net [lindex $nearest 1]
    set source_x [lindex [[lindex [$net getITerms] 0] getAvgXY] 1]
    set span [expr {max(1, int(ceil(abs($x - $source_x) / double([dbu $spine_repeater_pitch]))))}]
    set tap_y [expr {$y - $row_height}]
    for {set step 1} {$step <= $tap_max_buffers} {incr step} {
        set master [expr {$step < $span ? $spine_master : $tap_master}]
        set buffer [odb::dbInst_create $block $master "core_clk_tap_${index}_buffer_$step"]
        set output [odb::dbNet_create $block "core_clk_tap_${index}_$step"]
        [$buffer findITerm A] connect $net
        [$buffer getFirstOutput] connect $output
        set along [expr {$source_x + ($x - $source_x) * min($step, $span) / $span}]
        $buffer setLocation [expr {$along + max(0, $step - $span) * [$master getWidth]}] $tap_y
        $buffer setPlacementStatus PLACED
        set net $output
        $register connect $net
        estimate_parasitics -placement
        set arrival [get_property [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] arrival_max_rise]
        if {$step >= $span && $arrival >= $target - $tap_tolerance} break
        $register disconnect
    }
    if {$step > $tap_max_buffers} { error "tap for [$cell getName] reaches $arrival ps with $tap_max_buffers buffers" }
    puts [format "cts: %s on a tap of %d buffers, clocked at %.1f ps" [$cell getName] $step $arrival]
}

global_connect
detailed_placement

# CONSTRAINTS AFTER THE SPINES
# The boundary clocks take their latency from the tree when the constraints
# are read, so the wires are estimated first.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
foreach pin [concat $core_pins $fabric_pins] {
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    puts [format "cts: clock at %s %.1f ps" $name [get_property [get_pins $name] arrival_max_rise]]
}
report_stage cts_before_repair

# SETUP REPAIR
# This stage holds the slow corner alone. Hold is repaired in the next, with
# the fast corner alone.
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement
report_stage cts

save_stage cts
