Rinjani-PKE specification
=========================

Rinjani-PKE extracts up to four layer interfaces from each point of a
chromatic confocal line sensor. One instance serves 64 of the line's 512
points, and the chip abuts eight instances west to east. The block is
hardened once as an ASAP7 macro and closed at 1.35 GHz (740.7 ps) at SS,
0.63 V, 100 C.

What is seen at the ports and registers is given in *Rinjani-PKE interface*.
This document describes how the block is built.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - contents
   * - ``rinjani_pke``
     - the hardened block, the product
   * - ``rinjani_pke_eco1``
     - release 1.1 of the block, the full-scale pixel flag made as an ECO on
       the routed release 1.0 block ("Release 1.1: full-scale pixel flag")
   * - ``rinjani_pke_eco2``
     - release 1.2 of the block, spare cells added as an ECO on the routed
       release 1.1 block ("Release 1.2: spare cells")
   * - ``rinjani_pke_pair``
     - two instances abutted west to east with strips of chip clock spine,
       reset retiming and port buffers around them, used to prove the
       abutment, the chain timing and the row's reset; signed off once for
       each release of the block (``rinjani_pke_pair-1.0``,
       ``rinjani_pke_pair-1.1`` and ``rinjani_pke_pair-1.2``)

Data path
---------

A spectrum is 256 pixels of 12 bits in 16 beats of 16 pixels. With
``LANES = 16`` the block takes one beat per cycle, so a spectrum every 16
cycles, or 21.6 Gpixel/s.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - spectrum input
     - ``pke_spec_in``
     - registers the bus, counts beats, checks framing, reserves words,
       takes the configuration for each spectrum, spaces the spectra
   * - calibration memory
     - ``pke_cal_mem``
     - eight 256x256 macros, each read once every four beats and shifted out
       to its two lanes; staged access for software
   * - lanes
     - ``pke_lane`` (x ``LANES``)
     - dark subtract, gain multiply, candidate threshold, threshold compare
   * - peak tracker
     - ``pke_tracker``
     - local maxima, first qualifying peak of each beat, threshold update
   * - spectrum store
     - ``pke_spec_store``
     - four 64x64 macros holding the last four normalized spectra
   * - centroid
     - ``pke_centroid``
     - rereads two beats around each peak, weights, sums and divides
   * - mapper
     - ``pke_mapper``
     - coefficient lookup in two 256x128 macros, Horner evaluation
   * - result chain
     - ``pke_chain``
     - packs the point word, merges it into the chain, forwards the timestamp
   * - register interface
     - ``pke_ahb_regs``
     - AHB-Lite slave, registers, staging words, interrupt
   * - crossings
     - ``pke_cdc``
     - configuration, staged access, reset state and status between the
       clock domains

Wrappers, one per file: ``pke_sram_256x256``, ``pke_sram_256x128``,
``pke_rf_64x64``, ``pke_clock_gate``, ``pke_sync``. No other module
instantiates a macro or a kit cell.

Every multiplier is split over registered stages. A stage holds about one
16-bit add with its select, or a few levels of a compression tree, so that
placed slack at SS stays within 5% of the period before repair.

Front end pipeline
~~~~~~~~~~~~~~~~~~

A beat moves through a fixed pipeline with a valid bit and never stalls
inside the block. Back-pressure acts only at ``spec_ready``.

Beat 0 of a spectrum enters the pipeline at least 16 cycles after the
previous beat 0, so every spectrum, cut or not, occupies 16 cycles of it. A
full spectrum meets this by itself. A beat 0 that cuts a spectrum sooner is
taken into the beat registers with the valid low, and ``spec_ready`` drops
until the 16 cycles have passed, when the beat enters. The beat registers
can hold it because the lanes and the tracker use them only with a valid
beat, and no other beat is transferred while ``spec_ready`` is low. The word
reservation, the configuration snapshot and the chain's descriptor are still
taken when the beat is transferred. The spectrum store and the centroid
depend on this spacing. The stall seen at the port is given in
*Rinjani-PKE interface*, section Spectrum input.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - input
     - bus registered at the south edge, beat index, framing, spectrum slot,
       spacing of beat 0
   * - calibration read
     - at beat ``b mod 4 = 0`` each calibration macro reads word
       ``{point, b[3:2]}``
   * - calibration capture
     - the macro word is registered beside its macro; beats ``4k+1`` to
       ``4k+3`` reuse it
   * - select and subtract
     - each lane picks its dark and gain for the beat, subtracts with a clamp
       at zero
   * - gain multiply (3 stages)
     - 12 x 16 product, truncated to ``n`` (Q14.2)
   * - store write
     - the normalized beat is written to the spectrum store
   * - candidate (3 stages)
     - 16 x 8 product, truncation, maximum with the floor; intra-beat
       comparisons of neighbours
   * - hold
     - the beat waits for its successor
   * - evaluation prepare
     - boundary comparisons with the neighbouring beats, plateau direction,
       local-maximum flags
   * - E1
     - threshold compare in every lane, flags registered
   * - E2
     - priority pick, candidate select, threshold and count update, peak
       record

The threshold loop
~~~~~~~~~~~~~~~~~~

Each beat's qualification depends on the peak accepted two beats before it.
No multiply sits in that loop: each lane computes its candidate
``max(floor, fraction x n)`` ahead of the compare, so the loop holds only the
compare, the pick and the select.

* E1 (evaluation of beat ``b``): the threshold in force is buffered to all
  lanes, each lane compares its local maximum against it and registers a
  flag.
* E2: the 16 flags return to the tracker, a priority pick chooses the lowest
  pixel, a one-hot AND-OR select takes that lane's candidate, and the result
  is written to the threshold register used from beat ``b+2``.

Beats of one point are evaluated in order, but the bus can stall between
them. The tracker therefore keeps the threshold in force before the last
acceptance too, and beat ``b+1`` uses that value whenever beat ``b``'s update
has already landed. Beats 0 and 1 use the start threshold of their spectrum.
The E2 of a point's beat 0 always follows the previous point's last E2, so it
reloads both threshold registers and clears the count. No threshold or count
passes from one point to the next.

A pixel's local-maximum flag needs its right neighbour, which for pixel 15 of
a beat is in the next beat. Beat ``b < 15`` is therefore evaluated when beat
``b+1`` reaches the hold stage, and beat 15 one cycle after it arrives. At
most one beat is evaluated in each cycle. The plateau direction (whether the
nearest unequal pixel to the left is lower) is carried from one evaluated
beat to the next of the same spectrum, and starts as "not lower" at pixel 0.

When beat 0 of a new spectrum arrives while a spectrum is open, the open
spectrum is cut: its waiting beat is evaluated as if it were its last, and
its end record is marked cut. The peaks already accepted in a cut spectrum
still go to the centroid, and the word assembler drops their distances.

Spectrum store
~~~~~~~~~~~~~~

Macro ``j`` holds pixels ``4j`` to ``4j+3`` of every beat, 64 bits, at
address ``{slot[1:0], beat[3:0]}``. The slot is the spectrum's sequence
number modulo 4. A normalized beat is written before the beat before it can
be evaluated, so every beat of a peak's window is in the store when the peak
is accepted. A slot is rewritten only by the fourth spectrum after its own.
Because beat 0 enters at least 16 cycles after the previous one, cut
spectra included, that is at least 64 cycles after the slot's own beat 0
and 48 cycles after the next spectrum's. The slot's last beat is evaluated
by the time the next spectrum's beat 0 reaches the hold stage, so its last
peak record leaves the tracker at most 10 cycles after that beat 0 entered.
The centroid reads it within 12 more cycles (five queued peaks of two
cycles each, and the read), about 30 cycles before the fourth spectrum
writes its first beat.

