Rinjani-PKE release notes
=========================

Release 1.5
-----------

Release 1.5 mends the fabric/core crossing of both grades and hardens both
again from RTL. ``rinjani_pke_eco4`` is the 1.35 GHz block and the product
of record, in place of release 1.3, and ``rinjani_pke_1500_eco1`` is the
1.5 GHz grade, in place of release 1.4. Both keep release 1.0's die, pins,
pin order and LEF, so the chip places them in the same slots.

What changed
~~~~~~~~~~~~

* RTL: one patch, ``eco/crossing_reset/rtl.patch``, in both grades. The
  core's read word (``mem_write_data``) has no reset, so a staged read
  whose acknowledge crossed a core reset answers OKAY with the memory word
  and no longer with zeros. The fabric clears the staged command, the
  staging words and the held configuration word at the third edge of its
  reset instead of the first, so a fabric reset just after a request
  toggle no longer changes the words that the core loads.
* Interface: the read word is the one core register that a core reset
  leaves; a staged command under way at a fabric reset is carried out whole
  or not at all; a command that a core reset meets may answer OKAY within
  four fabric cycles with a read's word loaded, and ERROR leaves
  ``MEM_DATA`` unchanged. The figures for READY and ``spec_ready`` after a
  core reset, the chain's latency and credit timing, ``CONFIG_PENDING``,
  ``FRAMING`` and the events around resets are given as the design shows
  them.
* Layout: both grades are placed and routed anew with the grade's stage
  scripts and the spares placed with the logic. The 1.35 GHz block thereby
  takes the grade's port hold padding, port clock driver balance, clock
  buffers under the VDD straps and 30 ps spectrum margin in its stages.
  Three repairs were added to the stages: a clock buffer whose nearest
  strap lies under a macro's halo goes to the nearest strap within its row,
  spare modules that the spare check names at the end of the clock tree
  stage are shifted until it passes, and a port register alone on a core
  leaf far off the port registers' routed mean takes another leaf
  (``flow/cts_repairs.tcl``, ``flow/eco_port_clocks.tcl``). Every mask
  layer differs from releases 1.3 and 1.4.
* Views: ``views_1.5/`` and ``views_1500_1.5/``, with new Liberty views,
  SDC and spare lists. The LEF and pin order equal release 1.0's for the
  1.35 GHz block and release 1.4's for the grade.
* Benches: the ``core_reset`` and ``fabric_reset`` runs sweep the crossing
  under each reset (``eco/crossing_reset/bench.patch``), and ``make
  check-crossing-hold`` runs those sweeps with a checker bound to the
  crossing unit.

What is signed off
~~~~~~~~~~~~~~~~~~

From a fresh clone of commit 42d81d8 with ``build/`` empty, ``make signoff
SIGNOFF_FLAGS=--record`` built both blocks and both pairs to GDS, ran the
sign-off command on the four levels and every project check, and ended with
exit status 0 (``runs/release_1_5.rst``).

* ``rinjani_pke_eco4``: SIGNOFF PASS, 29 checks. Setup +26.0 ps at SS, hold
  +9.0 ps at FF, 97.3 mW at TT, static drop 0.82%.
* ``rinjani_pke_1500_eco1``: SIGNOFF PASS, 29 checks. Setup +23.1 ps at SS,
  hold +11.2 ps at FF, 109.5 mW at TT, static drop 0.60%.
* ``rinjani_pke_pair-1.5``: 27 checks pass, setup +21.2 ps and hold
  +10.8 ps; the VDD drop stays on its 'tool:' row (SIGNOFF OPEN).
* ``rinjani_pke_pair_1500-1.5``: 27 checks pass, setup +7.5 ps and hold
  +11.2 ps; the VDD drop stays on its 'tool:' row (SIGNOFF OPEN).

The project's checks on both blocks and pairs passed, each with its
must-fail case: the crossing hold check on both grades' RTL (and its
failure on the RTL without the patch), the clock tree at three corners and
both modes, the Vt share, utilization, floorplan and scan coverage, scan
shift, unknowns after reset, the flow check, the spare check, the spectrum
margin, the grade's pin order, and on the pairs flat timing, pin partners,
router and grid drop.

