source $::env(FLOW_DIR)/pair/setup.tcl
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $port_buffer]

# PORT BUFFERS
# Each port gets a buffer in its strip, right beside its pin: in line with a
# south or north pin, and at the height of a west or east pin, in the middle of
# the strip.
set die_top [[$block getDieArea] yMax]
set die_right [[$block getDieArea] xMax]
set row_height [$buffer_master getHeight]

set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {core_clk fabric_clk}} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set buffer_x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] == 0} {
        set buffer_y [ord::microns_to_dbu $port_buffer_height]
    } elseif {[$box yMax] == $die_top} {
        set buffer_y [expr {$die_top - [ord::microns_to_dbu $port_buffer_height] - $row_height}]
    } elseif {[$box xMin] == 0 || [$box xMax] == $die_right} {
        set strip_x [expr {[$box xMin] == 0 ? 0 : $die_right - [ord::microns_to_dbu $side_strip_width]}]
        set buffer_x [expr {$strip_x + [ord::microns_to_dbu [expr {$side_strip_width / 2}]]}]
        set buffer_y [expr {([$box yMin] + [$box yMax]) / 2 - $row_height / 2}]
    } else {
        error "port [$bterm getName] lies on no strip edge"
    }
    set port_net [$bterm getNet]
    set name [regsub -all {[][]} [$bterm getName] _]
    set inner_net [odb::dbNet_create $block "port_$name"]
    set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$name"]
    foreach iterm [$port_net getITerms] { $iterm connect $inner_net }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $inner_net
    } else {
        [$buffer findITerm A] connect $inner_net
        [$buffer findITerm Y] connect $port_net
    }
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    incr count
}
puts "PLACE: $count port buffers"

# RESET RETIMING
# The register at the port stands beside core_rst_n's buffer, and each
# corner register, with the inverter after it, right under its block's
# core_rst_n pin.
proc driver_of {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    error "[[$iterm getNet] getName] has no driver"
}
proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK}} { return $iterm }
    }
    error "[$inst getName] has no data input"
}
set corner_y [expr {[ord::microns_to_dbu $spine_height] - 2 * $row_height}]
set corner_registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm core_rst_n]
    set pin_x [lindex [$pin getAvgXY] 1]
    set cell [driver_of $pin]
    set offset 0
    while {![[$cell getMaster] isSequential]} {
        $cell setLocation [expr {$pin_x + $offset}] $corner_y
        $cell setPlacementStatus PLACED
        set offset [expr {$offset + [[$cell getMaster] getWidth]}]
        set cell [driver_of [input_of $cell]]
    }
    $cell setLocation [expr {$pin_x + $offset}] $corner_y
    $cell setPlacementStatus PLACED
    puts "PLACE: [$cell getName] at the southwest corner of [$inst getName]"
    lappend corner_registers $cell
}

# The middle stage stands at the east end of the strip, with the inverter
# after it.
set east_x [expr {$die_right - [ord::microns_to_dbu [expr {$side_strip_width + 2.0}]]}]
set cell [driver_of [input_of [lindex $corner_registers 0]]]
while {![[$cell getMaster] isSequential]} {
    $cell setLocation $east_x $corner_y
    $cell setPlacementStatus PLACED
    set cell [driver_of [input_of $cell]]
}
$cell setLocation [expr {$east_x - [[$cell getMaster] getWidth]}] $corner_y
$cell setPlacementStatus PLACED
puts "PLACE: [$cell getName] at the east end of the strip"

set reset_port [$block findNet port_core_rst_n]
foreach iterm [$reset_port getITerms] {
    set cell [$iterm getInst]
    if {![[$cell getMaster] isSequential]} continue
    set box [[lindex [[$block findBTerm core_rst_n] getBPins] 0] getBBox]
    $cell setLocation [expr {[$box xMax] + [ord::microns_to_dbu 1.0]}] \
        [expr {[ord::microns_to_dbu $port_buffer_height] + $row_height}]
    $cell setPlacementStatus PLACED
    puts "PLACE: [$cell getName] at the core_rst_n port"
}

# Any other cell from synthesis stands beside the cell that drives it.
set unplaced [lmap inst [$block getInsts] { expr {[$inst isPlaced] ? [continue] : $inst} }]
while {[llength $unplaced]} {
    set left {}
    foreach inst $unplaced {
        set driver [driver_of [input_of $inst]]
        if {[$driver isPlaced]} {
            $inst setLocation {*}[$driver getLocation]
            $inst setPlacementStatus PLACED
        } else {
            lappend left $inst
        }
    }
    if {[llength $left] == [llength $unplaced]} { error "[llength $left] cells have no placed driver" }
    set unplaced $left
}

global_connect
detailed_placement

# REPEATERS
# The shared reset and scan enable ports enter under instance 0 and run the
# length of a block to reach instance 1.
repair_design -max_wire_length $repeater_pitch
detailed_placement
check_placement
estimate_parasitics -placement
report_stage place

save_stage place
