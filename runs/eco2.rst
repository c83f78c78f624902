ECO 2: spare cells in the routed release 1.1 block
=================================================

ECO 2 adds 88 modules of 16 spare cells to ECO 1's routed layout
(``make eco2``). The plan script places the module centres over the
core-clock registers and lists the permitted clock leaves, a second script
marks the fill that released wires cross, and three layout sessions place
the spares, route their nets and time the result. The runs below were made
on this machine from the working tree before each named commit, in build
folders of their own, and each one's layout was read with the sign-off
command or the project's checks.

Runs of the stage
-----------------

**Nearest leaf, plain ECO route.** The first layout joined each spare flop to
its nearest permitted leaf and routed the tie nets and leaves with the
router's incremental ECO. Its whole sign-off run failed only ``rebuilt``
(the release 1.1 Liberty) and ``record`` (no row yet), with setup +27.2 ps
and hold +2.0 ps. Two faults showed in the layout, though:

- where the permitted leaves are sparse, at the east end of the block, two
  leaves gathered 20 and 16 spare flops with up to 45 um of wire each, and
  the ``spec_data`` inputs captured on them moved by about 17 ps at SS in
  the Liberty views;
- the router had moved released wires to clear its own violations. In a
  trial with the same routing and two flops a leaf, a comparison of the
  routed nets against ECO 1's DEF found 424 released signal nets and 106
  clock nets with other wires, some of them on M5 to M7 far from any spare.

**Every released wire held.** The routing session now turns every released
net's wires into special shapes, which the router must keep clear of, and
routes only the tie nets and the leaves that gained a flop. That stopped at
once::

    [ERROR DRT-0073] No access point for spare_13_dff_0/CLK (SDFHx1_ASAP7_75t_L).
    49 pins have none (...)

Placing the cells of the shut-in pins again, with their sites kept filled,
converged in eight rounds, but the route then ended with 385 violations on
M2, 288 of them shorts, and extraction refused the layout (``102 faults of
the layout``). The scan flop has M2 shapes across its whole height,
and the legalizer had put flops on fill that released M2 wires crossed.

**Fill marked under released wires.** A script now marks the fill that
released M1 and V1 shapes cross (51,735 of 102,369 fill cells) and the fill
that released M2 crosses (19,119 more). The flops are legalized with both
kept, the gates with the first kept. The legalizer then moved flops up to
54 um to find M2-clear fill, so the plan now gives each flop its place, on
M2-clear fill outside the zones. The tie nets are routed first on M2 and M3,
then the leaves, each route followed by a new round wherever a spare pin has
no access or a violation is left beside a spare. The first such run took 12
rounds and left no violation, and its DEF differs from ECO 1's in the 88 new
tie nets and the rerouted leaves alone.

**Leaf layers.** Routed on M2 to M7, the leaves moved the west and east port
registers' clock by 3.2 ps at SS (``ts_out[21]``: clock network delay 295.1
to 298.3 ps), through coupling of the new leaf wires into the clock trunks.
Routed on M2 and M3 it went back to 295.2 ps.

**Flops per leaf.** We timed the layout at SS with the flow's timer and
compared every register's clock arrival with ECO 1's:

.. list-table::
   :header-rows: 1

   * - leaf rule
     - leaves routed
     - registers moved over 1 ps / 3 ps / 5 ps
     - largest move
     - longest spare clock wire
   * - nearest leaf, no limit
     - 48
     - 670 / 174 / 73
     - +26.3 ps (``beat_data[179]``)
     - 46 um
   * - at most two flops a leaf
     - 99
     - 1,612 / 605 / 134
     - +10.3 ps
     - 62 um
   * - at most two, flops placed toward the leaves
     - 97
     - 1,593 / 475 / 65
     - +8.9 ps
     - 54 um
   * - at most four, flops placed toward the leaves (released)
     - 69
     - 1,053 / 297 / 95
     - +10.6 ps (``beat_data[52]``)
     - 44 um

The whole sign-off run of a layout with two flops a leaf (the second row
with the zones added) failed ``clocks``: the clock edge at
``spare_87_dff_0``, at the end of a long leaf wire on M2 and M3, took
64.5 ps at TT against the limit of 60 ps, while every other check passed. With four flops a leaf the clock
tree check at TT gives insertion 245.3 ps, skew 23.1 ps and a worst edge of
52.2 ps on a released buffer, release 1.1's figures.

Result
------

