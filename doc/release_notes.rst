Rinjani-PKE release 1.0
=======================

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
-------------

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
------------------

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
--------------------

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
