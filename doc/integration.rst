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
     - corner, mode
     - use
   * - GDS
     - 
     - the layout with its cells; the SRAM macros are the kit's abstracts
   * - LEF (``views/rinjani_pke.lef``)
     - 
     - outline 347.328 x 175.230 um, signal pins on M4 to M7, obstructions
       over M1 to M7, VDD and VSS straps on M7 as supply pins
   * - Liberty (``views/rinjani_pke_ss.lib``, ``_tt.lib``, ``_ff.lib``)
     - SS, TT, FF; both modes
     - port timing with the clock insertion delay in every arc
   * - netlist (``rinjani_pke.v``, ``rinjani_pke_pg.v``)
     - 
     - without and with supply pins
   * - SPEF
     - SS, TT, FF
     - for flat timing of a row
   * - SDC (``rinjani_pke_func.sdc``, ``rinjani_pke_shift.sdc``)
     - func, shift
     - the block's constraints with every number and reference pin
       resolved; each stands alone
   * - pin order (``views/rinjani_pke.pins``)
     - func
     - each pin's edge, offset, layer, direction, clock and budget

``make views`` writes all of them from the routed block into
``build/flow/rinjani_pke/views/``. ``make release-views`` copies the LEF, the
Liberty views and the pin order to ``views/``, which the pair reads, and
sign-off holds the copies equal to a fresh build.