Centroid
~~~~~~~~

Peak records queue in front of the centroid. Each peak takes two reads of
the store, the beats holding pixels ``p-7`` and ``p+7``. A read outside the
spectrum (pixels below 0 or above 255) is suppressed, and its pixels get
zero weight. Otherwise it would read the previous spectrum's last beat or
the slot that the next spectrum is writing. The two beats give 32 pixels, a
shifter takes the 15-pixel window, the weights and the two sums follow in a
compression tree, and a restoring divider with one quotient bit per stage
gives the ten bits of ``floor(64 * S1 / S0)``.

The queue has eight entries, and the centroid takes one peak every two
cycles. With every spectrum 16 cycles long, at most eight peaks arrive in a
row, the last four of one spectrum and the first four of the next, and the
next peak comes at least 12 cycles later. The queue therefore holds at most
five peaks. Without the spacing, cut spectra of four beats with a peak in
every beat brought a peak every cycle, and the queue wrapped.

Mapper
~~~~~~

The mapper reads the coefficient word of ``{point, segment}`` and runs the
three Horner steps, each a signed multiply by the 11-bit offset over three
stages and a rounding add. Intermediates keep 25 and 26 bits. The mapper
accepts one peak per cycle.

Result chain
~~~~~~~~~~~~

The word assembler pairs each spectrum's end record with its distances,
which come in order, and writes the word into the eight-entry local buffer.
The chain takes west words from an eight-entry input buffer first and local
words otherwise, and sends to the east on credit. The pass-through runs
along the chain band: west port register, input buffer, merge register at
the centre, east port register. The timestamp passes the same way in three
register stages.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - scheme
   * - core reset state
     - core to fabric
     - two-stage synchronizer
   * - fabric reset state
     - fabric to core
     - two-stage synchronizer
   * - configuration word
     - fabric to core
     - held word qualified by a request toggle
   * - staged access command and data
     - fabric to core
     - held word qualified by a request toggle
   * - staged access read data
     - core to fabric
     - held word qualified by an acknowledge toggle
   * - status events
     - core to fabric
     - event toggles, at most one change in 8 core cycles
   * - ready, configuration acknowledge
     - core to fabric
     - two-stage synchronizer

A received toggle passes two more stages than the sender's reset state, so
the receiver always sees a reset of the other side before any toggle that
the reset moved. While the other side is in reset, a receiver treats its
toggles as idle and aligns its own to them. This keeps a reset of one domain
from looking like a request or an acknowledge.

A word announced by a toggle stays unchanged until the receiver has loaded
it or has seen the sender's reset. The staged command, the staging words and
the held configuration word change only when the fabric sends a new request,
once the core has acknowledged the last one, and a fabric reset clears them
only at its third edge. The core takes a request at the latest four core
periods after the first edge of a fabric reset (one period of path to the
reset state's synchronizer, one of its first stage resolving, and its two
stages), which is 2.96 ns at 1.35 GHz and 2.67 ns at 1.5 GHz, before the
third fabric edge at 5 ns. From then on it has seen the reset and loads
nothing until the fabric sends again. The core's read word changes only
when the core takes a command or finishes a read, and a core reset leaves it
as it is, so a word announced before a core reset is still in place when the
fabric loads it up to four fabric cycles later.

Each crossing is bounded by ``set_max_delay`` of one core period (0.74 ns)
with ``set_false_path -hold``.

Internal interfaces
-------------------

All core signals are registered at the sending unit's output unless stated.

.. list-table::
   :header-rows: 1

   * - from, to
     - signals
   * - ``pke_cdc`` to core units
     - ``cfg_start_threshold[15:0]``, ``cfg_floor[15:0]``,
       ``cfg_fraction[7:0]``, ``cfg_point_base[8:0]``, ``cfg_ready``
   * - ``pke_cdc`` to ``pke_cal_mem``, ``pke_mapper``
     - ``mem_request`` (one-cycle pulse), ``mem_write``, ``mem_target[3:0]``,
       ``mem_address[7:0]``, ``mem_write_data[255:0]`` (held until done)
   * - ``pke_cal_mem``, ``pke_mapper`` to ``pke_cdc``
     - ``mem_done`` (one-cycle pulse), ``mem_read_data`` (256 or 128 bits,
       valid with done and held after it)
   * - ``pke_spec_in`` to ``pke_chain``
     - ``desc_valid``, ``desc_point[5:0]``, ``desc_base[8:0]``: one record
       for each spectrum, in the cycle after its beat 0 is transferred, even
       where the beat is held before it enters the pipeline
   * - ``pke_chain`` to ``pke_spec_in``
     - ``word_release``: a local word left on ``chain_out``
   * - ``pke_tracker`` to ``pke_centroid``
     - ``peak_valid``, ``peak_slot[1:0]``, ``peak_pixel[7:0]``,
       ``peak_amplitude[15:0]``, ``peak_point[5:0]``
   * - ``pke_tracker`` to ``pke_chain``
     - ``end_valid``, ``end_count[2:0]``, ``end_overflow``, ``end_cut``: one
       record for each spectrum, after its last peak record
   * - ``pke_centroid`` to ``pke_spec_store``
     - ``store_read``, ``store_read_address[5:0]``; ``store_read_data[255:0]``
       returns in the next cycle, pixel ``k`` in bits ``16k+15:16k``
   * - ``pke_centroid`` to ``pke_mapper``
     - ``centroid_valid``, ``centroid_position[13:0]``, ``centroid_point[5:0]``
   * - ``pke_mapper`` to ``pke_chain``
     - ``distance_valid``, ``distance[23:0]``, ``distance_saturated``
   * - core units to ``pke_cdc``
     - ``event_framing`` (``pke_spec_in``), ``event_overflow``,
       ``event_saturated`` (``pke_chain``): one-cycle pulses

Peak records, centroid results and distances keep their order, so the word
assembler needs no tags.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func period
     - shift period
     - setup / hold uncertainty
   * - ``core_clk``
     - ``core_clk``, south edge at the southwest corner
     - 740.7 ps
     - 5.0 ns
     - 22 ps / 8 ps
   * - ``fabric_clk``
     - ``fabric_clk``, north edge
     - 2.5 ns
     - 5.0 ns
     - 75 ps / 8 ps

Every register has a synchronous reset, except the core's read word and the
reset samples that time the fabric's clearing of its crossing words
(Crossings). Both reset ports are deasserted by
the chip synchronously to their own clock, so each is timed as an input of
its domain. ``fabric_rst_n`` is used directly, so the AHB slave answers the
first transfer after the bus reset. ``core_rst_n`` is registered once beside
its pin, and that register drives the core's reset tree with a whole cycle.
Placed with the port used directly, the tree to the 15,000 core registers
missed setup by 64 ps after the 330 ps input budget. A reset also forces every clock gate open, so
gated registers see it. The reset lengths and what each reset does alone are
given in *Rinjani-PKE interface*, section Resets.

The modes are ``func`` and ``shift``. Full scan has 16 chains stitched by
placement, with core and fabric flops on separate chains so that shift has
no crossing. Clock gates are the kit's ICG behind ``pke_clock_gate``, with
the test enable on ``scan_en``.

Size
----

The first synthesis at ``LANES = 16`` gave 55,415 cells (55,401 standard
cells and 14 macros) with 15,424 registers, in 8,966 um2 of standard cells by
Liberty. The fix for cut spectra brought it to 56,004 cells, and placement,
the clock tree and repair to 70,225 placed cells, which is the block's size.
This is about 12% under the 80,000 cells first estimated, because 16 lanes is
the top of the allowed range of 8 to 16 and no logic is added only to reach a
size. The sign-off ceiling of 160,000 cells is a limit above any 16-lane
build, not a target.

