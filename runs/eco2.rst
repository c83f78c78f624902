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
lies on the released ``scan_in[5]`` path of ECO 1's record.

The sign-off figures, the clock tree and the Liberty differences are added
below from the run of the released layout.

.. image:: eco2_layout.png
   :width: 100%

The spares are drawn in black, three pixels larger than their size. The
gates of each module gather around its centre, and the flops lie on
M2-clear fill between the centre and the nearest permitted leaf.
