Rinjani-PKE integration notes
=============================

The chip places eight ``rinjani_pke`` instances in a row, west to east, each
serving 64 of the line's 512 points. These notes give what the chip team must
do so that the row works as the block was closed. Ports and registers are
described in *Rinjani-PKE interface*.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - use
   * - GDS
     - the block's layout with its cells; the SRAM macros are the kit's
       abstracts
   * - LEF
     - the abstract for placement and routing: outline, pins on M4 to M7,
       obstructions up to M7
   * - Liberty at SS, TT and FF
     - timing of the ports with the clock insertion delay included, each
       written from a session with that corner alone
   * - netlist and SPEF
     - for flat timing across the row
   * - SDC
     - the block's functional and shift constraints
   * - pin order
     - each pin's edge, offset and layer, one line a pin

``make views`` writes them from the routed block into
``build/flow/rinjani_pke/views/``. The Liberty views include the 5% derates
of the block's own timing, so a top that reads them must not derate the
block's arcs again. They are written from the functional constraints
without a driving cell and with ``scan_en`` free, so one view serves both
modes.

Abutment
--------

* Instances abut with no gap. Every west chain and timestamp pin of an
  instance sits at the same y offset and on the same layer as its east
  partner, so instance ``i``'s east pins overlap instance ``i+1``'s west pins
  and need no top-level wire.
* The westmost instance's ``chain_in_valid`` and ``ts_in_strobe`` must be tied
  low unless the chip feeds words or timestamps from the west. Its
  ``chain_in_credit`` may be left open.
* The eastmost instance sends to the chip's consumer, which must return one
  ``chain_out_credit`` pulse for each word it frees and hold eight slots at
  reset.
* The line timestamp enters at the westmost instance. It takes at most four
  cycles through each instance, so the chip must send the strobe at least 32
  ``core_clk`` cycles before the first spectrum of a line.

Clocks and resets
-----------------

* ``core_clk`` enters at each instance's southwest corner, where the chip's
  clock spine runs. The chip balances its spine to the block's insertion
  delay, which the Liberty models carry.
* ``fabric_clk`` enters on the north edge. It is asynchronous to
  ``core_clk``.
* ``core_rst_n`` must rise on the same ``core_clk`` edge at every instance
  of the row, so every chain link leaves reset in the same cycle with full
  credit. One net cannot do this across a row of about 2.8 mm. The chip
  retimes the reset on its clock spine: the same number of register stages
  from its source to every instance, with the last stage within reach of
  each instance's southwest corner and clocked from a spine tap balanced to
  the block's insertion delay. The pair builds exactly this, with one stage
  at the port and one at each corner.
* An instance must never be reset alone while its neighbours run, because
  words in flight across its edges would be lost with their credits.
* ``fabric_rst_n`` is the AHB-Lite bus reset, deasserted synchronously to
  ``fabric_clk``. The slave answers the first transfer after it.
* ``core_rst_n`` must stay low for at least 32 ``core_clk`` cycles and
  ``fabric_rst_n`` for at least 8 ``fabric_clk`` cycles, with both clocks
  running.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - outside the block
   * - chain and timestamp, in and out
     - 260 ps, the neighbour's own budget
   * - spectrum, ``core_rst_n``
     - 330 ps
   * - AHB-Lite, ``fabric_rst_n``, ``irq``
     - 1.25 ns

Chain and timestamp outputs are held to 260 ps inside the block, so two
abutted instances meet in one cycle. Budgets count from the mean clock
arrival at the block's registers.

The pair
--------

The pair level places two instances abutted at their LEF size, so that the
pair is 694.656 um wide. A 17.28 um strip along the south holds the
``core_clk`` spine, whose root buffer at the port drives a trunk to the
midpoint and two equal arms to the instances' clock pins, and the buffers of
the south ports. An 8.64 um strip along the north holds the ``fabric_clk``
spine and the buffers of the bus ports. The pair is 201.15 um tall. Its grid
runs on M8 and M9 over the blocks, with M8 strap pairs on a 21.6 um pitch, VDD
10.8 um above the blocks' south edge and VSS 10.8 um above that, and joins
the blocks' M7 strap pins where they cross.

Power
-----

The block's supply pins are its M7 straps. The chip's grid on M8 and M9 must
cross them, and the block's static drop is held to 1.0% of the supply when it
is fed at those crossings. The sign-off run feeds it at the 256 points where
M8 strap pairs on a 21.6 um pitch would cross the 32 M7 strap pairs. The chip's own grid has the other 1.0% of the 2%
limit. Nothing of the block is drawn on M8 or M9.

Test
----

Full scan has 16 chains. Chains 0 to 14 hold the core flops and shift on
``core_clk``; chain 15 holds the fabric flops and shifts on ``fabric_clk``.
``scan_en`` is high during shift and low otherwise, at 200 MHz in the shift
mode. Every clock gate opens while ``scan_en`` is high.
