Release 1.5 runs
================

A fresh clone of commit 42d81d8, with ``build/`` empty and the locked files
beside it, ran ``make signoff SIGNOFF_FLAGS=--record``. In 110 minutes make
built the 1.35 GHz block and the 1.5 GHz grade from RTL to GDS, streamed and
routed their pairs, ran the sign-off command on the four levels in turn and
every project check, and ended with exit status 0. A CI run of the same
commit in another clone shared the machine for its first 28.5 minutes, and
passed.

Both blocks' final DEF files came out byte for byte equal to those of the
development build from which ``views_1.5/`` and ``views_1500_1.5/`` were
copied, and the sign-off command's ``rebuilt`` item held every committed
view equal to the fresh build.

Sign-off verdicts
-----------------

::

    SIGNOFF PASS rinjani_pke_eco4: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN rinjani_pke_pair-1.5 (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, goals, faults, record
    SIGNOFF PASS rinjani_pke_1500_eco1: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN rinjani_pke_pair_1500-1.5 (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, goals, faults, record

The pairs' open item, tried again at signoff 1.6d::

    OPEN  ir           1 of 2 items passed, 692 s
            fail drop/VDD: 2.6639 % (at most 1), 18.6 mV at u_pke1 (528.9, 104.895) [open: tool: ...]
    OPEN  ir           1 of 2 items passed, 574 s
            fail drop/VDD: 2.998 % (at most 1), 21 mV at u_pke1 (528.9, 104.895) [open: tool: ...]

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rinjani_pke_eco4``
     - ``rinjani_pke_1500_eco1``
   * - setup, hold at FF, hold at SS
     - +26.0, +9.0, +30.0 ps
     - +23.1, +11.2, +28.9 ps
   * - pixel rate
     - 21.6 Gpixel/s
     - 24.0 Gpixel/s
   * - power at TT, leakage
     - 97.3 mW, 0.17 mW
     - 109.5 mW, 0.22 mW
   * - static drop
     - 0.82% (5.72 mV)
     - 0.60% (4.22 mV)
   * - cells synthesized, placed
     - 55,565, 71,865
     - 56,063, 74,997
   * - mutants, control mutants, lines and branches
     - 96.7%, 95%, 100%
     - 93.3%, 95%, 100%

The pairs: ``rinjani_pke_pair-1.5`` setup +21.2 ps and hold +10.8 ps,
``rinjani_pke_pair_1500-1.5`` setup +7.5 ps and hold +11.2 ps.

Project checks
--------------

Lines from the check list of the same make::

    CASE crossing hold: 360 loads checked
    CASE crossing hold: 426 loads checked
    CASE crossing hold: 397 loads checked
    CASE crossing hold: 426 loads checked
    core_clk    insertion       318.6      380  15216 sinks, 18 on macros
    core_clk    skew             30.5       60  earliest 288.1 ps
    core_clk    port spread       8.7       20  163 west (mean 297.5), 163 east (mean 297.1)
    PASS vt_mix: SLVT 3936 of 71865 cells, 5.5% (limit 28%); L 67929, SL 3936; 105623 fill, decap and tap cells not counted
    PASS utilization: 55565 cells 10113 um2 and macros 26089 um2 over a core of 58623 um2: 61.75% (limit 62.0%)
    PASS (h) every core-clock register within 20 um of a spare flop: 15022 core-clock registers, 176 spare flops placed, worst u_cal_mem.g_bank[3].capture[242]$_SDFF_PP0_ at 14.33 um from spare_32_dff_0
    SPECTRUM MARGIN PASS: worst 49.8 ps at spec_first, bar 25 ps, 0 of 201 ports below
    FLAT TIMING PASS
    worst 0.643 % against 1.000 %
    PAIR GRID DROP PASS
    core_clk    insertion       324.9      380  15220 sinks, 18 on macros
    core_clk    skew             49.0       60  earliest 275.9 ps
    core_clk    port spread       9.2       20  163 west (mean 286.9), 163 east (mean 288.1)
    PASS vt_mix: SLVT 6610 of 74997 cells, 8.8% (limit 28%); L 68387, SL 6610; 104991 fill, decap and tap cells not counted
    PASS utilization: 56063 cells 10166 um2 and macros 26089 um2 over a core of 58623 um2: 61.84% (limit 62.0%)
    PASS (h) every core-clock register within 20 um of a spare flop: 15026 core-clock registers, 176 spare flops placed, worst g_lane[1].u_lane.gain[7]$_SDFF_PP0_ at 16.99 um from spare_02_dff_1
    SPECTRUM MARGIN PASS: worst 45.8 ps at spec_valid, bar 25 ps, 0 of 201 ports below
    PIN ORDER PASS: 658 pins compared, 163 budgets by rule
    FLAT TIMING PASS
    worst 0.724 % against 1.000 %
    PAIR GRID DROP PASS

The first seven lines after the crossing check are the 1.35 GHz block's
(clock tree at SS), the rest the grade's. The flat timing of both pairs
stayed within 0.8 ps of the Liberty views at every corner.

Release runs
------------

The recorded figures were committed (c00b9f4) and pulled into the same
clone, and each block ran again with ``--release`` and an output folder of
its own::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS rinjani_pke_eco4: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS rinjani_pke_1500_eco1: 30 passed; not applicable: frozen, antenna, levels, faults

They took 16 and 20 minutes, the second beside a CI run of beb0c13, which
passed in 22.5 minutes.

The first attempt at the 1.35 GHz block's release run wrote into the record
run's output folder and emptied it after the project checks had read the
block's power from it; it was stopped and run again with ``--out``. The
pairs' release runs were not made, since a release run admits no open item
and their tool rows stand.
