Grade trial: release 1.3 at 666.6 ps
====================================

Before any change for speed we took release 1.3's RTL (the twice-patched
copy) through synthesis, floorplan and placement with the grade's functional
SDC (``make grade-trial``, folder ``build/flow/rinjani_pke_1500_trial``). The
scripts and settings were the block's own, with scan flops, clock gates, the
5% derates and the 22 ps setup uncertainty in. To see where the misses
would land we then ran the same folder on through the block's clock tree,
routing and ECO stages. All figures below come from those runs on this
machine at eight threads.

Synthesis
---------

Synthesis at 666.6 ps gave 56,154 cells, 15,445 of them registers, and
estimated the clock missed by 23 ps (worst ideal-clock slack -38.1 ps, at
``u_centroid.excess[253]`` behind a chain of full adders). SLVT took 3.4% of
cells at the block's leakage price of 0.15.

SLVT is the first lever, so we synthesized the same RTL at two lower prices
to see whether synthesis would spend it on the late paths:

.. list-table::
   :header-rows: 1

   * - leakage price
     - SLVT share
     - ideal-clock WNS (ps)
     - miss by the layout estimate (ps)
   * - 0.15 (block)
     - 3.4%
     - -38.1
     - 23
   * - 0.08
     - 3.9%
     - -55.4
     - 24
   * - 0.04
     - 8.4%
     - -106.6
     - 29

A lower price bought SLVT but did not shorten the estimated miss, and the
ideal-clock slack got worse. The grade therefore keeps the price at 0.15 and
spends SLVT in repair, which swaps threshold by slack (8.4% after placement
below).

Placement
---------

Before repair, setup missed by 67.6 ps (TNS -400 ps) in these classes::

    Failing setup paths by start and end register, worst first
        slack  cells   ends  start -> end
        -67.6     15      4  u_centroid.pair_s1_sum -> u_centroid.sum_s1
        -64.6      3      1  u_chain.chain_out_data -> scan_out
        -37.7      3      2  u_chain.g_input.stored -> scan_out
        -14.4     16      5  u_centroid.g_divide.divisor -> u_centroid.g_divide.remainder
        -11.6      3      1  u_chain.chain_out_valid -> scan_out
         -9.1      9      2  g_lane.u_lane.normalized -> g_lane.u_lane.scaled_sum
         -4.3     20     18  g_lane.u_lane.scaled_sum -> g_lane.u_lane.candidate

The scan outputs appear because the flow leaves ``scan_en`` free so that
shift paths get hold repair. Repair closed every class at placement
(setup +39.2 ps, ideal clocks) and raised SLVT to 8.4%. The worst path of
each class after repair, and after the clock tree with its hold repair
(``make grade-classes``, ``scripts/path_classes.tcl``, setup at SS and hold
at FF on placement estimates):

.. list-table::
   :header-rows: 1

   * - class
     - placed setup (ps)
     - clocked setup (ps)
     - clocked hold (ps)
   * - spectrum inputs
     - 57.2
     - 1.3
     - 10.4
   * - ``spec_ready``
     - 111.1
     - 72.5
     - 65.6
   * - chain and timestamp inputs
     - 104.2
     - 45.4
     - 18.4
   * - chain and timestamp outputs
     - 68.3
     - 15.9
     - 31.4
   * - centroid excess
     - 39.2
     - 17.9
     - 10.5
   * - centroid divider
     - 51.2
     - 34.5
     - 10.0
   * - lanes
     - 39.6
     - 11.3
     - 10.0
   * - threshold loop E1
     - 106.8
     - 91.0
     - 14.5
   * - threshold loop E2
     - 95.3
     - 66.0
     - 11.9
   * - SRAM reads
     - 105.1
     - 62.7
     - 179.3
   * - SRAM writes and addresses
     - 129.8
     - 76.7
     - 11.8
   * - crossings, fabric to core
     - 213.3
     - 211.7
     - none (false path)
   * - crossings, core to fabric
     - 430.8
     - 394.1
     - none (false path)

After the clock tree the layout held 71,561 cells, 7.7% of them SLVT, and
6,036 hold buffers, 547 of them behind the spectrum, chain and timestamp
inputs.

On through routing
------------------

The block's scripts carried the trial on: clock tree setup +0.5 ps and hold
+10.0 ps after repair, global route -37.1 ps before repair and +7.3 ps after,
a clean detailed route, and +14.5 ps setup with +11.9 ps hold on the
extracted routes after the ECO stage. The thin class was the spectrum
inputs. The project's spectrum margin check on the trial's routed block
gave::

    spec_valid              10.0  u_spec_in.beat_data[97]$_SDFFE_PP0P_/D
    spec_first              12.4  u_spec_in.beat_data[97]$_SDFFE_PP0P_/D
    spec_data[178]          59.3  u_spec_in.beat_data[178]$_SDFFE_PP0P_/D
    SPECTRUM MARGIN FAIL: worst 10.0 ps at spec_valid, bar 25 ps, 2 of 201 ports below

Cause
-----

Every ``beat_data`` register takes its data through an AO32 that selects
between the pixel from its own ``spec_data`` pin and the register's own
value, under an enable decoded from ``spec_valid`` and ``spec_first``. The
pixel branch is short (an input buffer and the AO32) and has a 0 ps minimum
input delay, and at FF the beat registers are clocked 26 ps after the mean
arrival that the port budgets count from, so hold repair padded the
shortest path. It put three BUFx4 at the D pin, behind the AO32::

    _081953_/Y (INVx4_ASAP7_75t_SL)      fanout 38, the enable
    _090600_/Y (AO32x1_ASAP7_75t_SL)     34.9 ps
    hold3822/Y (BUFx4_ASAP7_75t_L)       31.4 ps
    hold3823/Y (BUFx4_ASAP7_75t_L)       30.4 ps
    hold3824/Y (BUFx4_ASAP7_75t_L)       30.3 ps
    u_spec_in.beat_data[97]/D            slack 10.0 ps at SS

The 92 ps of padding stands in series with the enable's setup path, which
the pixel does not need. This is the release 1.0 ``spec_first`` hold chain
seen again.

Fix
---

``flow/grade/port_hold.tcl`` runs after the clock tree's hold repair. It
finds each chain of hold buffers that ends at a D pin and starts at a gate
with exactly one input fed by an input port alone (the port's net, or the net
behind the port's own input buffer), removes the chain and puts the same
buffers in front of that gate pin. On the trial's clocked layout it moved 31
chains of 76 buffers:

.. list-table::
   :header-rows: 1

   * - path
     - before (ps)
     - after (ps)
   * - ``spec_valid`` to a beat register, setup at SS
     - 2.3
     - 33.3
   * - ``spec_first`` to a beat register, setup at SS
     - 1.3
     - 30.2
   * - ``spec_data[97]`` to its beat register, setup at SS
     - 114.7
     - 124.9
   * - worst hold at a beat register, FF
     - 10.4
     - 6.3

Useful skew on the beat registers was not needed. The chain and timestamp
port registers keep the tree's clock, as they must.
