Release 1.5 closure runs
========================

Both grades were built again from RTL with the crossing patches, by the
grade's stage rules, on this machine at eight threads. The first run of
each (commit 8498bff) reached the sign-off command; the repairs below then
went in at the clock tree and ECO stages, and each run was
judged by the sign-off command's items and the project's checks on its
final layout. Slack is the flow's own after the ECO stage, setup at SS with
the stage SDC's 30 ps spectrum margin and hold at FF.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - 1.35 GHz block (setup / hold, ps)
     - 1.5 GHz grade (setup / hold, ps)
     - what failed
   * - 1
     - 8498bff
     - +18.8 / +12.1
     - +14.7 / +10.8
     - grade: sign-off ``ir`` (VSS 1.32%); block: nothing
   * - 2
     - 6dbde93
     - +21.9 / +12.1
     - +21.8 / +12.0
     - grade: spare check (f), (g), (h); clock tree port spread 20.5 ps
   * - 3
     - not committed
     - +18.4 / +10.3
     - +18.3 / +10.8 (the tree stage's repairs alone)
     - grade: clock tree port spread 21.7 ps
   * - 4
     - 35ebaf4
     - +18.4 / +10.3
     - +18.3 / +10.8
     - nothing in the project's checks or the grade's drop

**Static drop on VSS.** The grade's run 1 failed the sign-off drop on VSS::

    FAIL  ir           1 of 2 items passed, 1080 s
            fail drop/VSS: 1.3239 % (at most 1), 9.27 mV at sram_clock_buffer_17 (254.286, 73.98)

``sram_clock_buffer_17`` and ``_18`` drive the write and read clocks of the
fourth 64x64 macro, share the VSS rail at y 73.98 um and stood at the east
end of their rows against the macro's halo. The grade's move under the
nearest VDD strap had aimed at the strap at x 256.45 um, under the halo, and
legalization left them 3.2 um east of the strap at 251.05 um, the last that
their rail reaches. The drop along the rail rose from 3 mV at 250.7 um to
9.3 mV at the buffers. Run 2 moves such buffers to the nearest strap within
their row, clear of every halo and blockage. The first version moved every
clock buffer more than 0.5 um from a strap (153 on the grade), which took
the worst drop to 0.60% on VSS and 0.53% on VDD; runs 3 and 4 keep the move to
buffers whose nearest strap lies in a keepout (7 on the grade, 3 on the
block), so that the tree that the port drivers were balanced on moves as
little as it can.

**Spare modules.** Run 2's grade failed the spare check on three lane
registers (``g_lane[1].u_lane.gain[3]``, ``[6]`` and ``[7]``, 20.7 to
23.6 um from the nearest spare flop) and on two cells of module 58 inside
the west port register row at y 42.93 um, which ``u_chain.west_data[118]``
and ``[94]`` span from x 225.8 to 254.4 um. The plan is made on the global
placement with 2 um of its 20 um reach kept in hand, and the place stage's
legalization and repair moved ``gain[6]`` 5.3 um west after it. Runs 3 and 4 run
the spare check at 18.5 um at the end of the clock tree stage and shifts the
modules that it names, towards the register or two rows clear of the zone,
until it passes: modules 02, 03, 05 and 58 in two rounds on the grade, none
on the block.

**Port spread.** Run 2's grade had the west and east port registers within
20.5 ps of each other at SS against the 20 ps limit, and run 3 within
21.7 ps. In run 3 all but one stood within 8.8 ps; ``u_chain.ts_west_strobe``
hangs alone on the core leaf ``clkbuf_leaf_281_core_clk`` and came 17.6 ps
after the mean once routed, which the tree stage's balance on placement
estimates did not see. Run 4's ECO stage moves a port register that is alone on its driver and more than
6 ps off the routed mean to the ungated core leaf within 25 um whose sinks
are nearest that mean, and routes the two nets again. A leaf that clocks a
spare flop is left out: in a first version the block's ``chain_out_valid``
(6.2 ps off) took the leaf of spare modules 69 and 73, and the spare check
in CI refused their flops on a leaf with a port register. It moved
``ts_west_strobe`` on the grade, and on the block found no leaf for
``chain_out_valid`` within reach, which stays at a spread of 8.7 ps.

.. list-table::
   :header-rows: 1

   * - figure at SS
     - grade, run 2
     - grade, run 4
     - block, run 4
   * - port spread
     - 20.5 ps
     - 9.2 ps
     - 8.7 ps
   * - clock skew
     - 50.2 ps
     - 49.0 ps
     - 30.5 ps
   * - worst register to a spare flop
     - 23.64 um
     - within 18.5 um at the tree stage, 20 um at the end
     - within 18.5 um
   * - spare cells in a zone
     - 2
     - 0
     - 0

What went unchecked: the drop of run 4 was judged by the sign-off command
in the release run, not between runs, and the port spread is still
balanced on estimates at the tree stage for drivers that carry more than
one port register.
