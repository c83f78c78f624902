Grade closure runs
==================

After the trial (``runs/grade_first_placement.rst``) the grade was built in
its own folders with the spares, the readiness patch and the fixes below,
one change set a run, each judged at the clock tree and global route and
then on the extracted routes. All runs are on this machine at eight threads.
Slack here is the flow's own: setup at SS and hold at FF, with the stage
SDC's 30 ps spectrum margin from run 5 on. The sign-off figures of the last
run are at the end.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - clock tree (setup / hold, ps)
     - global route, repaired (ps)
     - after the ECO stage (setup / hold, ps)
     - what decided the next run
   * - trial
     - release 1.3's RTL with the block's scripts
     - +0.5 / +10.0
     - +7.3
     - +14.5 / +11.9
     - spectrum margin 10.0 ps at ``spec_valid``: hold padding in series
       with the enable path
   * - 0
     - hold padding moved to port branches (``flow/grade/port_hold.tcl``),
       no spares
     - +11.3 / +6.2
     - +14.2
     - not run
     - the spares were not in yet
   * - 1
     - spares built in at placement, spare flops moved off port leaves
     - +10.2 / +7.5
     - +3.9
     - +20.2 / +11.4
     - sign-off: slack passed, static drop on VDD 1.10%, ``core_reset``
       failed at 666.6 ps
   * - 2
     - M5 straps at 2.7 um instead of 5.4 um
     - +4.0 / +8.9
     - +7.7
     - one router violation left, extraction refused the layout
     - the ECO route did not close
   * - 3
     - readiness delayed by four core registers (``grade/``)
     - +4.6 / +2.9
     - +16.3
     - +19.8 / +9.9
     - sign-off: drop 0.67%, but the M5 north pins had moved off release
       1.0's places and the LEF differed; port registers spread 26.4 ps
   * - 4
     - M5 back at 5.4 um, clock buffers under the VDD straps, port register
       clock drivers retapped
     - +10.9 / +3.5
     - +17.0
     - +17.0 / +11.7
     - drop 0.77%, tree passes, but ``spec_first`` kept only 15.6 ps: two
       hold buffers inside its logic cone
   * - 5
     - stage SDC with 30 ps more on the spectrum ports
       (``constraints/rinjani_pke_1500_flow.sdc``)
     - -2.7 / +3.6
     - -1.9
     - +0.2 / +12.0
     - a retapped leaf came out 30 ps later than before
   * - 6
     - a retap that does not bring the registers nearer is taken back
     - -2.7 / +7.2
     - +10.0
     - +8.2 / +12.0
     - released

Readiness after a core reset
----------------------------

With the release 1.3 RTL the bench's ``core_reset`` run failed at
``+period_ns=0.6666`` (sign-off of run 1)::

    fail run/test=core_reset,period_ns=0.6666: BENCH FAIL a staged write right after the
    core reset did not answer ERROR (core cycle 13735, 9161250)

The core left reset 22 ps before a fabric edge, its readiness reached the
fabric through the synchronizer in time for the command's data phase, and
the write of a stale staging word was accepted. Eighteen chain word
mismatches followed from that one word. A fabric phase sweep of 50 points
and seeds 1 to 60 of the run, made on a copy of the bench, gave 3 and 17
accepted commands at 666.6 ps and none at 740.7 ps. One and three core
registers of delay on the readiness bit did not change that count, four
brought it to none, and that is the grade's patch. With it all 12 runs pass
at both periods, and coverage (100% of lines and branches) and mutants
(93.3% and 95%) pass.

Static drop
-----------

Run 1's sign-off read 1.10% on VDD (limit 1.0%)::

    fail drop/VDD: 1.1034 % (at most 1), 7.72 mV at sram_clock_buffer_17 (254.286, 73.71)

The worst nodes were two SRAM clock buffers and a leaf clock buffer at the
open ends of rows beside the 64x64 macros, where the rail met one M5 VDD
strap 3.2 um away. Denser M5 straps (run 3) cut the drop to 0.67%, but the
floorplan keeps north pins on M5 clear of the straps, so eight pins moved
and the LEF no longer equalled release 1.0's::

    fail views/rinjani_pke.lef: differs from build/flow/rinjani_pke_1500/views/rinjani_pke.lef

Run 4 kept the block's straps and moved every clock buffer along its row to
stand under the nearest VDD strap on M5 instead (0.77%, and 0.85% on the
release layout).

Port register spread
--------------------

Run 3's extracted tree put the 32 ``ts_west`` registers 20 ps after the
other west and east port registers (project clock tree check)::

    core_clk    port spread      26.4       20  163 west (mean 336.0), 163 east (mean 330.0)  OVER