Release 1.5 is therefore **not signed off** as a whole, for the same reason
as releases 1.0 to 1.4: the pairs' VDD drop rows.

What is open and why
~~~~~~~~~~~~~~~~~~~~

* ``rinjani_pke_pair:ir:drop/VDD`` and ``rinjani_pke_pair_1500:ir:drop/VDD``,
  the sign-off command's drop analysis of a hardened block.
* The bench reads the ports alone, so a staged command cleared by a fabric
  reset is seen only by the crossing hold check, which binds into the RTL.
* Port register clock drivers that carry several port registers are
  balanced on placement estimates only.
* The 1.35 GHz block keeps the readiness window that the grade's patch
  closes (139 ps); it is derived from traces and was not seen to fail.
* The GDS, netlists and SPEF are made by ``make eco4-handoff`` and ``make
  grade-handoff`` and are not kept in the repository.

Release 1.4
-----------

Release 1.4 is the 1.5 GHz grade: the release 1.3 function hardened again
from RTL and closed at 666.6 ps at SS, 0.63 V, 100 C, on release 1.0's die,
pins and LEF, for a faster line-rate product (24.0 Gpixel/s at 16 lanes).
Release 1.3 stays the 1.35 GHz product of record, and its levels build
unchanged. The grade is the level ``rinjani_pke_1500``, and two grade
instances abutted are ``rinjani_pke_pair_1500``.

What changed
~~~~~~~~~~~~

* Constraints: the core period is 666.6 ps, chain and timestamp outputs
  have 384.6 ps outside, and crossings are bounded at 666.6 ps. The layout
  stages close the spectrum ports against 30 ps more than their budget, so
  that the block keeps 25 ps for the pair's south strip.
* RTL: one patch, ``grade/ready_after_core_reset.patch``. The core's
  readiness passes four core registers before it crosses to the fabric.
  Without it a staged command issued in the first fabric cycle after a core
  reset was accepted in some clock phases at the grade's 3.75 clock ratio,
  and the bench's ``core_reset`` run failed. READY now rises one fabric
  cycle later after a core reset than in the 1.35 GHz block.
* Layout: spares are built in at placement (88 modules of 16 cells, every
  core-clock register within 16.4 um of a spare flop), hold padding that
  sat in series with the spectrum enable path stands on the input's own
  branch, port register clock drivers are balanced on the tree, and every
  clock buffer stands under a VDD strap on M5.
* Views: ``views_1500/``. The pin order keeps release 1.0's places and
  gives the grade's budgets (385 ps on the chain and timestamp outputs).
* Benches: release 1.3's, unchanged, with every run at
  ``+period_ns=0.6666``.

What is signed off
~~~~~~~~~~~~~~~~~~

From a fresh clone of commit db5e006 with ``build/`` empty, ``make signoff
SIGNOFF_FLAGS=--record`` built releases 1.0 to 1.3 and the grade to GDS and
ran the sign-off command on the ten levels (``runs/release_1_4.rst``).

* ``rinjani_pke_1500``: SIGNOFF PASS, 29 checks, among them ``rebuilt``
  (the LEF equal to release 1.0's and every committed view of
  ``views_1500/``), ``goals`` (24.0 Gpixel/s, the die area) and ``bench``
  and ``gatesim`` at 666.6 ps. Setup +21.5 ps at SS, hold +11.8 ps at FF.
* ``rinjani_pke_pair_1500``: 27 checks pass, the static drop on VDD stays on
  its 'tool:' row (SIGNOFF OPEN). Setup +7.8 ps at SS, hold +11.3 ps at FF.
* Releases 1.0 to 1.3 and their pairs: as in release 1.3.

The project's checks on the grade: the clock tree at three corners and both
modes, the Vt share, utilization, floorplan and scan coverage, scan shift
through all 16 chains, unknowns after reset on the grade's RTL, the flow
check, the spare check with its must-fail case, the spectrum margin (37.0 ps
at ``spec_first``) and the pin order comparison, each with its must-fail
case, and on the grade pair flat timing, pin partners, router and grid drop.

