Release 1.2 runs
================

A fresh clone of commit 7e707bc, with ``build/`` empty and the locked files
beside it, ran ``make signoff SIGNOFF_FLAGS=--record``. In 106.7 minutes make
built the three releases from their sources to GDS, ran the sign-off command
on the six levels in turn and then every project check, and ended with exit
status 0. The recorded figures were committed (fb9a630), pulled into the
same clone, and the ECO 2 level ran once more with ``--release``.

The ECO 1 layout that the clone rebuilt carried the release 1.1 checksums,
so the ECO 2 stage went on, and its DEF and Liberty views came out byte for
byte equal to those of the development build that ``views_1.2/`` was copied
from.

Sign-off verdicts
-----------------

::

    SIGNOFF PASS rinjani_pke: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN rinjani_pke_pair-1.0 (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, goals, faults, record
    SIGNOFF PASS rinjani_pke_eco1: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF OPEN rinjani_pke_pair-1.1 (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, goals, faults, record
    SIGNOFF PASS rinjani_pke_eco2: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF OPEN rinjani_pke_pair-1.2 (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, goals, faults, record

The ECO 2 level's run, some lines::

    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  coverage     3 of 3 items passed, 241 s
    PASS  frozen       6 of 6 items passed, 262 s
    PASS  mutants      2 of 2 items passed, 286 s
    PASS  goals        9 of 9 items passed, 0 s

The three pair runs are open on one item, the row that ``signoff/pending``
keeps for the command's drop analysis of a hardened block. It was tried
again with version 1.6d, as every 'tool:' row was::

    fail drop/VDD: 2.6739 % (at most 1), 18.7 mV at u_pke1 (528.9, 104.895)   (1.0)
    fail drop/VDD: 2.6749 % (at most 1), 18.7 mV at u_pke1 (528.9, 104.895)   (1.1)
    fail drop/VDD: 2.6873 % (at most 1), 18.8 mV at u_pke1 (528.9, 104.895)   (1.2)

The release run of the ECO 2 level, in the same clone and build after the
record was pulled, took 13.4 minutes::

    PASS  frozen       6 of 6 items passed, 282 s
    PASS  mutants      2 of 2 items passed, 614 s
    PASS  drc          3 of 3 items passed, 750 s
    PASS  ir           2 of 2 items passed, 798 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS rinjani_pke_eco2: 31 passed; not applicable: antenna, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rinjani_pke`` (1.0)
     - ``rinjani_pke_eco1`` (1.1)
     - ``rinjani_pke_eco2`` (1.2)
   * - setup WNS at SS, func
     - +29.6 ps
     - +29.2 ps
     - +26.7 ps
   * - hold WNS at SS / FF
     - +3.7 / +2.5 ps
     - +3.7 / +1.7 ps
     - +0.5 / +1.8 ps
   * - clock latency, skew, port skew (sign-off, SS)
     - 280.7, 21.3, 7.5 ps
     - 280.8, 21.1, 7.6 ps
     - 281.0, 26.8, 15.4 ps
   * - placed cells
     - 70,225
     - 70,405
     - 71,813
   * - power at TT
     - 97.67 mW
     - 97.71 mW
     - 98.16 mW
   * - static drop
     - 0.76%
     - 0.76%
     - 0.77%
   * - mutants, all and control
     - 96.7%, 95%
     - 96.7%, 95%
     - 96.7%, 95%
   * - coverage, lines and branches
     - 100% (1,137), 100% (362)
     - 100% (1,148), 100% (365)
     - 100% (1,148), 100% (365)
   * - cells added, resized, moved, removed
     - 
     - 181, 0, 0, 1
     - 1,408, 0, 0, 0
   * - nets routed again
     - 
     - 442
     - 157

The pairs: setup +6.7 ps (1.0), +6.5 ps (1.1) and +7.5 ps (1.2) at SS, hold
+10.3 ps for all three, pair power 196.13, 196.21 and 197.11 mW, mutants
96.7% and 90% for all three.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1
     - release 1.2
   * - clock tree, SS func: insertion, skew, port registers
     - 321.9, 29.8, 7.8 ps
     - 321.9, 29.9, 7.8 ps
   * - clock tree, TT func
     - 245.2, 22.9, 8.2 ps
     - 245.3, 23.1, 8.2 ps
   * - Vt share
     - SLVT 4,715 of 70,405 cells, 6.7%
     - SLVT 4,715 of 71,813 cells, 6.6%
   * - utilization with scan, at RTL freeze
     - 61.85%
     - 61.85%
   * - floorplan and scan
     - 15,444 scan flops on 16 chains
     - the same, 176 spare flops with open outputs left out
   * - scan shift, 16 chains
     - pass
     - pass
   * - unknowns after reset
     - pass (patched RTL)
     - pass (patched RTL)
   * - flow check
     - pass, 0 router violations
     - pass, 0 router violations in both routes
   * - clock pins
     - pass on the 14 new registers
     - pass on the 14 registers and the 176 spare flops
   * - spare check
     - 
     - pass, and its twelve must-fail cases fail
   * - equivalence of the routed netlist
     - equivalent to the patched RTL
     - equivalent to the patched RTL
   * - flat timing of the pair
     - within 0.6 ps at each corner
     - within 0.6 ps at each corner
   * - pin partners
     - 163 pairs in the ECO'd LEF and DEF
     - 163 pairs in the 1.2 LEF and DEF
   * - pair grid drop, current spread over the pins
     - 0.65% on VSS (97.7 mW a block)
     - 0.65% on VSS (97.7 mW a block in this run)

Every must-fail case failed as it should, the ECO 2 stage's start guard
among them. The 1.2 pair's grid drop check ran with the block's power of
release 1.1; with the 98.2 mW of the 1.2 block's run (8fd8d80) it gives
0.649%, run in the development build.
