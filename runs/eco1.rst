ECO 1 on the routed release 1.0 block
=====================================

ECO 1 adds the full-scale pixel flag to the routed database of release 1.0
(``make eco1``). Synthesis of the patched RTL gave 55,715 standard cells
against the release's 56,157, and the derivation script found what the
specification predicts::

    sinks compared 18751, changed 8, new registers 14
    changed  u_chain.g_local[0].stored[127]$_SDFF_PP0_ D      (and entries 1 to 7)
    new      u_spec_in.slot_clipped[0]$_SDFFE_PP0P_ DFFHQNx1_ASAP7_75t_L beside u_spec_in.start_wait[0]$_SDFFE_PP0P_
    new      u_tracker.pending_clipped$_SDFFE_PP0P_ DFFHQNx1_ASAP7_75t_L beside u_tracker.pending_cut$_SDFFE_PP0P_
    new      u_chain.end_queue_clipped[3]$_SDFFE_PP0P_ DFFHQNx1_ASAP7_75t_L beside u_chain.end_queue_cut[3]$_SDFFE_PP0P_
    cone cells 152, cone starts 233
    cells to add 166

Buffers in the patched cones are left out, because the patched synthesis
had buffered its own reset and select fanout (eight BUFx24 among 16 buffers),
which the released block already drives through its own trees.

Runs of the stage
-----------------

The first run stopped in the sweep of released cells left without load::

    Error: eco1.tcl, 146 dbNet_getBTerms: the object was destroyed.

All eight changed registers had one old data net, so the sweep met it eight
times and read it after it was destroyed. The sweep now keeps net names and
looks each one up again.

The second run completed, but the legalizer moved six new cells far from
their start::

    [WARNING DPL-9537] On the routed layout 6 cell(s) moved over 12 rows,
    u_chain.end_queue_clipped\[6\]$_SDFFE_PP0P_ by 7.1 um

A new register's start was the mean place of every cell on its nets, which
took in its clock leaf and the scan enable tree that spans the block, so the
start lay towards the block's centre. Clock, scan enable and reset nets, and
any net of more than 24 pins, now give no start. The third run moved no new
cell more than 4.6 um and passed the sign-off checks that were run on it
(frozen, equivalence, slack, electrical, routing and the whole run below).

