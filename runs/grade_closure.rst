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
