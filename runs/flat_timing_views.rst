Flat timing of the crossings against the block's views
=======================================================

The pair times the 163 crossings between the two instances (instance 0's east
outputs into instance 1's west inputs, and the credit back) through the
block's Liberty views. ``make check-flat-timing`` times the same crossings
flat, from both routed netlists with their SPEF, and wants every setup and
hold slack within 5 ps of the views' at SS, TT and FF. All runs below use a
copy of the last routed pair, with its routed netlist as
``FLAT_PAIR_NETLIST``, and the block's current routed database.

Cause
-----

We found three faults, two in the way the views were read and one in the flat
script.

* The timing model writer leaves the derates out of every delay arc and puts
  them into the checks. Models written from the block with and without its
  derates have the same clock-to-output and clock latency tables, and
  different setup and hold tables. The pair set a derate of 1.0 on the views,
  so it read the nominal clock-to-output for hold and for setup alike, about
  20 ps optimistic each way at SS.
* The flat script read each block's SPEF under its instance. A port net then
  ends at the port on both sides of the abutment, and the timer drops the
  resistance of the receiving half. For 100 of the 163 receiving pins that
  half is a wire of 2 to 25 fF to the first cell inside instance 1
  (``ts_in[29]`` has 25 fF and about 30 ps of wire), so flat timing was too
  fast on exactly those pins.
* What is left once both are mended: the view gives each input pin its wire
  as a lumped capacitance, while the flat timing sees the resistance shield
  part of it from instance 0's output buffer. The view is then 3 to 8 ps slow
  on the pins with the longest input wires, pessimistic for setup and
  optimistic for hold.

Fix
---

* The views are now joined from two models of one session a corner
  (``flow/views/timing.tcl``, ``scripts/merge_view_arcs.py``): delay arcs from
  the block without derates and checks from the block with them. With this
  writer the first part changes nothing, and the merge says so. It stops
  where the two models hold different arcs, or where no check differs
  between them, which is what OpenROAD's own model writer gave when we tried
  it on the block (it leaves the derates out of the checks as well)::

      merge_view_arcs: 434 delay groups, 0 of them taken from .../ss_nominal.lib where the derated model differs; 872 checks from .../ss_derated.lib, 872 of them changed by the derates

* The pair's SDCs derate the views' delay arcs by 5% like any cell and set no
  ``cell_check`` derate, since the checks already hold the block's own
  derates. The pair's ``depth_derates`` entry is gone, as no instance derate
  under 5% is left.
* The flat script joins every pair-level net that touches a block pin into
  one network (``scripts/flat_view_parasitics.py``), with the two blocks'
  port nets tied at the port::

      flat view parasitics: 1153 boundary nets joined, block pins without a port net: none

* The remaining fault needs the block itself. A buffer at each west and east
  input pin puts the long wire behind a cell of the block, where the view
  times it correctly. We tried this on a copy of the routed block (not
  committed): 163 ``BUFx2`` cells placed within 3 um of the pins, detailed
  placement, the touched nets rerouted with no violation, new views and the
  flat check. The block's worst slacks did not move (27.98 ps setup at SS,
  7.34 ps hold at FF).

Results
-------

Worst difference (view minus flat, ps) and the number of pins at 5 ps or more,
out of 163.

.. list-table::
   :header-rows: 1

   * - run
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - before: derate 1.0 on the views, flat script unjoined
     - +19.8 (87)
     - +51.9 (163)
     - -15.0 (103)
     - +45.9 (163)
     - -22.3 (150)
     - +43.3 (163)
   * - derate 1.0, flat joined
     - +20.7 (163)
     - +26.8 (163)
     - +15.4 (163)
     - +20.6 (163)
     - +12.3 (163)
     - +16.5 (163)
   * - 5% on the views, flat unjoined
     - -32.6 (100)
     - +30.3 (100)
     - -31.9 (100)
     - +29.8 (100)
     - -35.9 (100)
     - +30.3 (100)
   * - after: 5% on the views, flat joined
     - -8.3 (37)
     - +6.1 (7)
     - -6.2 (5)
     - +4.9 (0)
     - -5.0 (1)
     - +3.8 (0)
   * - after, block with buffers at its input pins
     - -0.8 (0)
     - -0.5 (0)
     - -0.5 (0)
     - -0.4 (0)
     - -0.5 (0)
     - -0.3 (0)

