# SUPPLY NETS
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRIP AND TOP GRID
# Rails on M1 and M2 in the strips, straps on M8 and M9 over the whole pair.
# The pin lanes (below) leave the south strip's rails up to 54 um between via
# stacks, so the M2 rails are five times the M1 rails' width, which took the
# strip's worst drop from 1.51% to 0.61%.
# Each strap pair starts with VDD, so the M8 straps cross the blocks where
# the blocks' own drop analysis feeds them: VDD 10.8 um above the blocks'
# south edge, VSS 10.8 um above that. Left to itself the grid put VSS first
# and swapped the two.
define_pdn_grid -name top -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width_m2 -followpins
foreach strap $straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset \
        -starts_with POWER
}

# The regular M8 pattern leaves the south strip a VDD strap inside it and its
# VSS strap on the blocks' edge, so one more VSS strap runs low in the strip.
add_pdn_stripe -grid top -layer M8 -width [lindex $straps 0 1] -pitch [lindex $straps 0 3] \
    -offset $south_ground_strap -number_of_straps 1 -nets VSS

# STRIP STRAPS ON M7
# The strips' M7 straps lie straight under and over each block's own M7
# supply pins, with their width, spacing and pitch. The block keeps its M7
# signal pins clear of those straps, and the ports copy the pins, so the strip
# straps miss the ports too. One pitch counted from the die's west edge would
# not, because the block width is no multiple of 10.8 um.
proc supply_spans {master layer_name} {
    set spans {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} continue
                lappend spans [list [$box xMin] [$box xMax] [$mterm getSigType]]
            }
        }
    }
    lsort -integer -index 0 -unique $spans
}

set spans [supply_spans $master M7]
if {[llength $spans] < 4 || [llength $spans] % 2} { error "$block_master has [llength $spans] M7 supply straps" }
lassign [lindex $spans 0] first_low first_high first_type
set strap_width [expr {$first_high - $first_low}]
set strap_spacing [expr {[lindex $spans 1 0] - $first_high}]
set strap_pitch [expr {[lindex $spans 2 0] - $first_low}]
foreach span $spans index [lsearch -all $spans *] {
    set expected [expr {$first_low + $index / 2 * $strap_pitch + $index % 2 * ($strap_width + $strap_spacing)}]
    if {[lindex $span 0] != $expected || [lindex $span 1] - [lindex $span 0] != $strap_width} {
        error "$block_master M7 supply strap at [um [lindex $span 0]] um breaks the pitch"
    }
}
set strap_count [expr {[llength $spans] / 2}]
puts [format "POWER GRID: %d M7 strap pairs a block, %.3f um wide, %.3f um apart, pitch %.3f um, first at %.3f um" \
    $strap_count [um $strap_width] [um $strap_spacing] [um $strap_pitch] [um $first_low]]
foreach inst $instances {
    set origin [lindex [$inst getOrigin] 0]
    add_pdn_stripe -grid top -layer M7 -width [um $strap_width] -spacing [um $strap_spacing] \
        -pitch [um $strap_pitch] -offset [um [expr {$origin + $first_low}]] -number_of_straps $strap_count \
        -starts_with [expr {$first_type eq "GROUND" ? "GROUND" : "POWER"}]
}

# The west and east strips get one M7 strap pair each, with the blocks'
# width and spacing, centred in the strip, and two groups of two M3 strap
# pairs, one each side of the M7 pair, that join the rails. In the band of west and east pins the port wires run straight
# in on M4 and M6, so the stacks from the rails to M7 are taken out there
# (below), and the band's rails draw through the M3 straps from the rows
# above and below it.
set pair_width [expr {2 * $strap_width + $strap_spacing}]
foreach strip_x [list 0 [expr {[dbu $die_width] - [dbu $side_strip_width]}]] {
    add_pdn_stripe -grid top -layer M7 -width [um $strap_width] -spacing [um $strap_spacing] \
        -pitch [um [expr {2 * $pair_width}]] -number_of_straps 1 \
        -offset [um [expr {$strip_x + ([dbu $side_strip_width] - $pair_width) / 2}]] -starts_with POWER
}