Release 1.4 is therefore **not signed off** as a whole, for the same reason
as releases 1.0 to 1.3: the pair's VDD drop row.

What is open and why
~~~~~~~~~~~~~~~~~~~~

* ``rinjani_pke_pair_1500:ir:drop/VDD``, the sign-off command's drop
  analysis of a hardened block, as for the 1.35 GHz pairs.
* Port register clock drivers are balanced on placement estimates; the
  routed spread ranged from 12.5 to 26.4 ps over the closure runs.
* The release 1.3 block has a narrower form of the readiness window that
  the grade's patch closes (139 ps at 1.35 GHz); it is derived from traces
  and was not seen to fail.
* The grade's GDS, netlists and SPEF are made by ``make grade-handoff`` and
  are not kept in the repository.

Release 1.3
-----------

Release 1.3 changes one rule of the line tag. The first spectrum after a
core reset binds the timestamp in force when its beat 0 is transferred,
whatever its point number, as a spectrum of point 0 does, so that a chip
that resumes a line after a core reset can place the resumed points
(*Rinjani-PKE interface*, Line timestamp). A strobe counts from the second
edge that samples ``core_rst_n`` high. The ports, pins and their order, the
register map, throughput, latency, word order, ``ID`` and outline are
release 1.2's.

The change was made as ECO 3 in the metal and via layers alone, on the
routed release 1.2 block and with its spares: no cell was added, removed,
moved or resized, and no fill changed. The stage starts from ECO 2's layout
as make rebuilds it and stops unless that DEF and its netlist carry the
checksums of the release 1.2 sign-off run. ECO 2's stage and plan scripts
are locked, as ECO 1's are.

What changed
~~~~~~~~~~~~

* RTL: one register in the chain's descriptor queue, ``desc_seen``, and one
  term in the tag select, written as a patch in ``eco/line_tag/`` beside
  those of the reference model and the testbench.
* Netlist: the point 0 decode of the tag select, ``_046633_``, is now driven
  through ``spare_60_nor2_0`` and ``spare_60_inv_0``, which OR in the
  complement of ``desc_seen``. ``spare_60_dff_0`` holds ``desc_seen``, with
  its synchronous reset and set in ``spare_60_aoi21`` at its D pin. The
  decode's four loads, the ``bound_tag`` data and enable among them, take
  the new select unchanged.
* Routing: ten nets, on M2 and M3 only, with every other wire held.
* Masks: M2, M3, M4, M5, M6, V1, V2, V3, V4 and V5 differ from release 1.2,
  and no layer below M1 does (``make eco3-mask-layers``). The chip makes
  these ten masks again.
* Scan: the used spare flop joins chain 10, which grows from 1,009 to 1,010
  flops and no longer inverts. Its test patterns must be generated again.
* Views: the GDS, Liberty at SS, TT and FF (``views_1.3/``), netlists and
  SPEF are new. No Liberty arc moves by more than 0.1 ps from release 1.2's,
  but the typical view lost a table template, so the views are released
  again. The LEF and pin order equal release 1.0's byte for byte. The spare
  list marks the four spares that the change used.
* Benches: the ``core_reset`` run of the ECO 3 level resumes lines at eight
  points after a minimum-length core reset, with the strobe at seven places
  around the reset's release, no strobe, point 0 first, a cut or held first
  spectrum, a stray beat, a second reset in each cycle up to the
  descriptor's write, and a fabric reset alone. The new checks fail on the
  release 1.2 RTL and pass on 1.3.

What is signed off
~~~~~~~~~~~~~~~~~~

