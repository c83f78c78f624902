# FLOORPLAN
set util 0.62                  ;# cells with scan plus macros, over the core
set aspect 2.0                 ;# core width over height
set cell_area 10091            ;# um2 of cells with scan at RTL freeze, which fixed the outline
set core_margin 2.16           ;# die edge to core, 8 rows
set macro_halo 2.16            ;# rows kept clear around every macro
set pin_gap 4.0                ;# between the pin edges of a facing pair
set back_gap 0.54              ;# between the backs of neighbouring pairs
set regfile_drop 10.8          ;# from the macro row down to the top of a 64x64 macro
set tap_distance 25
set row_min_width 10.0          ;# shorter row pieces beside macros are dropped

# PINS
set chain_band {0.10 0.90}     ;# chain and timestamp pins, as shares of the logic band
set chain_pitch 0.240          ;# between neighbouring chain pins, alternately on M4 and M6
set bus_span {0.20 0.45}       ;# AHB and interrupt pins, as shares of the core width
set bus_pitch 0.512
set spectrum_pitch 0.48        ;# between the twelve pins of one pixel
set west_pitch 0.256           ;# clock, reset and scan pins at the west end of the south edge
set west_start 1.2             ;# core_clk, from the west edge of the die
set strap_clearance 0.2        ;# pins keep this far from supply straps on their layer

# POWER GRID
# Pairs of VDD and VSS straps: layer, width, spacing, pitch, offset.
set straps {
    {M5 0.12  0.072 5.4  0.30}
    {M6 0.288 0.096 5.4  0.513}
    {M7 0.544 0.128 10.8 2.7}
}
set cut_pitch_m6_m7 {0.078 0.078}

# SCAN
set scan_chains 16
set fabric_chains 1            ;# the last chains; the SDC times their scan ports on fabric_clk
set fabric_ports {ahb_* fabric_rst_n}   ;# inputs of the fabric domain; all others are core

# PLACEMENT
set place_density 0.68
set place_seed 1

# CLOCK TREE
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_max_skew 15
set cts_clock_layer M5
set sram_tap_radius 40.0       ;# how far an SRAM clock buffer may reach for its tap
set hold_margin 10

# ROUTING
set pin_buffer BUFx2_ASAP7_75t_L
set pin_buffer_reach 4.0      ;# um from a crossing input pin to its first cell
set signal_layers M2-M7
set clock_layers M4-M7
set fill_cells {DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