The third run still routed every net of a changed or neighbouring register
again, 466 in all, among them the gated clock leaves of the eight local words
and the scan enable nets, whose pins had not changed. Its Liberty views also
showed the crossing inputs into the block slower than release 1.0's, by up to
9.0 ps at SS on ``chain_in_data[62]``. That input's released wire did not
move: its net ``net228`` kept the same route, an 87 um run on M6 along
y = 28.6 um, and its capacitance rose from 12.2 to 15.5 fF, the coupling of
new wires routed beside it. The fourth run, which the release takes, routes
only the nets that gained or lost a pin (the nets of new cells and the old
data net of the changed registers), 442 by sign-off's count. The difference
on the crossing inputs fell to 6.4 ps at SS, 4.6 at TT and 3.3 at FF, and the
pair with the ECO'd views still meets setup and hold (below).

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO 1
   * - setup WNS at SS (sign-off)
     - +29.6 ps
     - +29.2 ps
   * - hold WNS at FF (sign-off)
     - +2.5 ps
     - +1.7 ps
   * - setup WNS at SS (flow's timer, extracted)
     - +26.3 ps
     - +26.0 ps
   * - hold WNS at FF (flow's timer, extracted)
     - -0.4 ps
     - -0.4 ps
   * - new and changed registers, setup at SS / hold at FF
     - 
     - +87.7 ps / +29.8 ps
   * - cells added, resized, moved, removed
     - 
     - 181, 0, 0, 1
   * - nets rerouted (sign-off's count)
     - 
     - 442
   * - router violations
     - 0
     - 0
   * - static drop
     - 0.76%
     - 0.76%
   * - core_clk insertion, skew, port registers at SS
     - 321.8, 30.0, 8.2 ps
     - 321.9, 29.8, 7.8 ps

The 181 cells are the 152 cone cells, the 14 registers, one buffer that
repair added for slew and 14 hold buffers, within the ceiling of 332. The one
removed cell is ``_099122_``, the NOR2 that gave bit 127 from the distance
flag alone, listed under the frozen check's exceptions. The flow's -0.4 ps of
hold is on ``u_centroid.queue_pixel[0][5]`` from ``scan_in[5]``, a path that
the ECO leaves alone, with ``scan_en`` free as the flow keeps it. Sign-off
times that path as its worst hold at FF in both modes, +1.7 ps against
+2.5 ps in the release (+0.9 ps after the third run), because the extraction
of the neighbouring rerouted wires moved it.

The whole sign-off run on the third run's database passed every check but the
record, which a level's first run has no row for::

    PASS  frozen       5 of 5 items passed, 201 s
    PASS  mutants      2 of 2 items passed, 506 s
    PASS  ir           2 of 2 items passed, 615 s
    PASS  drc          3 of 3 items passed, 618 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rinjani_pke_eco1: run once with --record, and commit it
    SIGNOFF FAIL rinjani_pke_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

On the fourth run's database the subset that the change can move passed::

    PASS  frozen       5 of 5 items passed, 148 s
    PASS  equiv        6 of 6 items passed, 202 s
    PASS  slack        36 of 36 items passed, 318 s
    PASS  routing      6 of 6 items passed, 437 s
    PASS  ir           2 of 2 items passed, 638 s
    figures: ... setup_slack_ns=0.029183 hold_slack_ns=0.001725

The ECO'd LEF and pin order came out equal to the released ones byte for
byte. Flat timing of the pair with the ECO'd views agrees within 0.6 ps at
every corner, and the project's checks pass on the ECO'd layout:
floorplan and scan (15,444 scan flops on 16 chains), clock tree at three
corners and both modes, SLVT 6.7%, utilization 61.85%, scan shift, unknowns
after reset on the patched RTL, the flow check (0 unrouted nets, 0 router
violations) and the new clock pin check. The routed netlist is proved equal
to the patched RTL.

.. image:: eco1_layout.png
   :width: 100%

The new cells are drawn in black, five pixels larger than their size. They lie
along the south edge under the beat registers, in the tracker, and beside the
result chain's end record queue.

Bench of release 1.1
--------------------

The bench patch adds the run ``saturation`` and teaches the model the new
rule. On the patched RTL all twelve runs end BENCH PASS, and ``saturation``
fails 23 checks on the release 1.0 RTL. None of the eleven released runs
sends a pixel at 4095, so only ``saturation`` reaches the new bit. The 1.1
pair's twelve runs were also run directly in the simulator on the patched
block and pass, and again in the pair's whole run.

Coverage and mutants of the ECO level, run with the command's default draw
and two others:

.. list-table::
   :header-rows: 1

   * - draw
     - lines, branches
     - mutants, all
     - mutants, control
   * - default
     - 100% (1,148 of 1,148), 99.7%
     - 29 of 30
     - 19 of 20
   * - seed 2
     - 
     - 28 of 30
     - 20 of 20
   * - seed 3
     - 
     - passes
     - 12 of 20, under the 70% bar

Every survivor lies in release 1.0 logic: reset values and clock gate enables
in ``pke_ahb_regs``, ``pke_centroid``, ``pke_cdc``, ``pke_cal_mem`` and
``pke_chain``, two adder tree bits in ``pke_lane``, and the clock gate's test
pin. They are listed here as weaknesses of the release 1.0 bench and have no
new test. The one mutant drawn in the new logic, the write address bit of the
end record queue's new bit, was set aside by the command's rule for memory
address bits; inverted by hand in a copy of the RTL, it fails ``saturation``
with 21 mismatches. The only branch never taken is the else of
``pke_ahb_regs.sv`` line 151.