Floorplan
---------

The outline follows from the synthesized area with every register counted as
its scan flop (10,091 um2), the macro area and the 62% starting utilization:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - macros
     - 8 x 2,793.0 + 2 x 1,404.5 + 4 x 234.1 = 26,089 um2
   * - standard cells with scan
     - 10,091 um2
   * - core area at 62%
     - (26,089 + 10,091) / 0.62 = 58,355 um2
   * - core at 2:1, on the row and site grid
     - 341.87 x 170.91 um
   * - die width, rounded up to the abutment grid of 1.728 um
     - 201 x 1.728 = 347.328 um
   * - die height, with 2.16 um (eight rows) above and below the core
     - 175.23 um
   * - core inside the rounded die
     - 343.01 x 170.91 um (2.007:1, 61.7% utilization)
   * - macro row
     - 8 x 33.25 + 2 x 16.72 + 5 x 4.0 (pin gaps) + 4 x 0.54 (backs) +
       2 x 2.16 (halos) = 325.92 um
   * - logic band under the row
     - 170.91 - 84.0 - 2.16 = 84.75 um

The ten 84 um macros form one row along the north edge of the core, the
eight calibration macros west to east in bank order as four facing pairs and
the two coefficient macros as a fifth pair at the east end. The left macro of
each pair is placed R180 and the right one MX, so the clock, address and
enable pins at the top of each pin edge come within a few microns of the
logic band. Read data returns through the 4 um gap, on M5 to M7, which the
macros do not block. The row is 17 um narrower than the core, which leaves
about 8.5 um at each end.

The outline is fixed at RTL freeze, so the floorplan script takes the
10,091 um2 above, not the area measured on a later netlist. The fix for cut
spectra (Front end pipeline) added 77 um2 of cells, which fill the same core
to 61.9%.

The die width is a whole multiple of the least common multiple of the site
width (0.054 um) and the pitches of the vertical routing layers (0.048 um and
0.064 um), which is 1.728 um. Abutted instances then keep their north and
south pins on the same tracks. The floorplan script reads these pitches from
the technology LEF and rounds the width up, so that utilization stays at or
below 62%.

The band under the row holds the lanes in pixel order, each pair of lanes
under its calibration macro, and the four spectrum store macros 10.8 um below
the row, each above its four lanes. The tracker, centroid and mapper sit
near the centre and east, and the chain runs along a band of y offsets that
is shared by the west and east edges. Spectrum pins lie along the south edge
under their lanes, with the clock, reset and scan pins at its west end. The
AHB pins are on the north edge on M5 and M7, west of centre.

Macros carry a 2.16 um halo, and the gaps between them are blocked for
placement, so that no logic is stranded between macros.

Clock tree
----------

``core_clk`` enters at the southwest corner and is built as one tree over
every register. The SRAM clock pins are taken off before the tree is built,
so that the tree builder does not give them a separate macro tree. Each is
then hung on a buffer of its own, placed beside its pin, whose input is moved
to the tree net within 40 um whose arrival, plus the buffer's own stage, comes
closest to the registers' mean arrival. Where one stage still leaves a macro
more than half a stage early, a weaker buffer is added in front. West and
east port registers share the tree's leaves along the chain band.
``fabric_clk`` has its own small tree around the AHB slave.

Power grid
----------

The block's grid runs from the M1 rails through M5 and M6 straps at a 5.4 um
pitch to M7 straps at a 10.8 um pitch, which are the block's supply pins.
The macros' M4 supply pins are crossed by the M5 straps. Nothing is drawn on
M8 or M9, which belong to the chip. The static drop limit of 2% per rail is
shared between the levels: the block is held to 1.0% when fed where the
chip's M8 straps cross its M7 pins, and the pair's own M8 and M9 grid gets the
other 1.0%.

Timing budget
-------------

A register-to-register stage at SS has 740.7 ps less 22 ps of setup
uncertainty, about 35 ps of 5% derate on the data path, 50 to 75 ps of
clock-to-output and about 15 ps of setup, which leaves about 580 ps of logic
and wire. Chain and timestamp outputs carry an output delay of 458 ps, so
that each side of an abutment uses at most 260 ps. Their inputs may use the
458 ps that the neighbour's 260 ps output leaves. Spectrum ports have 330 ps
outside and 410 ps inside, and the AHB ports 1.25 ns of their 2.5 ns.

Pair level
----------

The pair stands for a stretch of the chip's row. It holds two instances
abutted west to east at their LEF size and narrow strips around them that do
what the chip does at each instance:

.. list-table::
   :header-rows: 1

   * - strip
     - size
     - contents
   * - south
     - 17.28 um high, full width
     - ``core_clk`` spine, core reset retiming, buffers of the south ports
   * - north
     - 8.64 um high, full width
     - ``fabric_clk`` spine and ``fabric_rst_n``, buffers of the north ports
   * - west and east
     - 8.64 um wide (five abutment grid steps), full height
     - the chain and timestamp ports at the die edge, one buffer each

The pair is therefore 2 x 347.328 + 2 x 8.64 = 711.936 um wide and
17.28 + 175.23 + 8.64 = 201.15 um tall. The south and north strip heights
are whole multiples of the row height and of every horizontal track pitch,
and the west and east strip widths of the abutment grid, so every block pin
stays on the pair's tracks.

The pair has the block's ports. Spectrum, AHB-Lite, ``irq`` and scan ports
are widened to two, bit or field i serving instance i, with instance 0 the
west one. The chain and timestamp ports are instance 0's west pins and
instance 1's east pins, and ``fabric_rst_n`` reaches both instances without
retiming.

**Reset retiming.** One reset net cannot reach a row of eight instances
(about 2.8 mm) within a cycle. The pair's first single ``core_rst_n`` net
missed setup at SS by 94.4 ps into instance 0 and 71.1 ps into instance 1.
The branch to instance 1 spent 263 ps crossing one block, and the branch to
instance 0 carried 218 ps of hold buffers that a repair with both corners
loaded had added. The reset is therefore retimed on the spine, and each
repair now loads one corner.

A hop between two retiming registers has 740.7 ps at SS, less 22 ps of
uncertainty, about 75 ps of clock-to-output, 15 ps of setup and the 5%
derate, which leaves about 590 ps of buffered wire. At the 263 ps per block
width measured on the pair, one hop reaches two block widths (695 um, about
530 ps). A row of eight fed at its centre therefore needs three stages: one
at the centre, one two blocks out on each side, and one at each instance's
southwest corner, so that no hop is longer than two blocks. The pair builds
the same three stages:

.. list-table::
   :header-rows: 1

   * - stage
     - place
     - longest hop to it
   * - 1
     - beside the ``core_rst_n`` port at the west end of the south strip
     - the port budget, 330 ps
   * - 2
     - the east end of the south strip
     - 695 um from stage 1
   * - 3
     - each instance's southwest corner, under its ``core_rst_n`` pin
     - 695 um from stage 2 to instance 0
   * - block
     - the block's own reset register beside its pin
     - the block's ``core_rst_n`` budget, 330 ps

Every instance therefore sees the port's value three ``core_clk`` edges
after the port, on the same edge, and its core leaves reset one edge later
as a block does. Everything that a block's rules count from its own
``core_rst_n`` counts at the pair's port three edges later: the core
registers clear at edge k+4 for a reset first sampled low at edge k, and
``chain_in`` accepts its first word at the fifth edge after the port rises.
The sources and consumers at the open ends of a row (the west word source,
the timestamp source and the east consumer) must take their reset from a
retiming stage with the same count.

