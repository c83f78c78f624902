Release 1.0 runs
================

A fresh clone of commit 16848f6, with ``build/`` empty and the locked limits
beside it, ran ``make signoff SIGNOFF_FLAGS="--release --record"`` and then
``make views``. Make built both levels to GDS and ran every project check,
and all of them passed. The two sign-off runs that it started stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So each level's whole run followed in the same clone and build, first with
``--record`` and then, after the record and the pending list were committed
(a9a86eb, which changes no design file) and pulled into the clone, with
``--release``. ``make views`` built every view, and the block's ``rebuilt``
check found the rebuilt LEF, Liberty and pin order equal to the released
ones.

Block
-----

Recorded run::

    PASS  rebuilt      5 of 5 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rinjani_pke: 29 passed; not applicable: frozen, antenna, levels, faults, record

Release run, last lines::

    PASS  record       22 of 22 items passed, 0 s
    figures: ... synth_cells=56157 die_area_um2=60862 core_area_um2=29080 cell_area_um2=11506
             power_mw=97.668 period_ns=0.7407 setup_slack_ns=0.029638 hold_slack_ns=0.002475 ...
    SIGNOFF PASS rinjani_pke: 30 passed; not applicable: frozen, antenna, levels, faults

Main figures: setup +29.6 ps at SS, hold +2.5 ps at FF, static drop 0.76%
(5.34 mV), power 97.7 mW, clock latency 280.7 ps and skew 21.3 ps at SS, port
skew 7.5 ps, 70,225 placed cells, DRC with stock markers only, LVS clean,
mutants 96.7% and 95%, coverage 100% of lines and 99.7% of branches.

Project checks of the same clone (make signoff):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree, SS func
     - core_clk insertion 321.8 ps, skew 30.0 ps, port registers 8.2 ps apart
   * - clock tree, TT func
     - insertion 245.1 ps, skew 23.0 ps, port registers 8.6 ps apart
   * - Vt share
     - SLVT 4,713 of 70,225 cells, 6.7%
   * - utilization
     - 61.85% (limit 62%)
   * - scan shift
     - 16 chains, 15,430 flops, SCAN SHIFT PASS
   * - unknowns after reset
     - RESET X PASS
   * - flow check
     - FLOW CHECK PASSED, 0 router violations
   * - flat timing of the pair
     - worst 0.6 ps at SS, 0.4 ps at TT and FF, FLAT TIMING PASS
   * - pin partners
     - 163 pairs in the LEF, the block's DEF and the pair's edges
   * - pair router and grid
     - 0 router violations; grid drop 0.65% with the current spread
       over the pins

Every check's must-fail test failed as it should.

Pair
----

Recorded run::

    PASS  slack        36 of 36 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    OPEN  ir           1 of 2 items passed
            fail drop/VDD: 2.6739 % (at most 1), 18.7 mV at u_pke1 (528.9, 104.895) [open: tool: ...]
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row rinjani_pke_pair:record: remove the row
            note: 17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rinjani_pke_pair (not signed off): 27 passed; failed: record; open: ir

The record item failed only on the row that the run itself made stale; the
row was dropped in a9a86eb.

The release run follows.

Pair release run, last lines::

    FAIL  ir           1 of 2 items passed, 336 s
            fail drop/VDD: 2.6739 % (at most 1), 18.7 mV at u_pke1 (528.9, 104.895) [open: tool: ...]
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=8 die_area_um2=1.4321e+05 power_mw=196.13 period_ns=0.7407
             setup_slack_ns=0.006732 ...
    SIGNOFF FAIL rinjani_pke_pair (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, goals, faults

A release allows no open item, so the pending VDD row counts as a failure
here. Every other check of the pair passes, its record among them. Release
1.0 is not signed off while that row stands (doc/release_notes.rst).
