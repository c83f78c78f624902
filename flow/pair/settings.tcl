# FLOORPLAN
# The strip under the blocks holds the clock spine and the port buffers. Its
# height is a multiple of the rows and of every horizontal track pitch, so
# that the blocks' west and east pins stay on the pair's tracks. The strip
# over the blocks carries fabric_clk and fabric_rst_n from instance 0's pins
# to instance 1's, since the blocks close M1 to M7 and the north pins can only
# be reached from above.
set block_master rinjani_pke
set spine_height 17.28
set bus_strip_height 8.64
set side_strip_width 8.64      ;# five steps of the 1.728 um abutment grid
set pin_band_margin 1.08       ;# rows left out above and below the west and east pins
set tap_distance 25

# POWER GRID
# Pairs of VDD and VSS straps: layer, width, spacing, pitch, offset. The M8
# offset puts VDD 10.8 um above the blocks' south edge and VSS 10.8 um above
# each VDD strap, where the blocks expect the chip's M8. The strips' M7 straps
# are taken from the blocks' own M7 supply pins.
set straps {
    {M8 1.6 9.2 21.6 6.48}
    {M9 1.6 9.2 21.6 2.7}
}
set rail_width_m2 0.090
set south_ground_strap 2.16     ;# centre of the extra VSS strap on M8 in the south strip
set pin_lane_clearance 0.2     ;# from a block's vertical pin to any strip via stack on its layer
set side_rail_strap_width 0.378
set side_rail_strap_spacing 0.4
set side_rail_strap_pitch 1.9
set side_rail_strap_inset 0.3  ;# from the strip's edges to its two groups of M3 strap pairs
set cut_pitch_m6_m7 {0.078 0.078}
set cut_pitch_m7_m8 {0.114 0.114}
set cut_pitch_m8_m9 {0.114 0.114}

# PLACEMENT
set port_buffer BUFx4_ASAP7_75t_L
set port_buffer_height 1.08    ;# four rows inside the strip's outer edge, outside the spine

# CLOCK SPINE
set spine_root_buffer BUFx12f_ASAP7_75t_L
set spine_buffer BUFx8_ASAP7_75t_L
set spine_repeater_pitch 90.0
set spine_row 3.24             ;# height of the spine's buffers above the strip's outer edge
set setup_margin 10            ;# ps at SS on the extracted routes, as the sign-off read 5 ps less
set hold_margin 3               ;# ps at the fast corner
set hold_buffer BUFx2_ASAP7_75t_L
set hold_rounds 4
set tap_buffer BUFx4_ASAP7_75t_L
set tap_max_buffers 40
set tap_tolerance 8            ;# ps under the blocks' mean register arrival
set tap_rounds 3

# REPEATERS
set repeater_pitch 80.0        ;# longest unbuffered wire on the long reset and scan enable nets

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set fill_cells {DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