From a fresh clone of commit 54fb73a with ``build/`` empty, ``make signoff
SIGNOFF_FLAGS=--record`` built the four releases to GDS, ran the sign-off
command on the eight levels and every project check on the four releases,
and ended with exit status 0 (``runs/release_1_3.rst``). The project checks
on the 1.3 block include the clock tree at three corners and both modes,
the Vt share, utilization, the floorplan and scan check with the used spare
flop on its chain, scan shift through all 16 chains, unknowns after reset on
the twice-patched RTL, the flow check on the stage's route, the clock pins
of every spare flop, chain 10's length, the proof that the routed netlist
equals the twice-patched RTL, the mask layer comparison, flat timing of the
pair with the 1.3 views and the pin partners, each with its must-fail cases.

* ``rinjani_pke_eco3``: SIGNOFF PASS, 30 checks in the recorded run, among
  them ``frozen`` (ports, base layers with fill, clock tree, pins, pin order
  and outline kept against the routed release 1.2 block), ``goals`` (no cell
  added, removed, moved or resized, 10 nets routed again), ``equiv``
  against the resynthesized 1.3 RTL and ``rebuilt`` (the LEF and pin order
  equal release 1.0's, the Liberty views and the spare list equal
  ``views_1.3/``). The release run that followed in the same clone,
  with the recorded figures committed (d257507), gave SIGNOFF PASS with 31
  checks.
* ``rinjani_pke``, ``rinjani_pke_eco1`` and ``rinjani_pke_eco2``: SIGNOFF
  PASS, 29, 30 and 30 checks, in the same run, with 100% of lines and
  branches covered.
* ``rinjani_pke_pair-1.0`` to ``-1.3``: 27 checks pass in each, and the
  static drop on VDD stays on its 'tool:' row (SIGNOFF OPEN). The 1.3 pair
  meets setup by 7.5 ps and hold by 10.3 ps.

Release 1.3 is therefore **not signed off** as a whole, for the same reason
as releases 1.0 to 1.2.

What is open and why
~~~~~~~~~~~~~~~~~~~~

* ``rinjani_pke_pair:ir:drop/VDD``, as before, in all four pair runs. The
  sign-off command of version 1.6d was tried again and still draws each
  block's whole current at its centre row.
* The project's proof of the ECO 3 netlist needs the used spare flop under
  its register's synthesized name, which the equivalence tool takes as a
  hint; on the netlist as it is, the tool finds no partner for the flop and
  gives no answer. The sign-off command's ``equiv`` and ``rtl`` items pass
  without it.
* The route takes each changed net whole, so wires that four nets had on M4
  to M6 are redrawn on M2 and M3, and M4 to M6 and V3 to V5 are made again
  though no new wire lies on them.
* The pair's bench has no case of the 1.3 rule, and no bench sends a strobe
  less than 32 cycles before a spectrum that binds.
* Hold at SS is +1.0 ps on the released path from ``scan_in[5]`` to
  ``u_centroid.queue_pixel[0][5]`` (release 1.2: +0.5 ps).

Release 1.2
-----------

Release 1.2 adds spare cells to the block, so that a fix found after the
chip's tape-out can be made in the metal and via layers alone. The function,
ports, pins and their order, the register map and the outline are release
1.1's, and release 1.3 is planned to use the spares for a metal-only change.

The spares were added as ECO 2 on the routed database of release 1.1. The
stage starts from ECO 1's layout as make rebuilds it and stops unless that
DEF and its netlist carry the checksums of the release 1.1 sign-off run.
ECO 1's patch, derivation script, design description and stage script are
locked, as the release 1.0 sources are.

What changed
~~~~~~~~~~~~

* Spares: 88 modules of 16 cells, 1,408 in all, named ``spare_MM_KIND``,
  each module with its tie cell and tie net ``spare_MM_tie_lo``. Every
  input is tied low, every output open, and each of the 176 spare flops is
  clocked by a permitted ``core_clk`` leaf (ungated, no port or fabric
  register on it), at most four to a leaf. No spare is on a scan chain.
* Placement: module centres follow the core-clock registers and keep out of
  the macro halos and channels, the south port strip and the port register
  rows; the flops sit on fill that no released M2 crosses, toward a
  permitted leaf. No released cell moved or changed size.
