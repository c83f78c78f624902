Bench survivors of the mutant draws
===================================

The sign-off command draws 30 mutants over the whole RTL and 20 more in
control logic, and the benches must catch 26 and 14 of them. On the ECO level
``rinjani_pke_eco1`` the default draw and seed 2 left four survivors, and the
draw with seed 3 missed the control bar (``bench_eco1_mut3``)::

    mutants/all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 3 set aside)
    mutants/control: 60 % (at least 70), 12 of 20 caught (2 others proved equivalent, 1 set aside)

We added stimulus and checks to the existing runs, so ``rinjani_pke`` keeps
its eleven runs and the ECO level its twelve. We then drew seeds 1 to 5 on
both levels and treated the new survivors the same way. The RTL and the
design descriptions were not changed. Each check is taken from
*Rinjani-PKE interface* and judged at the ports.

New checks
----------

.. list-table::
   :header-rows: 1

   * - run
     - stimulus and check
     - mutants it catches
   * - every run
     - ``chain_out_data`` and ``ts_out`` read 0 from the second edge of a
       core reset on (*Rinjani-PKE interface*, Resets: the reset clears the
       result chain and the line timestamp)
     - seed 3 #111
   * - every run
     - ``hresp`` high in a wait state must be the first cycle of an ERROR
     - seed 3 #0, with the run below
   * - ``fabric_reset``
     - a staged read of targets 0, 3, 6, 8 and 9 in the first fabric cycle
       after a fabric reset answers OKAY with the word
     - seed 3 #0
   * - ``fabric_reset``
     - a fabric reset in each of six cycles of a staged write to
       coefficient macro 1, from eight start phases, under peak traffic for
       the same macro; coefficient macro 0 and calibration macro 0 keep their
       words at the same address
     - seed 1 #100
   * - ``registers``
     - two configuration writes back to back, then STATUS read in every
       cycle; once ``CONFIG_PENDING`` has read 0 it must not read 1 again
     - seed 3 #108
   * - ``threshold``
     - in every lane a peak of n from 49,152 up with ``FRACTION`` 192 to 232,
       followed by the exact pairs at its candidate
     - seed 2 #22
   * - ``threshold``
     - 126 pixels whose gain product is one above (or one below) a multiple
       of 4096, each beside a pixel of n - 1 (or n + 1); every lane has three
       or four of each kind
     - seed 2 #6, seed 1 #25
   * - ``peaks``
     - a falling flank over the whole of beats 3 and 4
     - seed 1 #15
   * - ``peaks``
     - two qualifying pixels in one beat, in lane k and a lane below k - 1,
       for k = 2 to 15
     - seed 1 #35
   * - ``chain``
     - east credit returned one to four at a time to waiting local words,
       then a west word, which must leave first
     - seed 4 #91

Every mutant in this table was drawn on both levels under the same number,
and each is caught on both.