The retiming registers have no reset of their own, so a reset held at the
port for its minimum length (32 cycles) flushes them, and any power-up state
clears within three edges. Each is clocked from a spine tap of its own, a
chain of buffers from the nearest block clock pin, aimed at the blocks' mean
register arrival at SS, so the hop from a corner register into its block sees
the same clock as the block's own reset register. Placement estimates run
long on the spine, so the taps are balanced again on the extracted routes,
and the hold repair follows on the routes at the fast corner. The registers are not on a
scan chain, because the pair adds no scan ports. Each is a pure delay of the
reset, so a tester holds ``core_rst_n`` three cycles before a capture, and
faults on them are seen at the blocks' reset registers, which are scan flops.

**Edge ports.** Each chain and timestamp port of the pair stands at the die
edge at the same offset and on the same layer as the block pin behind it, with
a buffer in the west or east strip at the pin's height and a routed wire to
the pin. In the band of chain pins (the pins' offsets plus 1.08 um) the port
wires run straight in on M4 and M6, so no via stack from the rails to the M7
straps stands there. The band's rails are fed instead by two M3 strap pairs
in each strip, which run the full height and join the rails above and below
the band. West and east ports keep the blocks' pin partner rule, so a further
pair could abut this one.

**Grid.** The chip feeds the pair along its M9 straps, over their full
length, from the bump layer above them. The pair's grid carries that current
down to the blocks' M7 supply pins:

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - current, resistance
     - drop at the worst pin
   * - M9
     - 1.6 um pairs on a 21.6 um pitch, 33 a net
     - 8.3 mA a strap; 0.03 ohm a crossing onto M8
     - 0.05 mV
   * - M8
     - 1.6 um pairs on a 21.6 um pitch, VDD 10.8 um above the blocks' south
       edge and VSS 10.8 um above that, plus one VSS strap low in the south
       strip
     - at most 1.0 mA a segment; 5.4 ohm a 21.6 um segment
     - 1.0 mV
   * - M8 to M7
     - 70 cuts at each crossing of a block pin
     - 0.54 mA a crossing; 0.12 ohm
     - 0.1 mV
   * - M7 (block pins)
     - 32 a net in each block, 0.544 um wide, full height
     - 4.3 mA a pin (25 uA/um); 0.74 ohm/um
     - 3.3 mV on the 19 um stub below the first VSS strap

Each block drew 96.3 mW in the sign-off run that these figures take, or
137.6 mA a net. Spread evenly over its pins, the worst drop is 4.5 mV (0.64%)
on VSS and 1.9 mV (0.27%) on VDD, within the pair's share of 1.0%. The
released block draws 97.7 mW, which the check reads, and scales the drop by
1.5%. The M8 straps cross the blocks exactly where the
block's own drop analysis feeds it. The side strips' rails in the band of
west and east pins are fed through their M3 straps, 0.378 um wide, and the
south strip's through its M7 straps and the extra VSS strap.

The sign-off command's IR check draws each block's whole current at the
block's centre row instead, so its figure follows the distance from that row
to the nearest M8 strap of each net (9.6 um for VDD). The project's own check
(``make check-pair-grid-drop``) solves the same network both ways: drawn at
the centre row it gives the sign-off's figure within 0.3 mV, and spread over
the pins it gives the figures above.

**Timing views.** The pair reads each block through its Liberty views at one
corner a session. Delay arcs are written from the block without derates, and
the pair derates them by 5% early and late like any cell. Check arcs are
written from the block with its derates, so they already hold the early and
late figures of the paths inside, and are not derated again. The pair's
setup repair runs in a session with the slow corner alone and its hold repair
in one with the fast corner alone, so each reads its own corner's clock
arrival.


Release 1.1: full-scale pixel flag
----------------------------------

Release 1.1 sets bit 127 of the point word for a spectrum with a raw pixel
at 4095 (*Rinjani-PKE interface*, "Full-scale pixels"). The change is made
as a functional ECO on the routed database of release 1.0, which stays
buildable from the same checkout. Its RTL, model and bench changes are
patches in ``eco/`` that make applies to a copy in ``build/``.

**Logic.** The compare is made in the input stage on the registered beat
(``beat_data``) whenever ``beat_valid`` is high: 16 twelve-input ANDs, one a
pixel, and an OR of the 16. The result is kept for each spectrum store slot,
four registers indexed by ``beat_slot``. Beat 0 loads the slot's flag and
later beats OR into it. A held beat 0 is counted when it enters, with the
slot that it starts, and a dropped stray beat never raises ``beat_valid``.

The tracker reads the flag of the evaluated beat's slot with the end record
and carries it beside ``pending_cut`` and ``end_cut`` (two registers),
cleared for a cut spectrum. The chain's end record queue gets one more bit an
entry beside ``end_queue_cut`` (eight registers), and the word assembler sets
bit 127 from the distance flag or the head entry's pixel flag, unless the
head is cut. That is 14 registers, with no new crossing and no new clock
gate.

The 14 registers are cleared by the core reset like every other core
register. The 192 ``beat_data`` registers lie along the south edge beside
their lanes' pins, between 53 and 272 um from the west edge, so the OR of 16
spans about 220 um. That is about 180 ps of buffered wire at SS, well inside
one cycle, and the compare needs no register stage of its own.

A slot's flag is final one edge after its beat 15 enters, at edge ``e + 1``,
and the end record reads it at ``e + 11``. Only a spectrum that is not cut
passes its flag on, so the next spectrum's beat 0 enters at ``e + 1`` at the
earliest. Each later spectrum takes at least 16 edges ("Spectrum input" in
the interface contract), so the fourth spectrum after this one, which reuses
the slot, enters at ``e + 49`` and rewrites the flag at ``e + 50`` at the
earliest, well after the read.

**Clocks and scan.** Each new register takes the clock net of its RTL
neighbour: the slot flags that of ``beat_valid``, the two tracker bits those
of ``pending_cut`` and ``end_cut``, and each queue bit that of
``end_queue_cut`` of its entry. All are on the ungated ``core_clk`` tree, away
from the west and east port registers and the fabric tree. The leaf nets
that gain a clock pin are routed again, so their other registers see a few
picoseconds of change, which the clock tree check on the ECO'd layout
measures. Repair never buffers a clock net. Each new register is a scan flop
stitched into its neighbour's core chain, just ahead of the neighbour. The
flow leaves ``scan_en`` free, so hold repair covers the new scan hops in
shift as well. The chains grow by the new registers, and the integration
notes give their lengths for the test patterns.

**ECO stage.** The patched RTL is synthesized with the release's synthesis
script. A script compares the patched netlist with the released one by
register name, by simulating every register input, clock gate enable, macro
input and output port of both netlists from the same random values at the
registers, ports and macros of each name. Only functional inputs are
compared, because scan is inserted later. It finds the new registers and
those whose next state changed, and writes the fan-in cones that feed them,
down to registers, ports and macros that the released netlist already has.
The stage stops unless it finds exactly the 14 new registers and the eight
changed ones (bit 127 of the eight local words). It then works on the routed
release 1.0 database:

1. every start instance is fixed in place;
2. the cones and the new registers are added, and each changed register's
   data pin moves to its new cone; released cells left with no load are
   removed;
3. fill is removed, and the new cells are placed in free sites beside the
   cells that they connect to, with every start cell locked;
4. only new instances and touched nets may be repaired, for design rules
   first, then setup at SS and hold at FF;
5. the wires of the touched nets, those that gained or lost a pin, are
   removed, and only those nets are routed again, globally and in detail;
6. the block is filled again and the GDS is written.

**Size of the change.** Synthesis of the patched RTL, compared with the
released netlist, gives 152 cone cells and 14 registers that the released
block lacks, 166 cells driving 166 new nets. Repair may buffer each new net
once, for slew, capacitance or hold, so the ECO level's goals cap
``cells_added`` at 332, twice the synthesized logic, and ``cells_moved`` at
0. A released cell left without load is removed and named under the frozen
check's exceptions. There is one, the gate that gave bit 127 from the
distance flag alone.

Because the database keeps its placement, pins, pin order and outline, the
LEF and pin order of release 1.1 are rebuilt and must equal the released
ones. The GDS, Liberty, netlist and SPEF are built again into a folder of
release 1.1's own, and the pair is timed and signed off again with them.

Release 1.2: spare cells
------------------------

Release 1.2 adds spare cells to the routed release 1.1 block, so that a
fix found after the chip's tape-out can be made in the metal and via layers
alone. The function is release 1.1's, and the patched RTL of 1.1 serves 1.2.
No released cell moves, changes size or changes a connection. The spares
take sites that held fill, and only the spares' own nets and the clock
leaves that gain a spare flop are routed.

**Modules.** Spares come in modules of 16 cells. The gates are the
functions that a fix of a few gates is made of, and the flip-flops allow one
or two registers near any unit, as ECO 1 needed (152 cone cells and 14
registers in three units). Each master is the one that synthesis of release
1.1 chose most often for that function, in its LVT flavour, so a spare can
replace the gate that a fix needs without a new Liberty cell.

.. list-table::
   :header-rows: 1

   * - instances
     - master
     - count in a module
     - synthesis of release 1.1
   * - ``nand2_0``, ``nand2_1``
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 373 NAND2x1, no other drive
   * - ``nor2_0``, ``nor2_1``
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 5,707 NOR2x1
   * - ``inv_0``, ``inv_1``
     - ``INVx1_ASAP7_75t_L``
     - 2
     - 6,277 INVx1, 59 larger
   * - ``aoi21``, ``oai21``
     - ``AOI21x1``, ``OAI21x1`` (LVT)
     - 1 each
     - 210 and 212, x1 only
   * - ``aoi22``, ``oai22``
     - ``AOI22x1``, ``OAI22x1`` (LVT)
     - 1 each
     - 23 and 969, x1 only
   * - ``xor2``, ``xnor2``
     - ``XOR2x2``, ``XNOR2x2`` (LVT)
     - 1 each
     - 363 XOR2x2 and 163 XNOR2x2, six x1
   * - ``buf``
     - ``BUFx2_ASAP7_75t_L``
     - 1
     - 27 BUFx2; the 53 BUFx24 drive reset and select nets of 104 to 493
       loads, which no fix needs
   * - ``dff_0``, ``dff_1``
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - every flop is DFFHQNx1, whose scan twin this is
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     - the block's low tie cell

The count is 2% of release 1.1's 70,405 placed cells, 1,408.1, which is
exactly 88 modules of 16, 1,408 cells. The ECO level's goals hold
``cells_added`` to exactly 1,408.

**Names.** Every spare instance is ``spare_MM_KIND``, with the module
``MM`` from ``00`` to ``87`` and the kind from the table, and each module's
tie net is ``spare_MM_tie_lo``. Every input of the 13 gates and the data,
scan input and scan enable pins of both flops are on the tie net, and every
output is open. The spares hold nothing, so they are on no scan chain.

**Where the modules go.** The module centres follow the 15,021 core-clock
registers (gated or not): a seeded k-means over their places, with each
centre moved to the nearest permitted point, and registers beyond 18 um
weighted until their cluster's centre comes within reach. A permitted point
keeps 4 um from every zone below and has twice a module's area of fill
within 3 um. The zones are:

- every macro grown by its 2.16 um halo, and the hard placement blockages
  over the macro channels and the row's ends;
- the south port strip, the core rows from the core's south edge up to the
  top of the highest cell on a ``spec_*`` port net, which holds the south
  pins' input buffers (2.16 to 2.97 um);
- the rows of the west and east port registers: in each row that holds a
  register fed from a ``chain_*`` or ``ts_*`` input (west) or feeding such an
  output (east), the span from the westmost to the eastmost of that side's
  registers in the row.

Every core-clock register then has a module within 20 um, the centre of its
gates. A flop has M2 shapes across its whole height, so it needs fill that
no released M2 wire crosses, which is far scarcer than fill clear of M1.
Each module takes the two such places outside the zones that are nearest to
its centre and to a register on a permitted leaf (below) together, so that
the flop's clock wire stays short. Its flops therefore lie farther out than
its gates, up to 31 um, and beside the macro row, where released M2 is
densest, 847 core-clock registers have no spare flop within 20 um (38 um at
worst).

**Clocks.** A register with a tied clock is an unclocked register pin to
timing, so each spare flop's clock pin joins a released leaf net. A
permitted leaf drives only flip-flop clock pins, traces back to ``core_clk``
through buffers and inverters alone, with no clock gate, and clocks no west
or east port register and no fabric register. Each flop joins the nearest
permitted leaf that has room, the flops farthest from any leaf first, and a
leaf takes at most four spare flops. Without that limit the leaves beside
the east end of the block, where the permitted leaves are sparse, gathered
up to 20 flops and their wires, and the registers on them saw their clock
26 ps later at SS. With a limit of two, flops went to leaves up to 62 um
away, whose wires slowed the clock edge at the flop past the sign-off
command's 60 ps at TT. The leaves that gain a flop are routed again on M2
and M3, below the clock trunks, because routed up to M7 their new wires
coupled into the trunks and moved the port registers' clock by 3 ps. The
ECO 2 run record gives the runs behind these figures.

**ECO stage.** The stage works on ECO 1's routed layout as make rebuilds
it, and stops unless that DEF and its netlist match the checksums of the
release 1.1 sign-off run. Then:

1. every start instance is fixed, and a script marks the fill that released
   M1 and V1 shapes cross, and the fill that released M2 crosses;
2. fill is removed except where it is marked, or lies in a zone;
3. the flops are added at their places and legalized, then the rest of the
   fill that released M2 crosses is removed, and the gates are added around
   each centre and legalized;
4. the tie nets are made and each flop's clock pin joins its leaf;
5. released fill goes back wherever no spare took its sites, and the gaps
   that the spares left are filled anew;
6. in a routing session of its own, every released net's wires become
   special shapes that the router must keep clear of, the tie nets are
   routed on M2 and M3, and then the leaves, again on M2 and M3, and the new
   routes are spliced into the placed DEF.

The router cannot move a released wire that shuts a spare pin in, and a
wire that only just clears a pin can leave an end-of-line violation beside
it. Where it reports either, the cells there and the rows beside them keep
their fill, and the spares are placed and routed again, up to 16 rounds.
Nothing is repaired, since no released path changes but through the leaves.

**Targets.** The ECO level's goals are ``cells_moved`` 0,
``cells_resized`` 0, ``cells_added`` 1,408, and ``nets_rerouted`` no more
than the 88 tie nets and the leaves that gained a spare flop, 157 in all.
The sign-off command's figure on the stage's layout is 157, the 88 tie nets
and the 69 leaves that the stage lists, and a comparison of the routed nets
with the start DEF finds no other net whose wires changed (ECO 2 run
record).
The frozen check keeps the netlist, placement, pins, pin order and outline
of release 1.1, with the spares excepted by their prefix: a flop's clock pin
is the spares' only connection to a released net, and the check reports no
leaf net apart from them.

**Views.** The LEF and pin order are rebuilt and must equal release 1.0's.
The leaves that gain a flop carry more load, so the registers on them see
their clock a few picoseconds later, and the inputs that they capture
(``spec_data``, ``spec_first``, ``spec_valid``, ``scan_in``) have setup and
hold checks that differ from release 1.1's by more than the rebuilt
tolerance. Release 1.2 therefore has Liberty views of its own, and the run
record names the arcs that moved. A spare list (``views_1.2/rinjani_pke_spares.csv``)
gives each spare's instance, master, module, place, orientation and, for a
flop, its clock leaf.

**Function and scan.** The spares cannot reach an output, so the ECO 2
netlist is proved equal to release 1.1's patched RTL with them left out as
unobservable. The project's floorplan and scan checks leave out a
``spare_`` flop only while its outputs are open, and fail on a used spare
that is on no chain, so a fix that uses a spare flop must stitch it into a
chain.

Release 1.3: the line tag after a core reset
--------------------------------------------

Release 1.3 changes one rule of the line tag. The first spectrum after a
core reset binds the line timestamp as a spectrum of point 0 does, whatever
its point number, so that a chip that resumes a line after a core reset can
place the resumed points (*Rinjani-PKE interface*, Line timestamp). The
change is made on the routed release 1.2 block in the metal and via layers
alone, with the spares of release 1.2: no cell is added, removed, moved or
resized, and no fill changes.

**RTL.** The descriptor queue of ``pke_chain`` gains one register,
``desc_seen``, cleared by the core reset and set by every descriptor, and
the tag select takes the centre timestamp when the descriptor's point is 0
or ``desc_seen`` is low. The change is a patch in ``eco/line_tag/``, beside
the reference model's and the testbench's. ECO 1's rule applies every
``eco/*.patch`` and does not reach that folder, so release 1.1's patched
copy is unchanged. ECO 3's copy applies ECO 1's patches and then its own,
and ``designs/rinjani_pke_eco3.json`` names it.

**Why not a derived cone.** The new select term changes the next state of
``bound_tag`` and of all eight ``desc_tag`` entries, 144 registers. ECO 1's
method would copy each one's fan-in cone from the resynthesized netlist,
far more logic than a spare module holds. The change is instead an edit at
the net that decodes point 0 for the tag select.

**The decode net.** A script finds it by its function in the 1.2 netlist:
the net that is high exactly when the six ``beat_point`` registers hold 0,
and is not itself made from another net of that function. It is
``_046633_``, the output of the AND3x2 ``_089434_``, and everything that it
reaches through logic is a D pin of the 144 tag registers, which the script
checks. Synthesis folded the select into four loads of that net, so all four
take the new select with it and no other net of the select is edited:

.. list-table::
   :header-rows: 1

   * - load
     - what synthesis made of the select
   * - ``_089435_`` (INVx3) and its copy ``rebuffer2187``
     - both polarities of the select for the ``desc_tag`` multiplexers
   * - ``_097819_`` (OAI22x1)
     - the ``desc_tag`` multiplexer of bit 13
   * - ``_097851_`` (NAND2x1)
     - the ``bound_tag`` data
   * - ``_097852_`` (AO21x2)
     - the ``bound_tag`` enable, ``desc_valid`` and point 0 or the reset,
       since ``bound_tag`` changes only when a descriptor binds

**The edit.** Module 60's spares lie on the way from the decode to its
loads and 11 um from the tag registers. A spare flop has no reset pin and
only the QN output, so it holds ``desc_seen`` with its synchronous reset in
the gate at its D pin, as synthesis builds every other core register, and
its QN is the flag's complement:

.. list-table::
   :header-rows: 1

   * - spare
     - inputs
     - output
   * - ``spare_60_dff_0`` (SDFHx1)
     - D from the AOI21, clock ``clknet_leaf_123_core_clk`` (its 1.2 leaf)
     - QN, ``eco3_desc_seen_n``
   * - ``spare_60_aoi21``
     - ``eco3_desc_seen_n`` and ``desc_valid`` low (``_015358_``), or the
       active-high core reset (``net3658``)
     - ``eco3_desc_seen_next``
   * - ``spare_60_nor2_0``
     - the decode (``eco3_point_zero``, now driven by ``_089434_``) and
       ``eco3_desc_seen_n``
     - ``eco3_tag_select_n``
   * - ``spare_60_inv_0``
     - ``eco3_tag_select_n``
     - the select, on ``_046633_``

The flop takes scan enable from ``net2814``, the nearest net of the
``scan_en`` tree, and joins chain 10 ahead of ``u_chain.desc_tail[2]``, the
nearest chain flop, 1.9 um away: its SI takes the net that fed that flop
(``_015370_``, from ``u_chain.word_release``), and that flop's SI takes the
spare's QN. Chain 10 grows from 1,009 to 1,010 flops and no longer inverts.
The used inputs leave the tie net ``spare_60_tie_lo``, and every other spare
of module 60 stays tied.

**Nets routed again.** Ten, fixed from this plan before the stage ran: the
decode net ``_046633_``, the four new nets, the ``desc_valid``, reset and
scan enable nets that gain a load, the scan net ``_015370_`` and the tie net
``spare_60_tie_lo``. The ECO level's goal holds ``nets_rerouted`` to 10.

**ECO stage.** The stage works on ECO 2's routed layout as make rebuilds
it, and stops unless that DEF and its netlist match the checksums of the
release 1.2 sign-off run. Then:

1. the plan script writes the edits and the nets to route;
2. an edit session creates the four nets and moves 15 pins, each found by
   query; it refuses a pin of fill, a tap or a physical-only cell, any line
   that is not a net or a connection, a set of touched nets other than the
   plan's, and a net left without one driver and a load, and it compares
   every cell's master, place, orientation and status before and after;
3. in a routing session of its own every other net's wires become special
   shapes that the router must keep clear of, and the ten nets are routed on
   M2 and M3, below the clock trunks;
4. the new routes are spliced into the edited DEF, and the start and the
   result are timed with their extracted parasitics.

Nothing is repaired. Four of the ten nets had wires on M4 to M6 in release
1.2, which the route on M2 and M3 replaces, so the masks that differ from
release 1.2 are M2 to M6 and V1 to V5.

**Views and test.** The LEF and pin order are rebuilt and must equal
release 1.0's. No Liberty arc moves by more than 0.1 ps from release 1.2's,
but the typical view has one table template fewer, since an index point of
the clock slew moved, so the rebuilt check can't match it to 1.2's and
release 1.3 ships its own views. The spare list of release 1.3 marks the
four spares that the change used. The ECO 3 netlist is proved equal to the
resynthesized twice-patched RTL, and chain 10's new length must be given to
the test pattern generator.

Release 1.4: the 1.5 GHz grade
------------------------------

Release 1.4 is a second grade of the block, closed at 1.5 GHz at SS, 0.63 V,
100 C, for a faster line-rate product. The chip places it in the same slots
as the 1.35 GHz block, without a change to the chip's floorplan, grid or
software. The function is release 1.3's. The grade is the level
``rinjani_pke_1500``, built again from RTL through synthesis, floorplan,
placement, clock tree, routing and an ECO stage of its own, with its own
design description, constraints and limits. The level
``rinjani_pke_pair_1500`` abuts two grade instances and proves the abutment,
the chain timing and the row's reset at the new period. The 1.35 GHz block
of release 1.3 stays the product of record, and its levels build unchanged.

**Period.** 1/1.5 GHz is 666.67 ps. The grade writes it as 666.6 ps
(0.6666 ns), rounded down as 740.7 ps was, so that the grade is timed at no
less than 1.5 GHz. At 16 lanes the block takes a spectrum every 16 cycles,
so 64 spectra take 1,024 cycles, and the pixel rate is
256 x 64 / (1,024 x 0.6666 ns) = 24.0024 Gpixel/s. That meets the grade's
goal of 24.0 Gpixel/s. A period written 666.7 ps would give 23.9988 Gpixel/s
and miss it.

**Budgets.** The clock uncertainties and every budget outside the block are
absolute, so they keep their 1.35 GHz values, and only what is left inside
the block shrinks with the period. Chain and timestamp outputs are still
held to 260 ps inside the block, which the neighbour's input budget assumes,
and their output delay is therefore 666.6 - 22 - 260 = 384.6 ps. The chain
and timestamp inputs keep their 260 ps input delay, which leaves their paths
about 385 ps. The spectrum ports, with ``core_rst_n`` timed as a spectrum
input, keep 330 ps outside in both directions, which leaves
666.6 - 22 - 330 = 314.6 ps inside. The AHB ports keep 1.25 ns, half the 2.5 ns
period of the 400 MHz fabric clock, and the shift mode stays at 200 MHz
(5 ns) with the scan ports at a fifth of the period. Each crossing is
bounded by one core period, ``set_max_delay 666.6`` without clock latency,
with its hold check a false path as before. A register-to-register stage
loses 74.1 ps of period, which is about 70 ps of logic and wire once the 5%
late derate is taken out (74.1 / 1.05).

.. list-table::
   :header-rows: 1

   * - budget
     - 1.35 GHz
     - 1.5 GHz grade
   * - core period
     - 740.7 ps
     - 666.6 ps
   * - setup / hold uncertainty, ``core_clk``
     - 22 / 8 ps
     - 22 / 8 ps
   * - logic and wire in a register stage at SS
     - about 580 ps
     - about 510 ps
   * - chain and timestamp output delay
     - 458 ps
     - 384.6 ps
   * - chain and timestamp input delay, path left inside
     - 260 ps, about 458 ps
     - 260 ps, about 385 ps
   * - spectrum ports and ``core_rst_n``, outside / inside
     - 330 / 388.7 ps
     - 330 / 314.6 ps
   * - block setup slack at SS on the spectrum inputs and ``spec_ready``
     - none asked
     - 25 ps at least
   * - AHB-Lite ports
     - 1.25 ns of 2.5 ns
     - 1.25 ns of 2.5 ns
   * - shift mode, scan ports
     - 5 ns, 1 ns
     - 5 ns, 1 ns
   * - crossings (``set_max_delay``)
     - 0.74 ns
     - 0.6666 ns
   * - reset retiming hop, buffered wire at SS
     - about 590 ps
     - about 527 ps
   * - insertion / skew / west to east port registers
     - 380 / 60 / 20 ps
     - 380 / 60 / 20 ps
   * - SLVT share of cells
     - 28% at most
     - 28% at most
   * - static IR drop per rail, block / pair grid
     - 1.0% / 1.0%
     - 1.0% / 1.0%
   * - SRAM power for IR, 256x256 / 256x128 / 64x64
     - 8 / 3 / 1 mW
     - 8.9 / 3.3 / 1.1 mW
   * - pixel rate at 16 lanes
     - 21.6 Gpixel/s
     - 24.0024 Gpixel/s

**Power and Vt.** The SRAM power figures for IR analysis scale with the
clock by 1.5/1.35, from 8, 3 and 1 mW to 8.9, 3.3 and 1.1 mW. The block
keeps 1.0% static IR drop per rail and the pair's grid the other 1.0%. SLVT
stays at most 28% of cells, the product's leakage budget. Release 1.3 used
6.6% (*Release 1.3 runs*), so SLVT is the first lever for the new period.
The grade reports its SLVT share, its leakage at TT and its power at TT
beside release 1.3's.

**Die, pins and grid.** The grade keeps release 1.0's die of
347.328 x 175.23 um, its macro row and every pin's edge, offset and layer,
and its LEF must equal release 1.0's byte for byte. The chip's M8 straps
keep their 21.6 um pitch and their offset (VDD 10.8 um above the south
edge), so the block's M7 straps stay where they are. Utilization rises with
upsizing and repair. It is measured and reported against release 1.3's
61.85% and has no bound of its own, as long as the layout routes with no
overflow.

**Views.** The grade's hand-off views go to a folder of their own: GDS,
LEF, Liberty at SS, TT and FF with clock latency, netlist, SPEF, the SDC of
each mode, the pin order and the spare list. The pin order keeps release
1.0's edge, offset, layer, direction and clock for every pin. Its budget
column carries the grade's own figures from the functional SDC, so it
differs from release 1.0's only on the 163 chain and timestamp outputs,
which read 385 ps outside (384.6 ps, printed to the picosecond) instead of
458. ``make check-grade-pin-order``
compares the grade's pin order with release 1.0's, and
``make test-check-grade-pin-order`` is its must-fail case.

**Reset retiming.** The hop between two retiming registers is derived again
at the grade's period. 666.6 ps less 22 ps of uncertainty, about 75 ps of
clock-to-output and 15 ps of setup is 554.6 ps, and the 5% derate leaves
about 527 ps of buffered wire. Two block widths (695 um) took about 530 ps
on the 1.35 GHz pair, so the hop is 3 ps short even before the error of the
spine taps. On the 1.35 GHz pair the taps landed between 15 ps early and
7.7 ps late against their target (*Pair: retimed reset, edge strips and
per-corner repair*, section Reset), and a hop launched from a late tap into
an early one loses up to 22.7 ps more. The stages of the 1.35 GHz pair
therefore cannot be reused as they are. The grade's pair builds its reset
stages with faster repeaters or shorter hops, and times its longest hop with
the taps' error measured on its own extracted routes. Where shorter hops add
a stage, every rule that the pair level counts three edges after the port is
counted at the new stage count, and the sources and consumers at a row's
open ends take their reset from a stage with that count. The stages that the
grade's pair builds, with their hop lengths and figures, the stage count for
a row of eight at 1.5 GHz and the edges on which the chain's and the
timestamp's sources must start are given in *Rinjani-PKE integration notes*.

**Spectrum margin.** On the pair, a port buffer in the south strip and its
wire sit between each of the pair's spectrum ports and the block pin behind
it. At 1.35 GHz they took 21 to 36 ps (*Pair: retimed reset, edge strips and
per-corner repair*, section Repair by corner), and that delay was paid from
the block's spare slack on those pins. The grade therefore closes its
spectrum inputs and ``spec_ready`` with at least 25 ps of setup slack at SS
inside the block, which covers a repaired buffer and its wire, and the
grade's pair judges the sum. ``make check-grade-spectrum-margin`` reads that
slack from the block's own paths, and
``make test-check-grade-spectrum-margin`` is its must-fail case.

**Spares.** The spare cells are designed in at placement instead of added
by an ECO. The grade takes release 1.2's module mix and count (88 modules
of 16 cells) and its zones, and puts every spare flop on a permitted
ungated leaf. Because the flops are placed before routing, no released M2
wire keeps them away from the macro row, and every core-clock register must
have a spare flop within about 20 um. In release 1.2, 847 registers did
not. The spare list is a hand-off view.

**Function and bench.** The grade is built from the twice-patched RTL that
release 1.3 is proved against. A change for speed is made only where a
placed report at 1.5 GHz shows a path that the layout cannot close. Each
such change is a patch of its own under ``grade/``, a folder that no
release's rule applies. The patch names the report that calls for it and
keeps every port's cycle behaviour, so that the locked bench of release 1.3
passes unchanged. The grade's netlists are proved equal to the RTL that the
grade is built from. The grade's design description passes
``+period_ns=0.6666`` to every one of release 1.3's bench runs, so the bench
and the netlist simulations run the core at 3.75 times the 400 MHz fabric
clock, against 3.375 at 1.35 GHz.

**Readiness after a core reset.** The fabric learns that the core is ready
(``STATUS.READY``, and the acceptance of staged commands) through the
two-stage synchronizer after the core has taken its configuration. The bench
releases ``core_rst_n`` and issues a staged command in the first fabric
cycle after it, and expects ERROR. At 1.5 GHz the core leaves reset 1.5
core cycles after its port, and when that falls up to 250 ps before a
fabric edge (139 ps at 1.35 GHz) READY reaches the command's data phase and
the command is accepted. The ``core_reset`` run at ``+period_ns=0.6666``
showed it: with release 1.3's RTL a fabric phase sweep of 50 points gave 3
accepted commands and seeds 1 to 60 gave 17, against none at 1.35 GHz. The
grade therefore passes ``cfg_ready`` through four core registers
(``cfg_ready_delay``) before it crosses, which is the shortest delay that
refused the command in every phase and seed tried (one and three registers
did not). The patch is ``grade/ready_after_core_reset.patch``. After a core
reset the fabric now sees READY at the seventh fabric rising edge after the
core leaves reset, one fabric cycle later than the 1.35 GHz block. Nothing
on the core side moves, and READY still falls on the edge where a core
reset begins.

**Closing the period.** Each lever is judged from the path reports at
placement or global route, and they are taken in this order:

- SLVT, spent by the synthesis price and by swaps in repair;
- placement and buffering;
- hold repair on the short branch of a path, not at a D pin that a setup
  path shares;
- useful skew inside the skew limit, never on a west or east port register;
- RTL changes, as above.

The period is not relaxed. If three different, well-founded attempts leave
the grade short of 1.5 GHz, the best period, the paths that limit it and
the next step are listed as pending and given in the README.

Release 1.5: crossing words held through a reset
------------------------------------------------

Release 1.5 mends two faults of the fabric/core crossing, which both
releases in the field carry, the 1.35 GHz block of release 1.3 and the
1.5 GHz grade of release 1.4. A reset of the sending side changed a word
while the toggle that announced it was still on its way to the receiver:

* The core cleared its read word (``mem_write_data``) on a core reset. A
  staged read whose acknowledge had left before the reset then answered
  OKAY with ``MEM_DATA`` all zero, for a reset that began about 5 to 12 core
  cycles after the core read the memory.
* A fabric reset cleared the staged command (``access_write``,
  ``access_target``, ``access_address``), the staging words (``mem_data``)
  and the held configuration word (``config_word``) at its first edge. With
  the reset one fabric cycle after a request toggle, the core loaded them
  after the reset had changed them, because it sees the toggle four core
  periods after the toggle and the reset only two after the reset. A staged
  write could then write a word that no command named, and a configuration
  send could leave the core with a mix of old and reset fields.

**RTL.** One patch, ``eco/crossing_reset/rtl.patch``, applied after the
release's other patches in both grades:

* ``pke_cdc``: ``mem_write_data`` has no reset and changes only when the
  core takes a command or finishes a read. ``config_word`` takes its reset
  value only at the third edge of a fabric reset.
* ``pke_ahb_regs``: the staged command and ``mem_data`` take their reset
  values only at the third edge of a fabric reset, and nothing else loads
  them during the reset.
* Each module holds the reset's last two samples (``reset_age``), two
  fabric registers without a reset of their own.

The fabric registers still reach their reset values within the 8-cycle
minimum reset, so nothing that software sees changes. The third edge comes
5 ns after the first, and the core has either loaded the words or seen the
reset 4 core periods after it (2.96 ns at 1.35 GHz, 2.67 ns at 1.5 GHz,
Crossings). The crossings keep their one-core-period bound without a hold
check, which is now true of every word that a toggle announces.

**Why a new layout.** The change moves the reset of 574 registers (256 of
the read word, 256 of ``MEM_DATA``, 49 of the configuration word and 13 of
the command) and adds four. The read word's reset is folded by synthesis
into the gate at each register's D pin, so a metal-only edit would rewire
256 D pins and the staging words' 256 more, far beyond the spare modules'
1,408 cells. Both grades are therefore built again from RTL with the
spares placed with the logic, as the 1.5 GHz grade of release 1.4 was:

.. list-table::
   :header-rows: 1

   * - level
     - what it is
     - limits
   * - ``rinjani_pke_eco4``
     - the 1.35 GHz block, the product of record, release 1.3's function
       with the crossing patch
     - the block's own (740.7 ps)
   * - ``rinjani_pke_1500_eco1``
     - the 1.5 GHz grade, release 1.4's function with the crossing patch
     - the grade's own (666.6 ps)
   * - ``rinjani_pke_pair-1.5``, ``rinjani_pke_pair_1500-1.5``
     - two instances of each abutted
     - the pairs' own

The 1.35 GHz block takes the grade's stage scripts with the block's
functional and shift constraints, and its stages close the spectrum ports
against 30 ps more than their budget (``constraints/rinjani_pke_eco4_flow.sdc``),
so that it keeps the 25 ps that the pair's south strip takes, as the grade
does. Each level keeps release 1.0's die, pins, pin order and LEF, so the
chip places it in the same slots, and every mask layer changes.

**Closure.** Three repairs went into the stages of both levels
(``runs/release_1_5_closure.rst``):

* a clock buffer whose nearest VDD strap lies under a macro's halo goes to
  the nearest strap within its row, because two SRAM clock buffers left at
  a row end drew 1.32% of static drop on VSS (``flow/cts_repairs.tcl``);
* at the end of the clock tree stage the spare check runs at 18.5 um, and
  the modules that it names are shifted towards a register beyond that
  reach or two rows clear of a port register row, until it passes;
* the ECO stage moves a port register that stands alone on its driver and
  more than 6 ps off the routed mean of the port registers to the ungated
  core leaf within 25 um whose sinks are nearest that mean, and routes the
  two nets again (``flow/eco_port_clocks.tcl``).

**Tests.** The bench gains two sweeps, in a patch beside the RTL's
(``eco/crossing_reset/bench.patch``), which run inside the existing
``core_reset`` and ``fabric_reset`` runs, since the sign-off bench takes
twelve runs at most:

* a staged read of a known word with a 32-cycle core reset from each core
  edge of the command's life, at four clock phases, reading ``MEM_DATA``
  right after each answer. OKAY must carry the word and ERROR must leave
  ``MEM_DATA`` as it was, and the sweep must see both an ERROR and an OKAY
  after the reset began;
* a staged write and a ``POINT_BASE`` write with an 8-cycle fabric reset
  from each fabric edge after the toggle, at three clock phases. The word
  written must read back old or new, target 0, address 0 and four
  neighbours must keep their words, and spectra sent throughout must each
  show one whole configuration, old, written or reset, in that order.

The bench reads the ports alone, so ``make check-crossing-hold`` runs both
sweeps on each grade's RTL with a checker bound to ``pke_cdc`` that fails
when a word that a toggle announces changed within one core period before
the edge that loads it. With the words held that long, every path delay
within the crossings' bound loads the same word. On the RTL without the
crossing patch, the core reset sweep fails on the read word in both grades,
and the fabric reset sweep on the staged command.