* Routing: only the 88 tie nets and the 69 leaves that took a spare flop,
  all on M2 and M3, with every released wire held (``runs/eco2.rst``).
* Views: the GDS, Liberty at SS, TT and FF and the spare list
  (``views_1.2/``), netlists and SPEF are new. The LEF and pin order equal
  release 1.0's byte for byte. The ``spec_data``, ``spec_first``,
  ``spec_valid`` and ``scan_in`` checks move by up to 14 ps at SS, because
  the leaves that took spare flops clock their capture registers later; the
  chain and timestamp arcs do not move. The scan chains are release 1.1's.
* Benches: checks inside the existing runs kill the mutants that the seed-3
  draw left alive; five seeded draws meet both bars on both levels.
* Checks: the floorplan and scan checks leave out a spare flop only while its
  outputs are open; a spare check, the clock pin check on every spare flop
  and the start guard each have must-fail cases.

What is signed off
~~~~~~~~~~~~~~~~~~

From a fresh clone of commit 7e707bc with ``build/`` empty, ``make signoff
SIGNOFF_FLAGS=--record`` built the three releases to GDS, ran the sign-off
command on the six levels and every project check on the three releases,
and ended with exit status 0 (``runs/release_1_2.rst``). The project checks
on the 1.2 block include the clock tree at three corners and both modes with
the spare flops among the sinks, the Vt share, utilization, the floorplan and
scan check with the spare flops left out, scan shift through all 16 chains,
unknowns after reset on the patched RTL, the flow check on both routes of
the stage, the clock pin check on the 14 ECO 1 registers and the 176 spare
flops, the spare check, the proof that the routed netlist equals the patched
RTL, flat timing of the pair with the 1.2 views and the pin partners, each
with its must-fail cases.

* ``rinjani_pke_eco2``: SIGNOFF PASS, 30 checks in the recorded run, among
  them ``frozen`` (netlist, placement, pins, pin order and outline kept
  against the routed release 1.1 block, the spares excepted by their
  prefix), ``goals`` (no cell moved or resized, exactly 1,408 added, 157
  nets routed: the 88 tie nets and the 69 leaves) and ``rebuilt`` (the LEF
  and pin order equal release 1.0's, the Liberty views and the spare list
  equal ``views_1.2/``). The release run that followed in the same clone,
  with the recorded figures committed (fb9a630), gave SIGNOFF PASS with 31 checks.
* ``rinjani_pke`` and ``rinjani_pke_eco1``: SIGNOFF PASS, 29 and 30 checks,
  in the same run, with 100% of lines and branches covered.
* ``rinjani_pke_pair-1.0``, ``-1.1`` and ``-1.2``: 27 checks pass in each,
  and the static drop on VDD stays on its 'tool:' row (SIGNOFF OPEN). The
  1.2 pair meets setup by 7.5 ps and hold by 10.3 ps.

Release 1.2 is therefore **not signed off** as a whole, for the same reason
as releases 1.0 and 1.1.

What is open and why
~~~~~~~~~~~~~~~~~~~~

* ``rinjani_pke_pair:ir:drop/VDD``, as in releases 1.0 and 1.1, in all three
  pair runs. The sign-off command of version 1.6d was tried again and still
  draws each block's whole current at its centre row.
* Hold at SS is +0.5 ps (release 1.1: +3.7 ps) on the released path from
  ``scan_in[5]`` to ``u_centroid.queue_pixel[0][5]``, whose capture leaf took
  two spare flops.
* 847 core-clock registers beside the macro row have no spare flop within
  20 um, because released M2 leaves no room for one there; every register
  has a module's gates within 16.3 um.

Release 1.1
-----------

Release 1.1 changes the meaning of bit 127 of the point word: it marks a
spectrum in which a raw pixel equals 4095, the sensor's clipping level, as
well as a saturated distance (*Rinjani-PKE interface*, Full-scale pixels).
The system uses it to drive the sensor's exposure and to distrust distances
from a clipped spectrum. Ports, pins and their order, the register map, the
throughput, the word's latency and the order of words are unchanged.

