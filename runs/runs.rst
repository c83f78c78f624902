Runs
====

One row for each run that decided something. Slack is setup at SS and hold at
FF, from the flow's own reports up to routing and from the sign-off command
after it. Area is standard cells by LEF, macros apart (26,089 um2).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first RTL, placement
     - 06c2186
     - placement
     - -38.2
     - -25,230
     - -8.3 (ideal clocks)
     - not judged
     - not judged
     - 8,550 (synthesis, Liberty)
     - first_synthesis_and_placement
   * - first RTL, global route
     - 06c2186
     - global route
     - -63.9
     - -28,377
     - +5.0
     - none
     - not judged
     - not recorded
     - first_synthesis_and_placement
   * - registered reset, split chain merge
     - 72cb267
     - placement
     - -6.6 before repair, +42.2 after
     - -67.9 before repair, 0 after
     - not judged
     - not judged
     - not judged
     - 10,084 (with scan)
     - first_synthesis_and_placement
   * - first whole sign-off
     - 3e550fa
     - sign-off
     - +3.5
     - 0
     - +6.5
     - none
     - 0 router, deck pass
     - 11,465 (placed)
     - first_signoff
   * - SRAM clock taps
     - ff7e9f0
     - routing
     - +19.6
     - 0
     - +10.0
     - none
     - 0 router
     - not recorded
     - sram_clock_taps
   * - abutment grid width
     - 9f5d0c8
     - routing
     - +26.8
     - 0
     - not recorded
     - none
     - 0 router
     - not recorded
     - block_width_abutment_grid
   * - second SRAM clock stage
     - 056f2eb
     - routing
     - +28.8
     - 0
     - +10.0
     - none
     - 0 router
     - not recorded
     - sram_second_clock_stage
   * - ECO stage on the routed block
     - e9aec76
     - ECO
     - +6.3
     - 0
     - +12.0
     - none
     - 0 router
     - +2,910 hold buffers
     - eco_first_run
   * - pair, first route
     - d8665af
     - routing (pair)
     - -493.6
     - not recorded
     - -533.5
     - none
     - 33 router
     - not recorded
     - pair_first_route
   * - pair, strip straps and boundary clocks
     - 5752dcf
     - GDS (pair)
     - -90.6 (sign-off, 2 endpoints)
     - not recorded
     - +28.4 (sign-off)
     - none
     - 0 router
     - not recorded
     - pair_strip_straps, pair_boundary_clocks
   * - second whole sign-off
     - 0347851, flow 056f2eb
     - sign-off
     - +34.8
     - 0
     - +6.7
     - none
     - 0 router, deck pass
     - 11,415 (placed)
     - second_signoff
   * - pair, first whole sign-off and netlist names
     - 4b30197
     - sign-off subsets (pair)
     - -94.4 (sign-off, 2 endpoints)
     - -165.4
     - +26.0 (sign-off)
     - none
     - 0 router, 0 markers
     - not recorded
     - pair_first_signoff
   * - pair, whole run on the rebuilt pair
     - 6bb8c2c
     - sign-off (pair)
     - -94.4 (2 endpoints)
     - -165.4
     - +26.0
     - none
     - 0 router, deck pass
     - not recorded
     - pair_first_signoff
   * - block with crossing inputs buffered at their pins
     - a852f65 (RTL of 0347851)
     - route, views, flat timing
     - +19.5 (global route)
     - 0
     - +10.0 (global route)
     - none
     - 0 router
     - not recorded
     - flat_timing_views
   * - pair with edge strips, retimed reset, own grid check
     - 0680d82
     - sign-off subsets (pair)
     - passes (slack subset)
     - 0
     - passes
     - none
     - 0 router
     - not recorded
     - pair_grid_drop
   * - block with the cut-spectrum fix, outline at RTL freeze
     - 37cef3d
     - sign-off subsets (block)
     - +16.1 (global route), slack passes
     - 0
     - +10.0 (global route)
     - none
     - 0 router
     - not recorded
     - cut_spectra_fix
   * - pair with balanced taps and per-corner repair
     - 16848f6
     - sign-off subsets (pair)
     - +11.4 (flow, extracted)
     - 0
     - +7.0 (flow, extracted, FF)
     - none
     - 0 router
     - not recorded
     - pair_rebuild
   * - release, block
     - 16848f6 (fresh clone)
     - sign-off, recorded
     - +29.6
     - 0
     - +2.5
     - none
     - 0 router, deck pass
     - 11,506 (placed)
     - release
   * - release, pair
     - 16848f6 (fresh clone)
     - sign-off, recorded (open on the VDD tool row)
     - see release
     - 0
     - see release
     - none
     - 0 router
     - not recorded
     - release
   * - ECO 1, first run
     - abbbc45
     - ECO stage, stopped in the sweep
     - not reached
     - 
     - not reached
     - 
     - not reached
     - 
     - eco1
   * - ECO 1, new cells started at the mean of all their nets
     - abbbc45
     - ECO stage, routed
     - +26.5 (flow, extracted)
     - 0
     - -0.4 (flow, extracted, FF; a released SI path)
     - none
     - 0 router
     - 185 cells added
     - eco1
   * - ECO 1, new cells started at their signal nets
     - abbbc45
     - sign-off subsets (ECO level)
     - +29.8
     - 0
     - +0.9
     - none
     - 0 router
     - 11,528 (placed)
     - eco1
   * - ECO 1, only nets that gained or lost a pin routed again
     - 427cf54
     - sign-off subsets (ECO level); pair slack with its views
     - +29.2 (pair +6.5)
     - 0
     - +1.7 (pair +10.3)
     - none
     - 0 router
     - 181 cells added
     - eco1
   * - release 1.1, block 1.0
     - aa5ffd4 (fresh clone)
     - sign-off, recorded
     - +29.6
     - 0
     - +2.5
     - none
     - 0 router, deck pass
     - 11,506 (placed)
     - release_1_1
   * - release 1.1, ECO level
     - aa5ffd4 (fresh clone), release run at 1b724d9
     - sign-off, recorded and released
     - +29.2
     - 0
     - +1.7
     - none
     - 0 router, deck pass
     - 11,527 (placed)
     - release_1_1
   * - release 1.1, pairs 1.0 and 1.1
     - aa5ffd4 (fresh clone)
     - sign-off, recorded (open on the VDD tool row)
     - +6.7 and +6.5
     - 0
     - +10.3
     - none
     - 0 router, deck pass
     - not recorded
     - release_1_1
   * - ECO 2, nearest leaf, plain ECO route
     - before b19f84f
     - sign-off (ECO 2 level)
     - +27.2
     - 0
     - +2.0
     - none
     - 0 router; released wires moved by the router
     - 1,408 cells added
     - eco2
   * - ECO 2, every released wire held
     - before b19f84f
     - ECO stage, stopped at pin access
     - not reached
     - 
     - not reached
     - 
     - 49 spare pins without access
     - 
     - eco2
   * - ECO 2, fill under released M1, V1 and M2 kept, 12 rounds
     - before b19f84f
     - ECO stage, routed
     - +28.7 (flow, extracted)
     - 0
     - -2.4 (flow, extracted, FF)
     - none
     - 0 router
     - 1,408 cells added
     - eco2
   * - ECO 2, two flops a leaf, zones kept
     - b19f84f
     - sign-off (ECO 2 level)
     - +27.4
     - 0
     - +0.9
     - none
     - 0 router, deck pass; clock slew 64.5 ps at a spare flop
     - 1,408 cells added
     - eco2
   * - ECO 2, four flops a leaf, flops toward the leaves
     - ef4527f
     - ECO stage, routed; project checks
     - +28.5 (flow, extracted)
     - 0
     - -2.3 (flow, extracted, FF)
     - none
     - 0 router
     - 1,408 cells added
     - eco2
   * - release 1.2, blocks 1.0 and 1.1
     - 7e707bc (fresh clone)
     - sign-off, recorded
     - +29.6 and +29.2
     - 0
     - +2.5 and +1.7
     - none
     - 0 router, deck pass
     - 11,506 and 11,527 (placed)
     - release_1_2
   * - release 1.2, ECO 2 level
     - 7e707bc (fresh clone), release run at fb9a630
     - sign-off, recorded and released
     - +26.7
     - 0
     - +0.5 (SS), +1.8 (FF)
     - none
     - 0 router, deck pass
     - 11,715 (placed)
     - release_1_2
   * - release 1.2, pairs 1.0, 1.1 and 1.2
     - 7e707bc (fresh clone)
     - sign-off, recorded (open on the VDD tool row)
     - +6.7, +6.5 and +7.5
     - 0
     - +10.3
     - none
     - 0 router, deck pass
     - not recorded
     - release_1_2
   * - ECO 3, stage and level
     - 02c535b (stage), d288580 (level)
     - ECO 3 stage, sign-off of the level
     - +27.2
     - 0
     - +1.0 (SS), +1.8 (FF)
     - none
     - 0 router, deck pass
     - 11,715 (placed)
     - eco3
   * - release 1.3, ECO 3 level
     - 54fb73a (fresh clone), release run at d257507
     - sign-off, recorded and released
     - +27.2
     - 0
     - +1.0 (SS), +1.8 (FF)
     - none
     - 0 router, deck pass
     - 11,715 (placed)
     - release_1_3
   * - release 1.3, blocks 1.0, 1.1 and 1.2 and pairs 1.0 to 1.3
     - 54fb73a (fresh clone)
     - sign-off, recorded (pairs open on the VDD tool row)
     - pairs +6.7, +6.5, +7.5 and +7.5
     - 0
     - pairs +10.3
     - none
     - 0 router, deck pass
     - not recorded
     - release_1_3
   * - grade trial, release 1.3 RTL at 666.6 ps
     - bafa1d7
     - placement, then ECO stage
     - +39.2 (placed), +14.5 (ECO)
     - 0
     - +11.9
     - none
     - 0 router
     - not recorded
     - grade_first_placement
   * - grade run 1, spares at placement
     - bafa1d7
     - sign-off (bench and IR fail)
     - +20.2 (ECO)
     - 0
     - +11.4
     - none
     - 0 router
     - not recorded
     - grade_closure
   * - grade run 3, readiness patch, dense M5
     - 36f26cf, a4816aa
     - sign-off (LEF and crossing list fail)
     - +14.8 (sign-off)
     - 0
     - +5.9 (FF)
     - none
     - 0 router, deck pass
     - 11,937 (placed)
     - grade_closure
   * - grade run 6, released layout
     - ae4f9f9
     - sign-off, all but the record
     - +21.5 (sign-off)
     - 0
     - +11.8 (FF)
     - none
     - 0 router, deck pass
     - 12,106 (placed)
     - grade_closure
   * - release 1.5 run 1, both grades from RTL
     - 8498bff
     - sign-off (grade: drop on VSS fails)
     - +18.8 (block), +14.7 (grade) (ECO)
     - 0
     - +12.1, +10.8
     - none
     - 0 router
     - not recorded
     - release_1_5_closure
   * - release 1.5 run 2, row-end clock buffers moved
     - 6dbde93
     - project checks (grade: spares and port spread fail)
     - +21.9, +21.8 (ECO)
     - 0
     - +12.1, +12.0
     - none
     - 0 router
     - not recorded
     - release_1_5_closure
   * - release 1.5 run 4, released layouts
     - 35ebaf4, d5bb493
     - sign-off, all but the pairs' tool rows
     - +26.0 (block), +23.1 (grade) (sign-off)
     - 0
     - +9.0, +11.2 (FF)
     - none
     - 0 router, deck pass
     - 11,647 (block), 11,997 (grade), placed
     - release_1_5
