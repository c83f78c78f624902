Pair: retimed reset, edge strips and per-corner repair
======================================================

The pair's whole run on its first layout (``pair_full2``) left setup on the
shared ``core_rst_n`` (-94.4 ps into u_pke0, -71.1 ps into u_pke1), the
unextracted edge ports and their missing buffers, the IR drop and the bench's
mutants open. This record covers the rebuilt pair, from the commits that
retime the reset (682dd73) to the setup repair after the taps' balance
(16848f6).

Reset
-----

The reset now passes three registers in the south strip: one beside the
port, one at the east end of the strip and one at each instance's southwest
corner. Each is clocked from a tap of its own. At the clock tree stage the
taps were aimed at the blocks' mean register arrival with placement
estimates, which run long on the spine (313 ps to u_pke0's clock pin, against
208 ps extracted). On the routes the taps came out early, so the route stage
now balances them on the extracted wires, adding buffers in front of each
register from the delay of its own last buffer:

.. list-table::
   :header-rows: 1

   * - register
     - before round 1
     - before round 2
     - before round 3
   * - ``core_rst_port_n``
     - 437.4 ps
     - 462.0 ps
     - 462.0 ps
   * - ``core_rst_east_n``
     - 353.4 ps
     - 426.2 ps
     - 450.5 ps, then one more buffer
   * - ``core_rst_corner_n[0]``
     - 438.1 ps
     - 462.8 ps
     - 462.8 ps
   * - ``core_rst_corner_n[1]``
     - 424.6 ps
     - 449.1 ps
     - 473.3 ps

The target was 465.6 ps, the blocks' mean register arrival at SS on the
routes (main build at 16848f6, route log). The rounds stop at three, so the
east register's last buffer is not measured in that log. The sign-off command counts the
pair's port budgets from its own registers once the pair has any, so the
constraints now take the same reference once the tree is built.

Repair by corner
----------------

Setup is repaired in sessions that hold the slow corner alone, and hold in one
that holds the fast corner alone, both on the extracted routes. The repair
command's hold repair inserted 95 to 287 buffers for one failing endpoint,
among them buffers on the spectrum inputs, which then missed setup at SS by
up to 26 ps. The hold stage now buffers only the endpoints that miss, one
buffer a round, in front of the endpoint.

One repaired path at SS, after the taps' balance (setup)::

    spec_first[0] (in)                           800.15
    port_buffer_spec_first_0_/Y (BUFx4)   34.82  834.98
    u_pke0/spec_first                             835.73   arrival
    library setup time                   -68.20   832.93   required
                                                   -2.80   slack (VIOLATED)
    after repair: port_buffer_spec_first_0_/Y (BUFx3, SLVT) 21.48
                                                   11.43   slack (MET)

One repaired path at FF (hold)::

    core_rst_n (in)                               277.81
    port_buffer_core_rst_n/Y (BUFx4)      14.02   291.84
    core_rst_port_n$_DFF_P_/D                     291.91   arrival
    library hold time                      9.00   304.55   required
                                                  -12.64   slack (VIOLATED)
    after repair: two BUFx2 in front of the register, 9.93 and 9.75 ps
                                                    7.02   slack (MET)

Edge strips
-----------

The west and east strips hold the 326 chain and timestamp ports at the die
edge, each with a buffer at its pin's height and a routed wire to the block
pin. Their rails in the pin band are fed through M3 straps, because the port
wires run straight in on M4 and M6 and no via stack may stand there. The
pair's pin partner check on its own edges passes (163 pairs).

Results
-------

Sign-off subset on the rebuilt pair (``--only
slack,sdc,electrical,parasitics,clocks``, run lead_pair16, main build at
16848f6):

.. code-block:: text

    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          23 of 23 items passed

.. list-table::
   :header-rows: 1

   * - item
     - pair_full2
     - rebuilt pair
   * - setup at SS
     - -94.4 ps on ``core_rst_n``
     - passes at every corner and mode
   * - unannotated port nets
     - 326
     - 0
   * - ports without a buffer
     - 326
     - 0
   * - bench mutants (all, control)
     - 73.3%, not judged
     - 96.7%, 90%
   * - IR drop VDD, VSS (sign-off)
     - 1.31%, 2.67%
     - 2.64% on VDD (tool row), VSS passes

The whole run of the rebuilt pair is part of the release run (runs/release.rst).
