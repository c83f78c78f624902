Release 1.3 runs
================

A fresh clone of commit 54fb73a, with ``build/`` empty and the locked files
beside it, ran ``make signoff SIGNOFF_FLAGS=--record``. In 164.5 minutes make
built the four releases from their sources to GDS, ran the sign-off command
on the eight levels in turn and then every project check, and ended with
exit status 0. A CI run in another clone shared the machine for the first
70 minutes. The recorded figures were committed (d257507), pulled into the
same clone, and the ECO 3 level ran once more with ``--release``.

The ECO 2 layout that the clone rebuilt carried the release 1.2 checksums,
so the ECO 3 stage went on. Its DEF (``16ade8b9``) and its Liberty views came
out byte for byte equal to those of the development build that
``views_1.3/`` was copied from, and its list of mask layers was the same.

Sign-off verdicts
-----------------

::

    SIGNOFF PASS rinjani_pke: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN rinjani_pke_pair-1.0 (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, goals, faults, record
    SIGNOFF PASS rinjani_pke_eco1: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF OPEN rinjani_pke_pair-1.1 (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, goals, faults, record
    SIGNOFF PASS rinjani_pke_eco2: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF OPEN rinjani_pke_pair-1.2 (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, goals, faults, record
    SIGNOFF PASS rinjani_pke_eco3: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF OPEN rinjani_pke_pair-1.3 (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, goals, faults, record

The ECO 3 level's run, some lines::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 258 s
    PASS  coverage     3 of 3 items passed, 258 s
    PASS  frozen       6 of 6 items passed, 305 s
    PASS  gatesim      24 of 24 items passed, 623 s
    PASS  mutants      2 of 2 items passed, 707 s
    PASS  drc          3 of 3 items passed, 866 s
    PASS  goals        9 of 9 items passed, 0 s

The four pair runs are open on one item, the row that ``signoff/pending``
keeps for the command's drop analysis of a hardened block. It was tried
again with version 1.6d::

    fail drop/VDD: 2.6739 % (at most 1), 18.7 mV at u_pke1 (528.9, 104.895)   (1.0)
    fail drop/VDD: 2.6749 % (at most 1), 18.7 mV at u_pke1 (528.9, 104.895)   (1.1)
    fail drop/VDD: 2.6873 % (at most 1), 18.8 mV at u_pke1 (528.9, 104.895)   (1.2)
    fail drop/VDD: 2.6873 % (at most 1), 18.8 mV at u_pke1 (528.9, 104.895)   (1.3)

The release run of the ECO 3 level, in the same clone and build after the
record was pulled, took 12.1 minutes::

    PASS  frozen       6 of 6 items passed, 236 s
    PASS  drc          3 of 3 items passed, 703 s
    PASS  mutants      2 of 2 items passed, 715 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS rinjani_pke_eco3: 31 passed; not applicable: antenna, levels, faults

Project checks on the 1.3 block
-------------------------------

* Floorplan and scan coverage (15,445 of 15,445 scan flops on a chain,
  175 spare flops with open outputs left out), clock tree at SS, TT and FF
  in both modes (insertion 321.9 ps and skew 29.9 ps at SS, port registers
  7.8 ps apart), Vt mix (6.6% SLVT), utilization (61.85%), scan shift
  through all 16 chains and unknowns after reset on the twice-patched RTL:
  pass.
* Flow check on the stage's own route: 79,140 signal nets, none unrouted,
  no router violation.
* Clock pins of the 176 spare flops, the used one among them, and of ECO 1's
  14 registers: pass.
* Chain 10 holds 1,010 flops and no longer inverts (``make
  check-eco3-chains``).
* The plan's and the edit session's must-fail cases, the start guard's
  changed coordinate, and the proof with the register's name on the wrong
  flop: each fails as it must.
* Proof of the ECO 3 netlist against the twice-patched RTL: equivalent.
* Mask layers against release 1.2: 10 of 41 layers differ (M2 to M6, V1 to
  V5), none below M1; the copy with one NAND2 moved by a site shows 13
  layers below M1, and a plain copy none.
* Flat timing of the pair with the 1.3 views: worst difference 0.6 ps at SS
  (``chain_in_data[86]`` setup), 0.4 ps at TT and FF.
* Pin partners: 163 pairs matched. Pair grid drop with the block's 98.2 mW:
  0.272% on VDD and 0.649% on VSS.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup slack at SS
     - +26.7 ps
     - +27.2 ps
   * - hold slack at SS and FF
     - +0.5 and +1.8 ps
     - +1.0 and +1.8 ps
   * - cells added, removed, moved, resized
     - 1,408, 0, 0, 0
     - 0, 0, 0, 0
   * - nets routed again
     - 157
     - 10
   * - power at TT
     - 98.2 mW
     - 98.2 mW
   * - static IR drop
     - 0.77%
     - 0.77%
   * - mutants (all, control)
     - 96.7%, 95%
     - 96.7%, 95%
   * - coverage (lines, branches)
     - 100%, 100%
     - 100%, 100%
   * - pair setup and hold
     - +7.5 and +10.3 ps
     - +7.5 and +10.3 ps

The hold path at SS is the released one from ``scan_in[5]`` to
``u_centroid.queue_pixel[0][5]`` in both releases.

Not run in this clone
---------------------

The chain check's must-fail case (``make test-check-eco3-chains``) was added
after 54fb73a. It ran in the development build and runs in CI.