Each Liberty view is written in a session with its corner alone, from the
functional constraints without driving cells and with ``scan_en`` free, so
one view serves both modes. Its delay arcs (clock to output and clock
latency) carry no derate, so a top derates them by 5% early and late like
its own cells. Its setup and hold arcs already hold the block's own derates,
so a top must set no ``cell_check`` derate on them. The chip balances its
spine to the latency that the views give at zero input slew:

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` least / greatest
     - ``fabric_clk`` least / greatest
   * - SS
     - 238.3 / 294.0 ps
     - 172.4 / 196.8 ps
   * - TT
     - 182.8 / 223.7 ps
     - 136.2 / 158.7 ps
   * - FF
     - 152.3 / 188.6 ps
     - 115.2 / 136.4 ps

The budget in the pin order is the functional SDC's maximum delay outside the
block, counted from the mean clock arrival at the block's registers. Clock
inputs read ``clock`` and ``scan_en`` reads ``case_0``.

No port arc passes through an SRAM. The view script stops if a timed path runs
from an SRAM output to a port, and none runs from an input into an SRAM. Two
figures rest on the SRAMs' typical-only views and are estimates: the greatest
``core_clk`` latency, which ends at an SRAM clock pin, and the minimum period
at TT and FF, which is set by an SRAM read into the calibration memory.

Abutment
--------

The row is built by abutment alone, with no top-level routing between
instances. The instance is 347.328 x 175.23 um, a whole multiple of the
1.728 um abutment grid (the least common multiple of the 0.054 um site and
the 0.048 um and 0.064 um vertical track pitches), so every instance of a row
placed at a multiple of the block width keeps its north and south pins on the
chip's tracks. The pin order (``views/rinjani_pke.pins``) gives each pin's
edge, offset and layer. The chain and timestamp pins lie on M4 and M6 between
10.668 um and 53.868 um above the south edge.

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
  clock spine runs. The chip balances its spine so that the clock reaches
  every instance's clock pin at the same time, and counts the block's own
  insertion from the Liberty views (the latency table under Views). The
  registers of an instance then see the clock at the pin's arrival plus that
  insertion, which is where the port budgets are counted from. The pair's
  spine is a root buffer at the port, a trunk to the midpoint between the two
  clock pins and two arms of equal length.
* ``fabric_clk`` enters on the north edge. It is asynchronous to
  ``core_clk``.
* ``core_rst_n`` must rise on the same ``core_clk`` edge at every instance
  of the row, so every chain link leaves reset in the same cycle with full
  credit. One net cannot do this across a row of about 2.8 mm. The chip
  retimes the reset on its clock spine: the same number of register stages
  from its source to every instance, with the last stage at each instance's
  southwest corner and every stage clocked from a spine tap balanced to the
  blocks' mean register arrival. One hop reaches about two block widths at
  SS, so a row fed at its centre needs three stages (centre, two blocks out on
  each side, corners). The pair builds three stages with the row's longest
  hop. The reset then reaches every instance three ``core_clk`` edges after
  its source, and the west word source, the timestamp source and the east
  consumer must take their reset from a stage with the same count.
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

The pair level places two instances abutted at their LEF size with strips
around them, so that it is 711.936 um wide and 201.15 um tall. A 17.28 um
strip along the south holds the ``core_clk`` spine, whose root buffer at the
port drives a trunk to the midpoint and two equal arms to the instances' clock
pins, the three reset retiming stages with their spine taps, and the buffers
of the south ports. An 8.64 um strip along the north holds the ``fabric_clk``
spine and the buffers of the bus ports. An 8.64 um strip at the west and at
the east holds the chain and timestamp ports at the die edge, each with its
buffer and a routed wire to the block pin. Each retiming register's tap is
balanced on the extracted routes to the blocks' mean register arrival at SS,
and the pair's port budgets count from those registers. The grid runs on
M8 and M9 over the whole pair, with M8 strap pairs on a 21.6 um pitch, VDD
10.8 um above the blocks' south edge and VSS 10.8 um above that, and joins
the blocks' M7 strap pins where they cross.

Power
-----

The block's supply pins are its M7 straps, 32 pairs at a 10.8 um pitch. The
chip's grid on M8 and M9 must cross them, and the block's static drop is held
to 1.0% of the supply when it is fed at those crossings. The block's drop
analysis feeds it at the 256 points where M8 straps 1.6 um wide on a 21.6 um
pitch per net cross the M7 pins: VDD straps centred 10.8 um above the block's
south edge and every 21.6 um above that, VSS straps centred 21.6 um above it
and every 21.6 um above that. The chip's M8 must cross the block at least at
those heights. The chip's own grid has the other 1.0% of the 2% limit. Nothing
of the block is drawn on M8 or M9. The pair's grid follows this rule and is
derived in the specification (Pair level, Grid).

AHB map
-------

Each instance is one AHB-Lite slave with its own ``hsel`` and a 4 KB window.
It decodes ``haddr[11:0]`` and answers ERROR at an offset that the register
map (*Rinjani-PKE interface*, Registers) does not list. The chip's decoder
gives instance ``i`` of the row its own window and ``hsel``, and the point
base register (``POINT_BASE``) of instance ``i`` should hold ``64 * i`` so that
its words carry the line's point numbers.

Test
----

Full scan has 16 chains. Chains 0 to 14 hold the core flops and shift on
``core_clk``; chain 15 holds the fabric flops and shifts on ``fabric_clk``.
``scan_en`` is high during shift and low otherwise, at 200 MHz in the shift
mode. Every clock gate opens while ``scan_en`` is high.

Release 1.1
-----------

Release 1.1 changes bit 127 of the point word, which now also marks a
spectrum with a raw pixel at 4095 (*Rinjani-PKE interface*, Full-scale
pixels). It was made as an ECO on the routed release 1.0 block, so no cell of
release 1.0 moved and its outline, pins and pin order are the same.

.. list-table::
   :header-rows: 1

   * - view
     - release 1.1
   * - LEF, pin order
     - kept: ``views/rinjani_pke.lef`` and ``views/rinjani_pke.pins`` are
       rebuilt from the ECO'd block and equal release 1.0's byte for byte
   * - GDS
     - taken again (``make eco1-gds``)
   * - Liberty at SS, TT and FF
     - taken again (``views_1.1/``); the port arcs move by under a
       picosecond, and the flat timing of a pair agrees with them within
       0.6 ps
   * - netlist, SPEF, SDC
     - taken again (``make eco1-views``); the SDC is the same
   * - RTL model
     - the patched RTL, from ``make eco1-src``

The row's abutment, clock spine, reset retiming, grid and AHB map are
unchanged. The 14 new registers are scan flops on the core chains, so the
test patterns must be generated again for these chain lengths:

.. list-table::
   :header-rows: 1

   * - chain
     - release 1.0
     - release 1.1
   * - 7
     - 1,001
     - 1,002
   * - 9
     - 1,001
     - 1,005
   * - 10
     - 1,000
     - 1,009
   * - every other
     - unchanged
     - unchanged

Software that masks ``IRQ_ENABLE`` bit 2 for a sensor with a pixel stuck at
4095 needs no other change. The ``ID`` register reads the same in both
releases.

Release 1.2
-----------

Release 1.2 adds 1,408 spare cells to the routed release 1.1 block, in 88
modules of 16, for fixes made in the metal and via layers alone. The
function is release 1.1's. No released cell moved, and the outline, pins and
pin order are release 1.0's.

.. list-table::
   :header-rows: 1

   * - view
     - release 1.2
   * - LEF, pin order
     - kept: rebuilt from the 1.2 block and equal to release 1.0's byte for
       byte
   * - GDS
     - taken again (``make eco2-gds``)
   * - Liberty at SS, TT and FF
     - taken again (``views_1.2/``): the leaves that gained a spare flop
       clock the ``spec_data`` capture registers a few picoseconds later,
       which moves those inputs' setup and hold checks (the ECO 2 run
       record lists the arcs); the ``chain_*`` and ``ts_*`` arcs are
       unchanged
   * - netlist, SPEF, SDC
     - taken again (``make eco2-views``); the SDC is the same
   * - RTL model
     - release 1.1's patched RTL, unchanged
   * - spare list
     - new: ``views_1.2/rinjani_pke_spares.csv``

The spares are on no scan chain, so the chains and their lengths are
release 1.1's and its test patterns stand. The spare flops capture a tied
0 on every ``core_clk`` edge and drive nothing.

**Spare list.** One row for each spare: instance, master, module, the
lower left corner in um, orientation and, for a flop, the clock leaf net
that it joins. A module has two NAND2, two NOR2 and two inverters, one each
of AOI21, OAI21, AOI22, OAI22, XOR2, XNOR2 and buffer, two scan flops
(SDFHx1, output QN only) and its tie cell. Every core-clock register has a
module's gates within 20 um. A spare flop needs fill that no released M2
wire crossed, so the flops lie up to 31 um from their module's gates, and
beside the macro row some registers are up to 38 um from the nearest spare
flop.

**Using a spare gate.** Every input of a spare is on its module's tie net
``spare_MM_tie_lo`` and every output is open. A fix cuts the inputs that it
needs off the tie net, wires them to its nets, and wires the output to the
net it drives; unused inputs stay tied. The tie nets run on M2 and M3 inside
their module, so a cut there touches no released wire.

**Using a spare flop.** Each spare flop is already clocked by an ungated
``core_clk`` leaf that clocks no west or east port register and no fabric
register, named in the spare list, so a fix needs no new clock wire. Its
clock arrives as that leaf's registers' does, plus the wire to the flop. A
fix wires D, and must also take SE from the nearest ``scan_en`` net and put
the flop into a core chain (SI from the flop ahead of it, QN to the scan
input of the next): the project's floorplan and scan checks fail on a used
spare flop that is on no chain, and the chain lengths then change for the
test patterns. A register that needs a gated clock takes its enable as a
data-path hold through spare gates instead, since no spare is a clock gate.

Release 1.3
-----------

Release 1.3 changes the line tag after a core reset: the first spectrum
after the reset binds the timestamp in force at its beat 0, whatever its
point (*Rinjani-PKE interface*, Line timestamp). A chip that resumes a line
after a core reset must send the line's timestamp again, with the strobe
after the second edge that samples ``core_rst_n`` high and at least 32
``core_clk`` cycles before the first resumed spectrum. The change was made
in the metal and via layers alone on the routed release 1.2 block, with
four of its spares, so no cell moved and the outline, pins and pin order
are release 1.0's.

.. list-table::
   :header-rows: 1

   * - view
     - release 1.3
   * - LEF, pin order
     - kept: rebuilt from the 1.3 block and equal to release 1.0's byte for
       byte
   * - GDS
     - taken again (``make eco3-gds``); only the metal and via masks listed
       below differ from release 1.2
   * - Liberty at SS, TT and FF
     - taken again (``views_1.3/``); no arc moves by more than 0.1 ps from
       release 1.2's, but the typical view has one table template fewer
   * - netlist, SPEF, SDC
     - taken again (``make eco3-views``); the SDC is the same
   * - RTL model
     - the twice-patched RTL, from ``make eco3-src``
   * - spare list
     - taken again: ``views_1.3/rinjani_pke_spares.csv``, with a column
       ``used`` that marks the four spares of module 60 that the change
       took, so that the chip's next fix draws from the rest

**Masks.** A layer-by-layer comparison of the 1.2 and 1.3 GDS
(``make eco3-mask-layers``) finds differences on M2 to M6 and V1 to V5 and
on no layer below M1, so the chip makes those ten masks again. The new
wires are all on M2 and M3, and four of the rerouted nets lose wires that
they had on M4 to M6.

**Test.** The used spare flop holds the new register and is on chain 10,
ahead of ``u_chain.desc_tail[2]``. The other chains are release 1.2's.

.. list-table::
   :header-rows: 1

   * - chain
     - release 1.2
     - release 1.3
   * - 10
     - 1,009 flops, inverting
     - 1,010 flops, non-inverting
   * - every other
     - unchanged
     - unchanged

The chip's test patterns for chain 10 must be generated again. Those for the
other chains stand.

Release 1.4: the 1.5 GHz grade
------------------------------

Release 1.4 is a second grade of the block, closed at 1.5 GHz (666.6 ps) at
SS, 0.63 V, 100 C, for a faster line-rate product. Its function is release
1.3's, and it takes the same eight slots as the 1.35 GHz block with no change
to the chip's floorplan, grid or software. Release 1.3 stays the product of
record. The grade's views are under ``views_1500/``.

.. list-table::
   :header-rows: 1

   * - view
     - release 1.4
   * - LEF
     - release 1.0's byte for byte (a copy is in ``views_1500/``)
   * - pin order
     - ``views_1500/rinjani_pke.pins``: every pin's edge, offset, layer,
       direction and clock as in release 1.0; the budget column gives the
       grade's own figures
   * - Liberty at SS, TT and FF
     - ``views_1500/``, with the clock latency that the chip balances to
   * - SDC per mode, spare list
     - ``views_1500/``
   * - GDS, netlists, SPEF
     - ``make grade-handoff`` copies them into ``views_1500/`` from the
       build; they are not kept in the repository
   * - RTL model
     - the twice-patched RTL with ``grade/ready_after_core_reset.patch``,
       from ``make grade-src``

**Slots and abutment.** The die, macro row, pins and M7 straps are release
1.0's, so an instance of either grade fits every slot and abuts the same
way. A row must not mix grades, because the chain budgets below assume the
grade's clock on both sides of each abutment.

**Clock.** ``core_clk`` runs at 666.6 ps. Budgets and uncertainties outside
the block are as before. The block's insertion delay at SS is 316.9 ps
(245.8 at TT, 206.2 at FF), its skew 30.0 ps, and the west and east port
registers lie within 12.5 ps of each other (project clock tree check on the
release layout).

**Chain output budgets.** Chain and timestamp outputs are still held to
260 ps inside the block, so the delay left outside them is
666.6 - 22 - 260 = 384.6 ps, which the pin order prints as 385 on the 163
outputs (``chain_out_valid``, ``chain_out_data``, ``chain_in_credit``,
``ts_out``, ``ts_out_strobe``). Their inputs keep 260 ps outside. Spectrum
ports keep 330 ps, and the block closes them with 37.0 ps of setup slack at
SS to spare for the chip's port buffers and strip wires.

**Reset retiming.** The reset keeps three retiming stages for a row of
eight fed at its centre: one at the centre, one two block widths (695 um)
out on each side and one at each instance's southwest corner, so no hop is
longer than two block widths. On the grade's pair the longest hop, 701.6 um
from the port register to the east end of the south strip, took 47.6 ps of
clock-to-output and 293.5 ps of wire and repeaters at SS, with 260.2 ps of
setup slack. The spine taps stood between 5.4 ps early and 8.1 ps late of
the blocks' mean register arrival. The repeaters of the 1.35 GHz pair
therefore serve at 1.5 GHz with a wide margin: the 530 ps that the plan
took for two block widths came from the pair's first single reset net
(263 ps a block width), and the retimed hops take 0.42 ps/um. The edges are those of the 1.35 GHz block: every
instance sees the port's value three ``core_clk`` edges after the port, the
core registers clear at edge k+4 for a reset first sampled low at edge k,
and ``chain_in`` accepts its first word at the fifth edge after the port
rises. The west word source, the timestamp source and the east consumer
must take their reset from a third stage of their own and start on that
fifth edge.

**Readiness after a core reset.** The fabric sees ``STATUS.READY`` rise at
the seventh ``fabric_clk`` edge after the core leaves reset, one edge later
than in the 1.35 GHz block. Software that polls READY before a staged
command sees no difference, and a command issued earlier answers ERROR.

**Power.** 110.2 mW at TT from the bench's workload with the SRAMs at 8.9,
3.3 and 1.1 mW each (release 1.3: 98.2 mW at 8, 3 and 1 mW), of which
0.23 mW is leakage. SLVT is 9.5% of cells (release 1.3: 6.6%). The block's
static drop is 0.85% of VDD when fed where the chip's M8 straps cross its M7
pins, and the pair's grid keeps 0.72% with two grade blocks.

**Spares.** The grade has release 1.2's 88 spare modules of 16 cells, none
used, placed with its logic so that every core-clock register has a spare
flop within 16.4 um (``views_1500/rinjani_pke_spares.csv``).

**Test.** The grade has its own 16 scan chains, with the four new readiness
registers on them. Test patterns must be generated for the grade's netlist.

Release 1.5
-----------

Release 1.5 replaces both grades. ``rinjani_pke_eco4`` is the 1.35 GHz
block and ``rinjani_pke_1500_eco1`` the 1.5 GHz grade, each hardened again
from RTL with the crossing fix of *Rinjani-PKE specification*, Release 1.5.
They take the same slots as every earlier release, and a row still must not
mix grades.

.. list-table::
   :header-rows: 1

   * - view
     - 1.35 GHz block
     - 1.5 GHz grade
   * - LEF
     - release 1.0's byte for byte (a copy is in ``views_1.5/``)
     - release 1.0's byte for byte (a copy is in ``views_1500_1.5/``)
   * - pin order
     - release 1.0's, ``views_1.5/rinjani_pke.pins``
     - release 1.4's, ``views_1500_1.5/rinjani_pke.pins``
   * - Liberty at SS, TT and FF, SDC per mode, spare list
     - ``views_1.5/``
     - ``views_1500_1.5/``
   * - GDS, netlists, SPEF
     - ``make eco4-handoff`` copies them into ``views_1.5/``
     - ``make grade-handoff`` copies them into ``views_1500_1.5/``
   * - RTL model
     - ``make eco4-src``
     - ``make grade-src``

**What the chip takes again.** Every mask layer, the Liberty views, the
netlists, the SPEF and the spare lists. The die, macro row, pins, M7 straps,
pin order and budgets are unchanged, so the chip's floorplan, grid, spine
and port timing stay as they are, and its clock balance moves only by the
latency change below.

**Clock and power.** Figures are from the release run of commit 42d81d8
(``runs/release_1_5.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.35 GHz block
     - 1.5 GHz grade
   * - ``core_clk`` insertion at SS, TT, FF
     - 318.6, 240.1, 196.6 ps
     - 324.9, 246.4, 202.1 ps
   * - skew at SS
     - 30.5 ps
     - 49.0 ps
   * - west and east port registers at SS
     - within 8.7 ps
     - within 9.2 ps
   * - power at TT, leakage
     - 97.3 mW, 0.17 mW
     - 109.5 mW, 0.22 mW
   * - static drop, the block fed at the M7 pins
     - 0.82%
     - 0.60%
   * - SLVT share
     - 5.5%
     - 8.8%
   * - spectrum port setup slack at SS
     - 49.8 ps
     - 45.8 ps

The insertion delay at SS moves by 3.3 ps against release 1.3 and 8.0 ps
against release 1.4, so the chip balances its spine again to the new
Liberty views. The pair
keeps its three reset retiming stages and the release 1.0 pair's layout for
the 1.35 GHz block; the grade's pair is routed against the grade's views.

**Spares.** Each block has release 1.2's 88 spare modules of 16 cells,
none used, placed with the logic: a spare flop within 14.3 um (1.35 GHz) and
17.0 um (grade) of every core-clock register, none in a zone. The lists are
``views_1.5/rinjani_pke_spares.csv`` and
``views_1500_1.5/rinjani_pke_spares.csv``.

**Software.** A staged read whose core is reset while the command waits
answers ERROR, or OKAY with the memory word in ``MEM_DATA``, never OKAY with
zeros. A fabric reset no longer changes a staged command or configuration
word on its way to the core: the command is carried out whole or not at
all, and the core takes a configuration word sent just before the reset
whole or not at all, until the fabric sends the registers again after the
reset. ``STATUS.READY`` rises at the sixth
``fabric_clk`` edge after the core leaves reset (the seventh in the grade).

**Test.** Both netlists are new, with their own 16 scan chains, so test
patterns must be generated again for each.