set group_width [expr {$side_rail_strap_pitch + 2 * $side_rail_strap_width + $side_rail_strap_spacing}]
foreach strip_x [list 0 [expr {$die_width - $side_strip_width}]] {
    foreach group_x [list $side_rail_strap_inset [expr {$side_strip_width - $side_rail_strap_inset - $group_width}]] {
        add_pdn_stripe -grid top -layer M3 -width $side_rail_strap_width -spacing $side_rail_strap_spacing \
            -pitch $side_rail_strap_pitch -number_of_straps 2 -offset [expr {$strip_x + $group_x}] -starts_with POWER
    }
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# BLOCKS
# The M8 straps cross the blocks' M7 supply pins. The default vias there break
# the cut spacing, so the pitch is given.
define_pdn_grid -name blocks -voltage_domains CORE -macro -cells $block_master
add_pdn_connect -grid blocks -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8

pdngen

# PIN LANES
# A block keeps its M5 pins clear of its M5 straps only, so some of them lie
# under a strip strap, where the via stacks from the rails to M7 would block
# the pin and its straight way to the port. Every vertical signal pin on a
# block's south or north edge gets a lane across its strip, as wide as the pin
# plus the clearance, and each stack that reaches into a lane on the pin's
# layer is taken out down to the rail. The strap keeps its other stacks.
set lanes {}
foreach inst $instances {
    set outline [$inst getBBox]
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getDirection] ne "VERTICAL"} continue
                set rect [$box getBox]
                $transform apply $rect
                set x1 [expr {[$rect xMin] - [dbu $pin_lane_clearance]}]
                set x2 [expr {[$rect xMax] + [dbu $pin_lane_clearance]}]
                if {[$rect yMin] == [$outline yMin]} {
                    lappend lanes [list [$layer getName] $x1 0 $x2 [$rect yMax]]
                } elseif {[$rect yMax] == [$outline yMax]} {
                    lappend lanes [list [$layer getName] $x1 [$rect yMin] $x2 [dbu $die_height]]
                }
            }
        }
    }
}

foreach strip_x [list 0 [expr {[dbu $die_width] - [dbu $side_strip_width]}]] {
    foreach layer {M4 M6} {
        lappend lanes [list $layer $strip_x $band_low [expr {$strip_x + [dbu $side_strip_width]}] $band_high]
    }
}

proc in_lane {layer_names x1 y1 x2 y2} {
    global lanes
    foreach lane $lanes {
        lassign $lane name lane_x1 lane_y1 lane_x2 lane_y2
        if {$name ni $layer_names} continue
        if {$x1 < $lane_x2 && $x2 > $lane_x1 && $y1 < $lane_y2 && $y2 > $lane_y1} { return 1 }
    }
    return 0
}
proc via_of {box} {
    expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}
}
proc stack_point {box} {
    if {[$box isVia]} { return [join [$box getViaXY] ,] }
    return [expr {([$box xMin] + [$box xMax]) / 2}],[expr {([$box yMin] + [$box yMax]) / 2}]
}

set stack_top_level [[[[ord::get_db] getTech] findLayer M7] getRoutingLevel]
set removed 0
foreach net_name {VDD VSS} {
    set boxes {}
    foreach swire [[$block findNet $net_name] getSWires] { lappend boxes {*}[$swire getWires] }

    # Stacks that reach into a lane
    set blocked {}
    foreach box $boxes {
        if {[$box isVia]} {
            set via [via_of $box]
            set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } elseif {[$box getWireShapeType] eq "DRCFILL"} {
            set names [list [[$box getTechLayer] getName]]
        } else {
            continue
        }
        if {[in_lane $names [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            dict set blocked [stack_point $box] 1
        }
    }

    # Every level of those stacks, up to the via onto M7
    foreach box $boxes {
        if {![dict exists $blocked [stack_point $box]]} continue
        if {[$box isVia]} {
            if {[[[via_of $box] getTopLayer] getRoutingLevel] > $stack_top_level} continue
        } elseif {[$box getWireShapeType] ne "DRCFILL"} {
            continue
        }
        odb::dbSBox_destroy $box
        incr removed
    }
}
puts [format "POWER GRID: %d pin lanes, %d stack shapes taken out of them" [llength $lanes] $removed]