The tree had hung their clock gate on a leaf at 320 ps, where the other
port gates took their clock at about 273 ps. ``flow/grade/port_gates.tcl``
retaps any driver of port registers that stands more than 5 ps off the
others' mean and, since run 6, takes the tap back when it does not help.
On the release layout the spread is 12.5 ps.

Spectrum margin
---------------

Moving the hold padding to the port branches (run 0) took ``spec_valid``
and ``spec_first`` from 10 ps to 26 ps in run 1, but in run 4 the route
stage's hold repair padded the inside of ``spec_first``'s cone again and
left 15.6 ps::

    spec_first              15.6  u_spec_in.next_index[2]$_SDFFE_PP0P_/D
    SPECTRUM MARGIN FAIL: worst 15.6 ps at spec_first, bar 25 ps, 2 of 201 ports below

From run 5 the layout stages read ``constraints/rinjani_pke_1500_flow.sdc``,
which sources the functional SDC and adds 30 ps to the spectrum ports'
delays, so that repair closes them against the margin and hold repair
keeps to it. The release layout gives::

    spec_first              37.0  u_spec_in.beat_data[97]$_SDFFE_PP0P_/D
    spec_valid              40.4  u_spec_in.beat_data[97]$_SDFFE_PP0P_/D
    SPECTRUM MARGIN PASS: worst 37.0 ps at spec_first, bar 25 ps, 0 of 201 ports below

Path classes
------------

Worst setup at SS and hold at FF by class after the clock tree and its
repair, on placement estimates with the functional SDC
(``make grade-classes``), for the trial and the released run:

.. list-table::
   :header-rows: 1

   * - class
     - trial setup / hold (ps)
     - run 6 setup / hold (ps)
   * - spectrum inputs
     - 1.3 / 10.4
     - 28.2 / 10.7
   * - ``spec_ready``
     - 72.5 / 65.6
     - 89.5 / 56.5
   * - chain and timestamp inputs
     - 45.4 / 18.4
     - 42.9 / 29.1
   * - chain and timestamp outputs
     - 15.9 / 31.4
     - 30.8 / 39.2
   * - centroid excess
     - 17.9 / 10.5
     - 16.6 / 8.4
   * - centroid divider
     - 34.5 / 10.0
     - 12.8 / 8.6
   * - lanes
     - 11.3 / 10.0
     - 9.5 / 8.5
   * - threshold loop E1
     - 91.0 / 14.5
     - 42.5 / 56.5
   * - threshold loop E2
     - 66.0 / 11.9
     - 66.2 / 16.5
   * - SRAM reads
     - 62.7 / 179.3
     - 55.0 / 183.2
   * - SRAM writes and addresses
     - 76.7 / 11.8
     - 93.4 / 7.9
   * - crossings, fabric to core
     - 211.7 / none
     - 279.2 / none
   * - crossings, core to fabric
     - 394.1 / none
     - 370.7 / none

The clocked layout of run 6 holds 74,208 cells, 8.8% of them SLVT, and
6,969 hold buffers, 463 of them behind the spectrum, chain and timestamp
inputs (trial: 6,036 and 547). The internal classes lost a few picoseconds
to the spares and the stricter spectrum paths, and the routed sign-off
keeps +21.5 ps over them all.

Release layout
--------------

Run 6 in the development build, judged by the sign-off command (all checks
but ``record``, which needs the recorded run) and the project's checks:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - grade, run 6
   * - setup at SS / hold at FF (sign-off)
     - +27.2 / +1.8 ps at 740.7 ps
     - +21.5 / +11.8 ps at 666.6 ps
   * - cells placed, of them SLVT
     - 71,813, 6.6%
     - 76,189, 9.5%
   * - cell area after routing, share of the core
     - not recorded
     - 12,106 um2, 65.2%
   * - power at TT, leakage
     - 98.2 mW
     - 110.2 mW, 0.23 mW
   * - static drop on VDD
     - 0.77%
     - 0.85%
   * - clock insertion / skew / port spread at SS
     - 321.9 / 29.9 / 7.8 ps
     - 316.9 / 30.0 / 12.5 ps
   * - spectrum margin
     - not asked
     - 37.0 ps
   * - farthest core-clock register from a spare flop
     - 38.3 um (847 beyond 20 um)
     - 16.4 um

Global routing after repair left no gcell edge short of tracks, though the
router warned that 5% of the die asked for more than detailed routing can
fill::

    [WARNING GRT-9012] 5% of the die asks for more than detailed routing can fill,
    up to 143% near (191.5, 66.1) um. With 4444 tracks over 115% and 0 gcell edges short of free tracks

Detailed routing and the ECO stage's route both ended with no violation.
The project's flow check passed once the stamps were made again.

Not run on this layout at first: the project's flow check, whose stamps a
four-thread check run had made stale in the development build; it runs in
the release run.
