Release 1.4 runs
================

A fresh clone of commit db5e006, with ``build/`` empty and the locked files
beside it, ran ``make signoff SIGNOFF_FLAGS=--record``. In about 172 minutes
make built the four releases and the 1.5 GHz grade from their sources to
GDS and ran the sign-off command on the ten levels in turn. A CI run in
another clone shared the machine for its first 28 minutes, and a second
make in the same clone built the grade's stages ahead of their turn (the
stamps then let the level's own build pass over them).

The disk then filled, with the build folders of the development build, the
CI clone and this clone on it. Three project checks failed to write their
files (``No space left on device``: the clock tree extraction of the block
and of ECO 1, and the input copy of ECO 1's proof), and make itself ended
there without its exit status. Once space was freed, the whole list of
project checks of ``make signoff`` ran again in the same clone
(``make -k`` with the same targets), as below. The ten sign-off runs had
finished before the disk filled.

ECO 2's and ECO 3's checksum guards held, so releases 1.2 and 1.3 were
rebuilt on the layouts that they were signed off on. The grade's DEF
(``ab51df97``) and every file of ``views_1500/`` came out byte for byte
equal to those of the development build that the views were copied from.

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
    SIGNOFF PASS rinjani_pke_1500: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN rinjani_pke_pair_1500 (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, goals, faults, record

The grade's run, some lines::

    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  bench        16 of 16 items passed, 78 s
    PASS  crossings    6 of 6 items passed, 110 s
    PASS  equiv        6 of 6 items passed, 111 s
    PASS  slack        36 of 36 items passed, 212 s
    PASS  gatesim      24 of 24 items passed, 531 s
    PASS  ir           2 of 2 items passed, 627 s
    PASS  drc          3 of 3 items passed, 713 s
    PASS  mutants      2 of 2 items passed, 715 s
    PASS  goals        4 of 4 items passed, 0 s

Its figures: setup +21.5 ps at SS and hold +11.8 ps at FF (+29.6 ps at SS),
110.2 mW at TT with 0.23 mW of leakage, 0.85% static drop on VDD, 76,189
placed cells, 93.3% and 95% of mutants killed, 100% of lines and branches
covered, 24.0024 Gpixel/s.

The grade pair's run is open on its VDD drop, the row that ``tb/pending``
keeps for the command's drop analysis of a hardened block::

    fail drop/VDD: 3.0183 % (at most 1), 21.1 mV at u_pke1 (528.9, 104.895)

The grade pair meets setup by 7.8 ps at SS and hold by 11.3 ps at FF.

Project checks on the grade
---------------------------

The check list of ``make signoff`` ran again in the same clone and ended
with one failure, ``check-eco1-flat-timing``, whose Liberty-side tables had
been written empty while the disk was full (``model_ss.tsv holds no
crossing``). With those six empty files removed it was run once more and
passed (worst 0.6 ps at SS). Every other check passed, their must-fail cases
failed as they must, and the grade's lines read::

    CLOCK TREE PASS (six corners and modes; at SS 316.9 ps insertion, 30.0 ps skew, 12.5 ps port spread)
    PASS vt_mix: SLVT 7206 of 76189 cells, 9.5% (limit 28%)
    PASS utilization: 55960 cells 10153 um2 and macros 26089 um2 over a core of 58623 um2: 61.82%
    SCAN SHIFT PASS
    RESET X PASS
    FLOW CHECK PASSED
    GRADE SPARE CHECK PASS
    ECO CLOCK PINS PASS
    SPECTRUM MARGIN PASS: worst 37.0 ps at spec_first, bar 25 ps, 0 of 201 ports below
    PIN ORDER PASS: 658 pins compared, 163 budgets by rule
    FLAT TIMING PASS (grade pair: 0.6 ps at SS, 0.4 ps at TT, 0.3 ps at FF)
    PIN PARTNERS PASS
    grade pair router violations: 0
    PAIR GRID DROP: distributed load, 2 blocks of rinjani_pke at 110.2 mW; worst 0.72% (VSS) against 1.000%



Release runs
------------

The recorded figures were committed (c42f337) and pulled into the same
clone. The grade then ran with ``--release`` in 13.8 minutes::

    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  drc          3 of 3 items passed, 785 s
    PASS  mutants      2 of 2 items passed, 818 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS rinjani_pke_1500: 30 passed; not applicable: frozen, antenna, levels, faults

The grade pair's release run reads the same open row, and a release run
admits no open item::


    FAIL  ir           1 of 2 items passed, 252 s
    SIGNOFF FAIL rinjani_pke_pair_1500 (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, goals, faults

It took 20.2 minutes. Its record item passed, which the recorded run leaves
out, and every other item passed.