The change was made as ECO 1 on the routed database of release 1.0, which
stays buildable from the same checkout. Its RTL, model and bench changes are
patches in ``eco/``. The released RTL, constraints, the block's flow
scripts, the synthesis script and the design description are locked, so the
start of the ECO is the released block.

What changed
~~~~~~~~~~~~

* RTL: a compare of each raw pixel with 4095 in the input stage, one flag
  for each spectrum store slot, one bit beside the cut flag in the tracker's
  end record and in the chain's end record queue, and bit 127 from either
  flag. 14 new registers, all reset by the core reset, on the ungated
  ``core_clk`` tree and on the core scan chains.
* Netlist: 152 cone cells and the 14 registers, derived from the patched
  synthesis by ``scripts/eco_netlist_change.py``; eight registers (bit 127
  of the eight local words) take a new data cone; one released gate, left
  without load, is removed.
* Layout: ``flow/eco1.tcl`` adds the cells with every released cell fixed,
  places them in free sites beside their logic, repairs only new cells and
  touched nets, routes only the nets that gained or lost a pin, and fills
  again. 181 cells added, none moved or resized, one removed, 442 nets
  routed again, no router violation (``runs/eco1.rst``).
* Views: the GDS, Liberty at SS, TT and FF (``views_1.1/``), netlists and
  SPEF are new. The LEF and pin order are rebuilt from the ECO'd block and
  equal release 1.0's byte for byte. The scan chains 7, 9 and 10 are longer
  (integration notes).

What is signed off
~~~~~~~~~~~~~~~~~~

From a fresh clone of commit aa5ffd4 with ``build/`` empty, ``make signoff
SIGNOFF_FLAGS=--record`` built both releases to GDS, ran the sign-off
command on the four levels and every project check on both releases, and
ended with exit status 0 (``runs/release_1_1.rst``). The project checks on
the ECO'd block include the clock tree at three corners and both modes, the
Vt share, utilization, the floorplan and scan check, scan shift through all
16 chains with the new flops, unknowns after reset on the patched RTL, the
flow check on the ECO stage's route, the check of each new clock pin, the
proof that the routed netlist equals the patched RTL, flat timing of the
pair with the 1.1 views and the pin partners.

* ``rinjani_pke_eco1``: SIGNOFF PASS, 30 checks in the recorded run, among
  them ``frozen`` (placement, pins, pin order and outline kept against the
  routed release 1.0 block, one removed cell excepted by name), ``goals``
  (no cell moved, 181 of at most 332 added) and ``rebuilt`` (the LEF and pin
  order equal release 1.0's, the Liberty views equal ``views_1.1/``).
  The release run that followed in the same clone, with the recorded figures
  committed (1b724d9), gave SIGNOFF PASS with 31 checks, its record among
  them, 100% of lines and 99.7% of branches covered.
* ``rinjani_pke``: SIGNOFF PASS, 29 checks, in the same run.
* ``rinjani_pke_pair-1.0`` and ``rinjani_pke_pair-1.1``: 27 checks pass in
  each, and the static drop on VDD stays on its 'tool:' row (SIGNOFF OPEN).

Release 1.1 is therefore **not signed off** as a whole, for the same reason
as release 1.0.

What is open and why
~~~~~~~~~~~~~~~~~~~~

* ``rinjani_pke_pair:ir:drop/VDD``, unchanged from release 1.0 and now
  open in both pair runs (2.6749% for the 1.1 pair). The sign-off command of
  version 1.6d was tried again and still draws each block's whole current at
  its centre row. The project's check gives 0.27% on VDD and 0.65% on VSS
  with the current spread over the pins.
* The ECO's new wires run beside the crossing input ``chain_in_data[62]``
  and slow it by 6.4 ps at SS in the block's views. The pair still meets
  setup by 6.5 ps, and the flat timing agrees with the views within 0.6 ps.
* The mutants that one other draw of the sign-off command (seed 3) leaves
  alive lie in release 1.0 logic and have no new test (``runs/eco1.rst``).
* Figures that rest on the SRAMs' typical-only views are estimates, as in
  release 1.0.

Release 1.0
-----------

Release 1.0 hands the hardened ``rinjani_pke`` block to chip integration,
with the two-instance pair that proves its abutment, its chain timing and the
row's reset. Its design, flow and views are at commit 16848f6. The commits
after it add the run records, the README, these notes, the GDS in ``make
views`` and the block power that the pair's grid check reads (97.7 mW in
place of 96.3 mW), and change no RTL or constraint. Three of them move
repeated code of the view scripts, the pair's clock tree stage and the
block's route stage into shared procedures. The block's route stage, every
view and the pair's flow from its clock tree were rebuilt after them, and
the routed DEFs and the released views came out the same byte for byte.