**Bus reply after a fabric reset (#0).** A staged command that arrives in the
first cycle after a fabric reset waits until the slave sees the core's state
again. The mutant toggled ``hresp`` in that wait, at ``pke_ahb_regs.sv:151``,
and the command ended in ERROR. No run sent a staged command in that cycle,
which was also the one branch that coverage had never taken.

**Configuration sent twice (#108).** With ``config_busy`` held at 0 at
``pke_cdc.sv:132`` a second write is sent before the first is acknowledged.
The core still ends with the newest word, but ``CONFIG_PENDING`` reads 0 and
then 1 again when the first acknowledge returns (``bench_eco2_mut3``, log of
mutant 108)::

    BENCH FAIL CONFIG_PENDING read 1 in read 5 after writes to 004 and 008, and 0 in read 1

**East port register (#111).** Inverting ``!rst_n`` in the enable of the east
port's clock gate at ``pke_chain.sv:432`` (438 in the ECO copy) stops the
reset from clearing ``chain_out_data``. The existing reset checks looked only
at the control outputs.

**Adder trees of the lanes (#6, #22, #25).** The lanes' products are seen
only through peak selection, so a tree bit shows only where the product sits
on a rounding boundary or has its high bits set. #6 drops bit 4 of the carry
row of the third compression level in lane 5's gain product, which moves n
only when the product is less than 16 above a multiple of 4096. Any gain of
3 modulo 4, with the difference that puts the product one above such a
multiple, sets that bit. #25 holds a bit of a second-level carry row in the
same lane at 1, which the products one below a multiple show. #22 drops a
carry into bit 23 of lane 11's fraction product, which every n from 49,152 up
with a fraction from 192 up sets, and lowers the candidate by 32,768. No
earlier run combined such a peak with such a fraction.

**Staged access under a fabric reset (#100).** With ``mem_target`` loaded in
every cycle at ``pke_cdc.sv:226`` it follows the fabric's command register,
which the fabric reset clears. The mapper uses the bank bit in every cycle
that the access waits, and a peak of the same macro makes it wait one. When
the reset falls in that cycle, the write goes to coefficient macro 0. An
access that does not wait has used the bank before the reset can act, so the
sweep runs with traffic for point 40 (``bench_rel_mut1``, log of mutant
100)::

    BENCH FAIL coefficient macro 0 beside a write under a fabric reset: target 8 address 69 reads ...f73ebc9f001bec0073e307a5a707a2ef, expected ...5edc5ed85bcc8de55d522c6361d1c913

Survivors that remain
---------------------

None of these can change what the ports show under inputs that the
interface contract allows. We read each one from the RTL. Except where
noted, the sign-off command's proof did not decide them in its time, and we
ran no proof of our own. Each was drawn on both levels under the same number
unless noted. Line numbers are those of release 1.0, with the ECO copy's in
parentheses where they differ.

.. list-table::
   :header-rows: 1

   * - draws, mutant
     - place, change
     - reason
   * - default #8
     - ``pke_spec_in.sv:157`` (178), reset value of ``beat_fraction`` bit 1
     - The snapshot is loaded at every transfer of a beat 0. A beat becomes
       valid only by entering as beat 0 or following one since the reset,
       and the tracker takes lane candidates only with a valid beat.
   * - default #109
     - ``pke_centroid.sv:55``, write enable of ``queue_point`` held at 1
     - The tail entry takes the last peak point in every cycle. It holds an
       unread peak only with eight peaks queued. Beat 0 enters at least 16
       cycles after the previous one and the centroid takes a peak every two
       cycles, so at most five are queued (*Rinjani-PKE specification*,
       Centroid).
   * - seed 2 #17
     - ``pke_centroid.sv``, address bit 1 of one reset write of
       ``queue_slot``
     - One entry is not cleared by the reset. Head, tail and count are, and
       an entry is read only after a peak has been written to it. On the ECO
       level the command proved it equivalent.
   * - seed 3 #22 (ECO #23)
     - ``pke_centroid.sv:60``, ``queue_point`` not reset
     - As for #17.
   * - seed 3 #103, seed 4 #103
     - ``pke_chain.sv:135`` (136), ``desc_number`` not reset
     - An entry is read for a word only after the descriptor of that
       spectrum was written to it, one cycle after its beat 0.
   * - seed 3 #98
     - ``pke_chain.sv:156`` (158), write enable of ``end_queue_count`` held
       at 1
     - The tail entry takes the tracker's last end count in every cycle, and
       the same value when a record arrives. A record waits only for the
       distances of its own spectrum, which leave the centroid and the
       mapper a few tens of cycles after it, and records come at least 16
       cycles apart. So only a few of the eight entries are occupied, and
       the tail entry never holds a record.
   * - seed 3 #95
     - ``pke_cal_mem.sv:116``, the reset no longer opens bank 1's capture
       gate
     - The capture register keeps its old word through a reset. It is loaded
       at the lane read of beats 0, 4, 8 and 12, before any beat of that
       group uses it.
   * - seed 3 #106
     - ``pke_centroid.sv:112``, ``store_read_address`` changes in cycles
       without a read
     - The read enable is low in those cycles, and the register file holds
       its output between reads.
   * - seed 3 #112
     - ``pke_cdc.sv:259``, ``mem_write_data`` takes the read data also when
       a write finishes
     - After a write the register is used by nothing until the next command
       loads it (data at the take of a write, read data at the finish of a
       read), and the fabric takes it only when a read is done.
   * - seed 3 #10
     - ``pke_clock_gate.sv:9``, clock inverted at the gate of divider
       stage 1
     - Stage 1 then captures at the falling edge, half a cycle early. A
       peak starts only when ``second_read`` is low, so the divider takes a
       new value at most every second cycle, and stage 1 still holds it when
       stage 2 takes it.
   * - seed 3 #93
     - ``pke_cdc.sv:245``, ``access_owned`` set in every cycle that the
       fabric is seen
     - It differs only for an access taken before the core sees a fabric
       reset and finished after it sees the reset end. An access finishes
       within about eight core cycles of its take, and a fabric reset of the
       minimum length is seen for about 27 (*Rinjani-PKE interface*,
       Resets).
   * - seed 1 #21
     - ``pke_lane.sv:178``, lane 2, bit 5 of the floor compare sum
     - The compare can flip only when n x f is less than 32 above
       floor x 256, where the truncated product equals the floor, so the
       candidate is the same.
   * - seed 1 #110
     - ``pke_chain.sv:47`` (48), ``ts_line_strobe`` not reset
     - It takes the cleared ``ts_west_strobe`` one edge into the reset. It
       feeds only ``ts_centre_strobe``, which is held in reset, and a clock
       gate that the reset opens anyway.
   * - seed 5 #94
     - ``pke_tracker.sv:197`` (199), ``hold_drop`` loaded in every cycle
     - In invalid cycles stage 8 repeats the held beat, except while a
       held beat 0 waits in the beat registers. The held beat is then the
       last of the spectrum that this beat 0 cuts, and a cut word carries no
       peak.

Three more change only timing that the contract leaves open, so no check
from it can catch them:

.. list-table::
   :header-rows: 1

   * - draws, mutant
     - place, change
     - reason
   * - seed 4 #100
     - ``pke_cdc.sv:197``, ``cfg_point_base`` follows the held configuration
       word in every cycle
     - The core has a new ``POINT_BASE`` a few cycles earlier than the
       acknowledged take. A spectrum may use either value until
       ``CONFIG_PENDING`` reads 0 (*Rinjani-PKE interface*, Configuration in
       force).
   * - seed 4 #110
     - ``pke_cdc.sv:294``, the event hold-off restarts at 4 when idle
     - An event reaches STATUS up to four core cycles later, still within
       the 16 fabric cycles that the contract gives (*Rinjani-PKE
       interface*, Registers).
   * - seed 5 #7 (ECO #8)
     - ``pke_sync.sv:17``, the last stage of the request synchronizer is not
       reset
     - The stale request is seen during the reset and for one edge after
       it, while the core aligns its acknowledges. A one-cycle pulse on an
       acknowledge can delay the configuration sent after the reset by a
       fabric cycle, so ``STATUS.READY`` can rise one cycle later.

Draws
-----

Every figure below is that run's ``mutants`` check. The before column holds
the draws that ran with the bench as released. Draws 1 to 5 of the ECO level
ran through the configuration of ``rinjani_pke_eco2``, which reads the same
design description and patched sources.

.. list-table::
   :header-rows: 1

   * - level, draw
     - all, before
     - control, before
     - all, after
     - control, after
     - run
   * - ``rinjani_pke``, default
     - 
     - 
     - 29 of 30
     - 19 of 20
     - ``bench_rel_mut``
   * - ``rinjani_pke``, seed 1
     - 26 of 30
     - 18 of 20
     - 29 of 30
     - 19 of 20
     - ``bench_rel_mut1`` (before ``bench_pre_rel_s1``)
   * - ``rinjani_pke``, seed 2
     - 27 of 30
     - 20 of 20
     - 29 of 30
     - 20 of 20
     - ``bench_rel_mut2`` (before ``bench_pre_rel_s2``)
   * - ``rinjani_pke``, seed 3
     - 
     - 
     - 28 of 30
     - 14 of 20
     - ``bench_rel_mut3``
   * - ``rinjani_pke``, seed 4
     - 
     - 
     - 30 of 30
     - 17 of 20
     - ``bench_rel_mut4``
   * - ``rinjani_pke``, seed 5
     - 
     - 
     - 29 of 30
     - 19 of 20
     - ``bench_rel_mut5``
   * - ``rinjani_pke_eco1``, default
     - 29 of 30
     - 19 of 20
     - 29 of 30
     - 19 of 20
     - ``bench_eco1_mut0`` (before ``bench_eco1_mut``)
   * - ``rinjani_pke_eco1``, seed 1
     - 
     - 
     - 29 of 30
     - 19 of 20
     - ``bench_eco2_mut1``
   * - ``rinjani_pke_eco1``, seed 2
     - 28 of 30
     - 20 of 20
     - 30 of 30
     - 20 of 20
     - ``bench_eco2_mut2`` (before ``bench_eco1_mut2``)
   * - ``rinjani_pke_eco1``, seed 3
     - 27 of 30
     - 12 of 20
     - 28 of 30
     - 14 of 20
     - ``bench_eco2_mut3`` (before ``bench_eco1_mut3``)
   * - ``rinjani_pke_eco1``, seed 4
     - 
     - 
     - 30 of 30
     - 17 of 20
     - ``bench_eco2_mut4``
   * - ``rinjani_pke_eco1``, seed 5
     - 
     - 
     - 29 of 30
     - 19 of 20
     - ``bench_eco2_mut5``

Every draw now meets both bars. Seed 3 meets the control bar exactly::

    mutants/control: 70 % (at least 70), 14 of 20 caught (2 others proved equivalent, 1 set aside)

Each mutant check took 245 to 431 s, the longest on seed 3, whose survivors
run every run to its end.

Bench, coverage and time
------------------------

The ECO bench patch was made again on the new bench. Only its hunk positions
and one context line moved, and its changed lines are the same. All twelve
runs of the ECO level pass (``bench_eco1_final``), and so do the eleven of
``rinjani_pke`` (``bench_rel_final``)::

    PASS  bench        16 of 16 items passed, 39 s
    PASS  bench        15 of 15 items passed, 36 s

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - lines, ``rinjani_pke``
     - 
     - 100% (1137 of 1137, ``bench_rel_coverage``)
   * - branches, ``rinjani_pke``
     - 
     - 100% (362 of 362, ``bench_rel_coverage``)
   * - lines, ECO level
     - 100% (1148 of 1148, ``bench_eco1_mut``)
     - 100% (1148 of 1148, ``bench_eco1_coverage``)
   * - branches, ECO level
     - 99.7% (364 of 365, ``bench_eco1_mut``)
     - 100% (365 of 365, ``bench_eco1_coverage``)
   * - simulation of all runs, ECO level
     - 1.61 s (``bench_eco1_bench``)
     - 1.85 s (``bench_eco1_final``)
   * - simulation of all runs, ``rinjani_pke``
     - 
     - 1.55 s (``bench_rel_final``)
   * - longest run, ECO level
     - 0.26 s (``registers``)
     - 0.37 s (``registers``)

All runs of both levels also end BENCH PASS in the team's four-state
simulator, started by hand outside the sign-off command with seed 1.

The branch that was never taken is the ``else`` of ``pke_ahb_regs.sv`` line
151. The first-cycle staged read now takes it. The times come from a shared
machine and compare only roughly. All runs stay far under the 40 s that the
design description allows.

Not checked
-----------

* The equivalence and timing reasons above rest on our reading of the RTL.
  Seed 3 has no margin left on the control bar, so a bench change that loses
  one of its catches fails that draw.
* The catch of #100 in seed 1 depends on a peak of point 40 reaching the
  mapper in the one cycle where the staged access would use the macro. With
  the run's fixed seed it happens early in the sweep, but a change of the
  run's timing can move it.
* Gate-level simulation was not run, so the new stimulus has not been seen
  on the synthesized or final netlist.
* The pair benches were not run again. They share only the model and
  stimulus packages with the block bench, and neither changed.
* ``rinjani_pke`` had no coverage run and only two draws (seeds 1 and 2)
  with the bench as released, so the other before figures are missing.

Release 1.3
-----------

Release 1.3 changes the line tag after a core reset (*Rinjani-PKE
interface*, Line timestamp). Its bench patch puts the new checks into the
``core_reset`` run, so ``rinjani_pke_eco3`` keeps twelve runs. The cases are
lines resumed at points 1 to 5, 33, 62 and 63 with the strobe at edges -4,
0, 1, 2 and 3 of the release, with no strobe and with point 0 first, a cut
first spectrum with a held or a late cutter, a stray beat first, a second
core reset from the edge that offers the first beat 0 to 16 cycles after its
transfer, and a fabric reset in mid-line. A strobe in mid-line must leave the
tag alone.

We ran the 1.3 bench on the release 1.2 RTL (ECO 1's patched copy) in the
sign-off command's simulator, built by hand with its own command line, and
in the four-state simulator. ``core_reset`` fails and the other eleven runs
pass. With the stop after 20 errors lifted, it fails 96 checks, in every case
where a strobe counts before a first spectrum of a point other than 0, and in
no other::

    BENCH FAIL line tag: strobe at edge 2 of the release, point 63 first after the reset left as
      000017f1000000000000000000f50da6 (sat 0 ovf 0 cut 0 tag 0000 point 383 valid 0001 d3 0 d2 0 d1 0 d0 -717402),
      fields 1fe86000000000000000000000000000 expected (core cycle 40509, 30017540)

The cases with the strobe at edges -4, 0 and 1, with no strobe and with
point 0 first pass on both releases, as the rule says they must. On 1.3 the
run prints for each case what the ports showed (four-state simulator, seed
1)::

    CASE line_tag: strobe at edge 1 of the release: 3d33cafc not forwarded on ts_out, first resumed word tagged 00000000, spec_ready at edge 16
    CASE line_tag: strobe at edge 2 of the release: 49b5c1f7 forwarded on ts_out, first resumed word tagged 0000c1f7, spec_ready at edge 16

A strobe therefore first counts at edge 2, and ``spec_ready`` rose at edges
16 to 18, so a resumed spectrum after a strobe at edge 2 waits to edge 34.

No draw of seeds 1 to 5 took a mutant in the new register or the tag
select. We made five such mutants by hand in a copy of the patched RTL (the
register's reset lost, the register never set, set in cycles without a
descriptor, the select's OR made an AND, the flag inverted), and
``core_reset`` fails on each in the four-state simulator.

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
     - survivors
     - run
   * - seed 1
     - 29 of 30
     - 19 of 20
     - #21, #110
     - ``eco3_mut1``
   * - seed 2
     - 30 of 30
     - 20 of 20
     - 
     - ``eco3_mut2``
   * - seed 3
     - 28 of 30
     - 14 of 20
     - #10, #23, #93, #95, #98, #103, #106, #112
     - ``eco3_mut3``
   * - seed 4
     - 30 of 30
     - 18 of 20
     - #101, #104
     - ``eco3_mut4``
   * - seed 5
     - 29 of 30
     - 19 of 20
     - #8, #94
     - ``eco3_mut5``

Every survivor is one of the table above, at the same place and with the
same reason, so no new test could answer it. The draw numbers are those of
the ECO level except seed 4 #101 (#100 above, ``cfg_point_base``) and #104
(#103 above, the reset of ``desc_number``). In the 1.3 copy of ``pke_chain.sv`` every line after 120 moves down by 12, so
#98 is at line 170 and #103 and #104 at line 148. Seed 3 meets the control
bar exactly, as on the ECO level.

All twelve runs pass on the 1.3 RTL (``eco3_bench``), and coverage stays at
100%::

    PASS  bench        16 of 16 items passed, 48 s
    PASS  coverage     3 of 3 items passed, 54 s

.. list-table::
   :header-rows: 1

   * - figure
     - ECO level
     - release 1.3
   * - lines
     - 100% (1148 of 1148)
     - 100% (1153 of 1153)
   * - branches
     - 100% (365 of 365)
     - 100% (368 of 368)
   * - simulation of all runs
     - 1.85 s
     - 2.13 s
   * - ``core_reset`` run
     - 0.17 s
     - 0.38 s

Not checked for release 1.3:

* Gate-level simulation was not run on the 1.3 netlists.
* The pair bench keeps the rule of release 1.2 and has no case of its own
  for 1.3. Its twelve runs pass on the 1.3 RTL in the four-state simulator,
  so none of them shows the difference.
* The bench never sends a strobe fewer than 32 cycles before a spectrum that
  binds, so the exact cycle from which a strobe is in force for binding is
  not checked.
