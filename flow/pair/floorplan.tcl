source $::env(FLOW_DIR)/pair/setup.tcl
set block [ord::get_db_block]

# BLOCKS WEST TO EAST
# Instance 0 lies west of instance 1, both R0, so that each east pin of
# instance 0 meets its west partner on instance 1.
set instances [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} \
    [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $block_master ? $inst : [continue]} }]]
if {[llength $instances] != 2} { error "expected two $block_master instances, found [llength $instances]" }
set master [[lindex $instances 0] getMaster]
set block_width [um [$master getWidth]]
set block_height [um [$master getHeight]]

set die_width [expr {2 * $block_width + 2 * $side_strip_width}]
set die_height [expr {$spine_height + $block_height + $bus_strip_height}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $::env(FLOW_TRACKS_TCL)
puts [format "FLOORPLAN: die %.3f x %.3f um, blocks %.3f x %.3f um" $die_width $die_height $block_width $block_height]

foreach inst $instances x [list $side_strip_width [expr {$side_strip_width + $block_width}]] {
    $inst setOrient R0
    $inst setLocation [dbu $x] [dbu $spine_height]
    $inst setPlacementStatus FIRM
}

# ROWS
# Rows under the blocks go, so that only the strips hold cells. The band of
# chain and timestamp pins is found here, because the grid keeps its via
# stacks out of it.
set blocks_top [expr {$spine_height + $block_height}]
set band_low [dbu $die_height]
set band_high 0
foreach iterm [[lindex $instances 0] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {[$box xMin] != [[[lindex $instances 0] getBBox] xMin]} continue
    set band_low [expr {min($band_low, [$box yMin] - [dbu $pin_band_margin])}]
    set band_high [expr {max($band_high, [$box yMax] + [dbu $pin_band_margin])}]
}
if {$band_high <= $band_low} { error "$block_master has no pins on its west edge" }
puts [format "FLOORPLAN: west and east pin band from %.3f to %.3f um" [um $band_low] [um $band_high]]

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set strip_sites [expr {[dbu $side_strip_width] / $site_width}]
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if {$row_y < [dbu $spine_height] || $row_y >= [dbu $blocks_top]} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    foreach x [list 0 [expr {[dbu $die_width] - [dbu $side_strip_width]}]] side {west east} {
        odb::dbRow_create $block ${name}_$side $site $x $row_y $orient HORIZONTAL $strip_sites $site_width
    }
}
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

source $::env(FLOW_DIR)/pair/power_grid.tcl

# PINS
# Each port copies its block pin straight out at the die edge: west or east of
# it across the side strips, under or over it across the south and north
# strips. A port shared by both blocks follows instance 0. The shapes are drawn
# by odb as exact copies of the block pins, which lie on the pair's tracks
# because the block's width and the strips are whole numbers of track pitches.
proc block_pin_shape {iterm} {
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set rect [$box getBox]
            $transform apply $rect
            return [list [$box getTechLayer] $rect]
        }
    }
    error "pin [[$iterm getMTerm] getName] has no shape"
}
proc block_pin_edge {iterm rect} {
    set box [[$iterm getInst] getBBox]
    set distances [list west [expr {[$rect xMin] - [$box xMin]}] east [expr {[$box xMax] - [$rect xMax]}] \
        south [expr {[$rect yMin] - [$box yMin]}] north [expr {[$box yMax] - [$rect yMax]}]]
    lindex [lsort -integer -stride 2 -index 1 $distances] 0
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm getInst] in $instances} { lappend pins [list [lsearch $instances [$iterm getInst]] $iterm] }
    }
    # A retimed port takes the place of its block pin on instance 0.
    if {![llength $pins]} {
        set iterm [[lindex $instances 0] findITerm [$bterm getName]]
        if {$iterm eq "NULL"} { error "port [$bterm getName] reaches no block" }
        set pins [list [list 0 $iterm]]
    }
    set iterm [lindex [lsort -integer -index 0 $pins] 0 1]
    lassign [block_pin_shape $iterm] layer rect
    set x1 [$rect xMin]
    set y1 [$rect yMin]
    set x2 [$rect xMax]
    set y2 [$rect yMax]
    switch [block_pin_edge $iterm $rect] {
        west {
            set x2 [expr {$x2 - $x1}]
            set x1 0
        }
        east {
            set x1 [expr {[dbu $die_width] - ($x2 - $x1)}]
            set x2 [dbu $die_width]
        }
        south {
            set y2 [expr {$y2 - $y1}]
            set y1 0
        }
        north {
            set y1 [expr {[dbu $die_height] - ($y2 - $y1)}]
            set y2 [dbu $die_height]
        }
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
    $pin setPlacementStatus FIRM
}

save_stage floorplan