What it holds
~~~~~~~~~~~~~

* The RTL of the block and of the pair, the testbenches and the reference
  model, with the interface contract in *Rinjani-PKE interface*.
* Constraints for the ``func`` and ``shift`` modes at both levels.
* The flow from RTL to a filled GDS for both levels, driven by ``make``.
* The released views in ``views/``: the block's LEF, its Liberty at SS, TT
  and FF (delay arcs without derates, checks with the block's own derates, the
  clock insertion in every arc) and its pin order. ``make views`` builds these
  with the GDS, the netlists with and without supply pins, the SPEF at each
  corner and a stand-alone SDC for each mode.
* The integration notes (*Rinjani-PKE integration notes*): abutment, the
  1.728 um grid, the M8 straps that the block's drop figure assumes, the
  clock spine, the reset retiming rule for a row, reset lengths, the scan
  chains and the AHB map.

What is signed off
~~~~~~~~~~~~~~~~~~

From a fresh clone of 16848f6 with ``build/`` empty, ``make signoff`` built
both levels and ran the project's checks, which all passed: clock tree at
three corners and two modes, Vt share, utilization, scan shift through all 16
chains, unknowns after reset, the flow and floorplan checks, the pin partners
of the block and of the pair's edges, flat timing of the pair against the
views (within 0.6 ps), the pair's router check and the pair's grid drop. The
same clone then ran each level's whole sign-off with ``--record`` and with
``--release`` (``runs/release.rst``).

* ``rinjani_pke``: SIGNOFF PASS, 29 checks in the recorded run and 30 in the
  release run.
* ``rinjani_pke_pair``: 28 checks pass, its record among them. The static
  drop on VDD stays on a 'tool:' row, and the release run, which allows
  nothing open, ends SIGNOFF FAIL on it.

Release 1.0 is therefore **not signed off** as a whole.

What is open and why
~~~~~~~~~~~~~~~~~~~~

* ``rinjani_pke_pair:ir:drop/VDD``. The sign-off command's drop analysis
  draws each hardened block's whole current at one node row across the
  block's centre, 9.6 um from the nearest VDD strap on M8, which gives 2.64%
  against the pair's 1.0% share. The project's own check builds the same
  network from the routed DEF, reproduces that figure within 0.3 mV when it
  draws the current the same way, and gives 0.27% on VDD and 0.65% on VSS
  with the block's current spread over its M7 pins. Three grids were tried
  under the command's figure: M8 and M9 at 21.6 um with the straps aligned
  with the block's feed points (2.64% on VDD), M8 at 10.8 um (1.27%) and M8
  and M9 at 10.8 um (1.12%), the last two on the earlier grid whose nets were
  swapped. Each moves the figure with the distance from the centre row to
  the nearest strap of a net, and none brings it under 1%.
* Figures that rest on the SRAMs' typical-only views are estimates: every
  path through an SRAM, the SRAM clock pins' share of the clock skew, and the
  SRAMs' power (taken as the specification's 8, 3 and 1 mW).
* The retiming registers of the pair are on no scan chain; their faults are
  observed at the blocks' reset registers.
* Known weaknesses of the benches are listed in the run records: one block
  mutant (a reset value loaded in the same cycle as its valid bit) and three
  pair mutants cannot be seen at the ports.