The released stage ran 12 rounds (11 of them placed cells again), in about
two and a half minutes::

    eco2: spares added 1408 in 88 modules, leaf nets to route 69, tie nets 88
    eco2: start cells moved 0, resized 0, missing 0
    eco2_route: 79008 nets held with 1491811 shapes, 88 tie nets and 69 leaf nets to route
    splice: 88 nets of .../eco2_ties.txt copied, highest layer M3
    splice: 69 nets of .../eco2_leaves.txt copied, highest layer M3

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO 2
   * - setup WNS at SS (flow's timer, extracted)
     - +27.5 ps
     - +28.5 ps
   * - hold WNS at FF (flow's timer, extracted)
     - -1.4 ps
     - -2.3 ps
   * - cells added, resized, moved
     - 
     - 1,408, 0, 0
   * - nets routed again
     - 
     - 157 (88 tie nets, 69 leaves)
   * - router violations
     - 0
     - 0

The flow's hold figure reads ``scan_en`` free, as the flow keeps it, and
lies on the released ``scan_in[5]`` path of ECO 1's record. A one-off
comparison of the NETS section of the final DEF with ECO 1's, net by net,
found 88 new nets (the tie nets), 69 nets with other wires (the leaves) and
no other net changed.

Sign-off
--------

The whole sign-off run of the released layout (``build/signoff/eco2_full4``,
working tree of ef4527f with the goal on rerouted nets not yet in the
configuration) passed 30 checks and failed only ``record``, which has no row
for a new level before ``--record``::

    PASS  frozen       6 of 6 items passed, 172 s
            note: netlist: frozen.except allows 1408 changes
    PASS  clocks       16 of 16 items passed, 840 s
    PASS  drc          3 of 3 items passed, 1098 s
    PASS  mutants      2 of 2 items passed, 1152 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... cells_added=1408 cells_moved=0 cells_resized=0 nets_rerouted=157 ...

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup WNS at SS / TT / FF, func
     - +29.2 / +125.2 / +158.1 ps
     - +26.7 / +126.1 / +158.1 ps
   * - hold WNS at SS / TT / FF
     - +3.7 / +3.3 / +1.7 ps
     - +0.5 / +2.7 / +1.8 ps
   * - clock latency, skew, port skew (sign-off, SS)
     - 280.8, 21.1, 7.6 ps
     - 281.0, 26.8, 15.4 ps
   * - core_clk insertion, skew, port registers (clock tree check, SS)
     - 321.9, 29.8, 7.8 ps
     - 321.9, 29.9, 7.8 ps
   * - the same at TT
     - 245.2, 22.9, 8.2 ps
     - 245.3, 23.1, 8.2 ps
   * - power at TT
     - 97.71 mW
     - 98.16 mW
   * - static drop
     - 0.76% (5.34 mV)
     - 0.77% (5.42 mV)
   * - placed cells, cell area
     - 70,405, 11,527 um2
     - 71,813, 11,715 um2
   * - mutants, all and control
     - 96.7%, 95%
     - 96.7%, 95%

The hold figure at SS fell by 3.2 ps, on the released path from
``scan_in[5]`` to the scan input of ``u_centroid.queue_pixel[0][5]``, whose
capture leaf ``clknet_leaf_259_core_clk`` took the two flops of module 23
within 1.2 um of its registers. Their load delays the capture edge. The path
still meets hold by 0.5 ps. A rule that kept spare flops off the leaves of
registers with little hold slack would have kept it, and is not in this
release. The sign-off command's port skew counts the spare flops among the
registers beside the ports, and at 15.4 ps is within its bar; the project's
check of the west and east port registers alone is unchanged at 7.8 ps.

Liberty against release 1.1
---------------------------

``scripts/compare_views.py`` compares each table of the 1.2 views with the
1.1 one at the 1.1 table's points::

    tables: 3472 compared, 0 in one view only, 457 beyond 0.5 ps and 1%   (SS)
       13.79 ps   131 tables  spec_data[*] hold_rising from core_clk
       13.25 ps   202 tables  spec_data[*] setup_rising from core_clk
        5.83 ps     1 tables  spec_first hold_rising from core_clk
        5.83 ps     2 tables  spec_valid hold_rising from core_clk
        1.68 ps     2 tables  scan_in[*] setup_rising from core_clk
        1.14 ps     2 tables  ahb_hwdata[*] setup_rising from fabric_clk

At TT the largest change is 10.9 ps and at FF 9.3 ps, on the same inputs.
125 of the ``beat_data`` registers that capture ``spec_data`` sit on 15 of
the leaves that gained spare flops, so their clock edge, and with it the
inputs' setup and hold window, comes up to about 10 ps later. The ``chain_*``
and ``ts_*`` arcs, which the pair's crossings use, stay within the
tolerance, and flat timing of the pair with the 1.2 views agrees with the
views within 0.6 ps at every corner. The sign-off command's own comparison
fails on the first template whose table points differ, so release 1.2 has
its own views under ``views_1.2/``.

Project checks
--------------

On the released layout: the spare check passes every rule (88 modules of
16, every input on its own tie net, no output connected, no spare on a
chain, every flop clock on a permitted leaf, every core-clock register
within 16.3 um of a module, no spare in a zone), and its twelve must-fail
cases fail as they should. The spare flops need M2-clear fill, and 847 core-clock
registers beside the macro row are farther than 20 um from the nearest
spare flop, 38.3 um at worst (``u_cal_mem.mem_read_data[175]``); the check
prints that as a note, not a rule. The clock pin check passes on all 176
spare flops and fails on its three must-fail copies; the floorplan check and
scan shift pass with the 176 spare flops left out, and fail on a used spare
off every chain; the stage stops on a start DEF with one coordinate changed;
the flow check finds no unrouted net and no router violation in either
route; and the ECO 2 netlist is proved equal to the patched RTL.

.. image:: eco2_layout.png
   :width: 100%

The spares are drawn in black, three pixels larger than their size. The
gates of each module gather around its centre, and the flops lie on
M2-clear fill between the centre and the nearest permitted leaf.
