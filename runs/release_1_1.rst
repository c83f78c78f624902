Release 1.1 runs
================

A fresh clone of commit aa5ffd4, with ``build/`` empty and the locked files
beside it, ran ``make signoff SIGNOFF_FLAGS=--record``. In 59.5 minutes make
built both releases from their sources to GDS, ran the sign-off command on
the four levels in turn and then every project check, and ended with exit
status 0. The recorded figures were committed (1b724d9), pulled into the same
clone, and the ECO level ran once more with ``--release``.

Sign-off verdicts
-----------------

::

    SIGNOFF PASS rinjani_pke: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN rinjani_pke_pair-1.0 (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, goals, faults, record
    SIGNOFF PASS rinjani_pke_eco1: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF OPEN rinjani_pke_pair-1.1 (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, goals, faults, record

The ECO level's run, last lines::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  slack        36 of 36 items passed, 171 s
    PASS  frozen       5 of 5 items passed, 201 s
            note: placement: frozen.except allows 1 changes
    PASS  lvs          7 of 7 items passed, 284 s
    PASS  mutants      2 of 2 items passed, 546 s
    PASS  ir           2 of 2 items passed, 619 s
    PASS  drc          3 of 3 items passed, 628 s
    PASS  goals        6 of 6 items passed, 0 s

Both pair runs are open on one item, the row that ``signoff/pending`` keeps
for the command's drop analysis of a hardened block::

    OPEN  ir           1 of 2 items passed, 476 s
            fail drop/VDD: 2.6749 % (at most 1), 18.7 mV at u_pke1 (528.9, 104.895) [open: tool: ...]

The release run of the ECO level, in the same clone and build after the
record was pulled, took 10 minutes::

    PASS  coverage     3 of 3 items passed, 181 s
    PASS  frozen       5 of 5 items passed, 184 s
    PASS  mutants      2 of 2 items passed, 510 s
    PASS  drc          3 of 3 items passed, 608 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS rinjani_pke_eco1: 31 passed; not applicable: antenna, levels, faults

Coverage reached 100% of lines (1,148) and 99.7% of branches (364 of 365;
the else of ``pke_ahb_regs.sv`` line 151 is never taken).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rinjani_pke`` (1.0)
     - ``rinjani_pke_eco1`` (1.1)
   * - setup WNS at SS, func
     - +29.6 ps
     - +29.2 ps
   * - setup WNS at TT / FF, func
     - 
     - +125.2 / +158.1 ps
   * - hold WNS at SS / TT / FF
     - 
     - +3.7 / +3.3 / +1.7 ps
   * - hold WNS at FF
     - +2.5 ps
     - +1.7 ps
   * - clock latency, skew, port skew (sign-off, SS)
     - 280.7, 21.3, 7.5 ps
     - 280.8, 21.1, 7.6 ps
   * - synthesized cells / placed cells
     - 56,157 / 70,225
     - 55,715 / 70,405
   * - cell area (placed)
     - 11,506 um2
     - 11,527 um2
   * - power at TT
     - 97.67 mW
     - 97.71 mW
   * - static drop
     - 0.76% (5.34 mV)
     - 0.76% (5.34 mV)
   * - mutants, all and control
     - 96.7%, 95%
     - 96.7%, 95%
   * - cells added, resized, moved, removed
     - 
     - 181, 0, 0, 1
   * - nets routed again
     - 
     - 442

The pairs: setup +6.7 ps (1.0) and +6.5 ps (1.1) at SS, hold +10.3 ps for
both, pair power 196.13 and 196.21 mW, mutants 96.7% and 90% for both.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - release 1.1
   * - clock tree, SS func: insertion, skew, port registers
     - 321.8, 30.0, 8.2 ps
     - 321.9, 29.8, 7.8 ps
   * - clock tree, TT func
     - 245.1, 23.0, 8.6 ps
     - 245.2, 22.9, 8.2 ps
   * - Vt share
     - SLVT 4,713 of 70,225 cells, 6.7%
     - SLVT 4,715 of 70,405 cells, 6.7%
   * - utilization
     - 61.85%
     - 61.85%
   * - scan shift, 16 chains
     - pass
     - pass, with the 14 new flops
   * - unknowns after reset
     - pass (released RTL)
     - pass (patched RTL)
   * - flow check
     - pass, 0 router violations
     - pass on the ECO stage's route, 0 router violations
   * - new clock pins
     - 
     - pass, and both must-fail copies fail
   * - equivalence of the routed netlist
     - 
     - equivalent to the patched RTL
   * - flat timing of the pair
     - within 0.6 ps at each corner
     - within 0.6 ps at each corner
   * - pin partners
     - 163 pairs in the LEF, DEF and pair edges
     - 163 pairs in the ECO'd LEF and DEF
   * - pair grid drop, current spread over the pins
     - 0.65% on VSS (97.7 mW a block)
     - 0.65% on VSS (97.7 mW a block)

Every must-fail case failed as it should.

A false pass on the pair's drop
-------------------------------

A development run of the 1.1 pair (``pair11_dev``) passed the drop check at
0.29% on VDD, and the pending row was dropped with the project's stand-in
check. Its ``ir/VDD.tcl`` gave both blocks no power (``"u_pke0" "0.0"``),
because the ECO level's report that it read had failed on its missing record
row. With the passing reports of the release run, the blocks draw 97.7 mW and
the check reads 2.67% again, so the row and the check were restored
(aa5ffd4) before this run.