With the pair's synthesized netlist in place of the routed one, the first row
reads +52.4 ps of hold at SS and -22.0 ps of setup at FF, the figures of the
design review. The worst pins of the current block, after the fix (slack in
ps):

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - pin
     - flat
     - view
     - input wire (fF)
   * - SS
     - setup
     - ``u_pke1/ts_in[21]``
     - 311.2
     - 302.9
     - 19.1
   * - SS
     - setup
     - ``u_pke1/ts_in[23]``
     - 293.7
     - 285.8
     - 20.0
   * - SS
     - hold
     - ``u_pke1/ts_in[21]``
     - 223.9
     - 229.9
     - 19.1
   * - SS
     - hold
     - ``u_pke1/ts_in[31]``
     - 203.6
     - 209.6
     - 17.5
   * - TT
     - setup
     - ``u_pke1/ts_in[28]``
     - 431.8
     - 425.6
     - 22.8
   * - TT
     - hold
     - ``u_pke1/ts_in[28]``
     - 162.8
     - 167.7
     - 22.8
   * - FF
     - setup
     - ``u_pke1/chain_in_valid``
     - 458.4
     - 453.4
     - 15.8
   * - FF
     - hold
     - ``u_pke1/chain_in_valid``
     - 99.5
     - 103.3
     - 15.8

The 63 pins whose first cell sits at the pin (0.2 fF) agree within 0.9 ps at
every corner.

Open and unchecked
------------------

* The flat check still fails on the current block: 37 setup and 7 hold pins at
  SS, 5 setup pins at TT and one at FF. It passes once the block buffers its
  west and east inputs at the pins, which is a change to the block's flow.
* As a check on the diagnosis, the joined networks were timed once more with
  their resistances cut a thousandfold. The view then differed from flat by
  33 ps again, as in the unjoined runs.
* The pair was judged with ``--only sdc,slack`` on the same copy of the routed
  pair and the released views. The ``sdc`` check passes without ``depth_derates``, and the
  only slack miss is the pending ``core_rst_n`` setup at SS. The pair's flow
  has not been rebuilt on the released views, and no whole sign-off of the
  pair was run.
* The views in ``build/flow/rinjani_pke/views`` were not rebuilt here, so the
  ``rebuilt`` check compares the committed pin order with the older format
  there and fails until ``make views`` runs again.

Inputs buffered at the pins
---------------------------

The route stage now gives each crossing input whose first cell lies more than
4 um from its pin a ``BUFx2`` beside the pin, after repair on the global
routes and before detailed routing. On the block routed that way (RTL of
0347851, 100 of the 163 inputs buffered, 0 router violations) the views agree
with flat timing within 0.8 ps at every corner::

    corner check worst pin                         flat     model    diff   over
    ss     setup u_pke1/chain_in_data[41]         347.2     346.4    -0.8      0
    ss     hold  u_pke1/ts_in[23]                 257.1     257.0    -0.1      0
    tt     setup u_pke1/chain_in_data[118]        449.5     448.8    -0.7      0
    tt     hold  u_pke1/chain_in_data[5]          154.2     154.0    -0.2      0
    ff     setup u_pke1/chain_in_data[41]         509.3     508.8    -0.5      0
    ff     hold  u_pke1/chain_in_data[19]         128.3     128.1    -0.2      0
    FLAT TIMING PASS

An earlier attempt marked the port buffers from ``buffer_ports`` as
untouchable at placement. Repair still put a rebuffer up to 116 um from the
pin between the port and that buffer, and the check then missed by 10.4 ps at
SS, so the mark was dropped for the insertion before detailed routing.
