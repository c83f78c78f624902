Rinjani-PKE design review
=========================

The plan was broken against concrete cases before design work started, and
again from a second reading of the plan and the requirements. The pair's first
runs gave three more findings and the block's bench one, and the
specification's changes for the pair were read a third time against the
requirements. Each row gives
the failing case, its severity, the fix now in the specification, and the test
or run that shows it. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A peak of 8000 accepted late in point P writes a threshold of 4000
       while point P+1 starts, and P+1 loses its only interface at 2000.
     - high
     - The E2 of each point's beat 0 reloads both threshold registers and
       clears the count, and tracker state carries its point.
     - bench ``threshold``
   * - R2
     - A fabric reset alone returns the request toggle to 0, and the core sees
       a new request. A core reset alone clears the core's configuration while
       software still reads the old values.
     - high
     - Each domain synchronizes the other's reset state, a one-sided reset
       clears both ends of every handshake, pending accesses answer ERROR, and
       the fabric resends the configuration.
     - bench ``core_reset``, ``fabric_reset``
   * - R3
     - A NONSEQ write in the first cycle after ``fabric_rst_n`` rises is lost
       behind a reset synchronizer.
     - high
     - ``fabric_rst_n`` is the bus reset and resets the fabric domain
       directly.
     - bench ``fabric_reset``
   * - R4
     - With unflipped macros all ten clock pins sit on the north edge, about
       495 um of route from the southwest clock entry.
     - high
     - The macro row is flipped about the x axis (R180 and MX pairs), so the
       clock pins face the logic band, and macros are balanced with the
       registers.
     - floorplan check (orientation); clock-tree measurement, 33.9 ps of
       skew at SS with the macro pins
   * - R5
     - Chain outputs held only to the 260 ps output delay may use 458 ps
       inside, and two abutted blocks then need 916 ps in a 740.7 ps cycle.
     - medium
     - Chain and timestamp outputs carry an output delay of 458 ps.
     - sign-off's sdc check; pair flat timing, which still misses by
       up to 52.4 ps (listed)
   * - R6
     - A peak at pixel 252 reads beat 16, the slot being written; a peak at
       pixel 3 reads the previous spectrum's last beat.
     - medium
     - Window pixels outside 0 to 255 weigh 0 and their read is suppressed.
     - bench ``edges``
   * - R7
     - One instance held in reset while its neighbour sends drops words
       without credit, and the row stalls for good.
     - medium
     - ``core_rst_n`` is one net for a row, so every link leaves reset with
       full credit (integration notes).
     - pair bench ``core_reset``
   * - R8
     - A gate enabled only by accepted beats stays closed during reset, so its
       registers keep X or the scan state.
     - medium
     - Reset forces every clock gate open.
     - four-state reset check; gate-level simulation from random starts
       in sign-off
   * - R9
     - At 8 lanes a 2:1 outline at 62% is about 323 um wide, less than the
       330 um macro row.
     - medium
     - The floorplan script checks the row against the outline before the
       outline is frozen.
     - floorplan check in CI
   * - R10
     - A clock lead for macro hold shrinks from 40 ps at SS to 22 ps at FF,
       short of the macros' 55 ps derated hold.
     - low
     - No lead; delay cells on short macro input paths.
     - sign-off hold at FF, +6.7 ps
   * - R11
     - The strobe reaches the eighth instance up to 28 cycles after the first,
       more than one spectrum.
     - low
     - Words bind the timestamp in force at point 0, and the chip sends the
       strobe at least 32 cycles ahead of a line.
     - bench ``chain``; pair bench ``timestamp``
   * - R12
     - Eight consecutive acceptances across a point boundary need a division
       every four cycles; an iterative divider takes about ten.
     - low
     - The divider is pipelined, one division per cycle.
     - bench ``threshold``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Normalized pixels 900, 1000, 1000, 900 give no peak if a local maximum
       must exceed both neighbours, or two peaks in consecutive beats if it
       may equal them.
     - high
     - One local maximum per flat top, at its last pixel, with the plateau
       direction carried between beats.
     - bench ``edges``
   * - S2
     - After a core reset alone the sender keeps ``spec_valid`` high, and the
       first points are tracked with reset thresholds.
     - high
     - ``spec_ready`` stays low after a core reset until the core holds the
       resent configuration.
     - bench ``core_reset``
   * - S3
     - A core reset clears the acknowledge toggle to the value that a pending
       write waits for, so the fabric answers OKAY for a write that never
       happened.
     - high
     - Received toggles pass two more stages than the other side's reset
       state, which cancels them.
     - bench ``core_reset`` (a core reset in each cycle of a
       staged write). The simulator resolves every synchronizer in a fixed
       number of cycles, so the one-cycle difference between two
       synchronizers is covered by the two extra stages, not by a test.
   * - S4
     - With ``u = 1024``, ``c3 = c2 = 6000000`` and ``c1 = -4000000``, the
       first Horner step gives 9000000, beyond a 24-bit input.
     - medium
     - Intermediates keep 25 and 26 bits, and only the distance saturates.
     - bench ``edges``
   * - S5
     - After a fabric reset alone the registers read their defaults while the
       core keeps the old values.
     - medium
     - The fabric resends every register after its own reset, applied from a
       later spectrum.
     - bench ``fabric_reset``

Pair runs
---------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R13
     - One ``core_rst_n`` net across the pair misses setup at SS by 94.4 ps
       into instance 0 and 71.1 ps into instance 1, and a row of eight is
       about 2.8 mm wide.
     - high
     - The reset passes three retiming stages in the south strip, the last at
       each instance's southwest corner on its own spine tap. Each repair
       loads one corner.
     - pair sign-off ``slack`` at every corner and mode; pair bench
       ``retiming`` (32-cycle reset at the port from a random start state,
       both instances' exit edge and credit of eight seen at the ports)
   * - R14
     - The pair's outline ends at the block pins, so its 326 edge ports have
       no wire to extract and no room for a buffer.
     - medium
     - West and east strips with the ports at the die edge, a buffer each
       and a routed wire to the block pin.
     - pair sign-off ``parasitics`` and ``electrical``;
       ``make check-pin-partners`` on the pair's edges
   * - R15
     - The views carry the late derate in every arc and the pair reads hold
       on each crossing from instance 0's late clock-to-output.
     - high
     - Delay arcs are written nominal and derated by the pair like any cell,
       check arcs come from the derated block, and each crossing input keeps
       its port buffer at the pin.
     - ``make check-flat-timing`` at SS, TT and FF

Bench findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - Cut spectra of four beats, each with a peak in every beat, bring peaks
       twice as fast as the centroid's queue drains, and rotate the store's
       four slots every 16 cycles. A full spectrum sent fifth in such a burst
       gets a wrong fourth distance.
     - high
     - Every spectrum takes at least 16 input cycles. A beat that cuts a
       spectrum earlier is accepted and held, with ``spec_ready`` low, until
       the slot ends.
     - bench ``framing`` (the burst with the full spectrum fifth and sixth)

Third review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - With the reset retimed, a west sender that follows the block's rule
       sends at the first and second edge after ``core_rst_n`` rises at the
       pair's port, while instance 0's chain is still in reset, and the words
       and their credits are lost.
     - high
     - The specification counts the block's reset rules at the pair's port
       three edges later, and the sources and consumers at a row's open ends
       take their reset from a stage with the same count.
     - pair bench, every run, with the bench's west sender, strobe and east
       consumer counted from the pair's port three edges later; ``retiming``
       drops a west word sent one edge early
   * - P2
     - The specification gave nominal delay arcs while the view script, the
       pair's constraints and the integration notes still gave derated ones.
     - high
     - One rule in all four: nominal delay arcs derated by the top, derated
       check arcs left alone.
     - ``make check-flat-timing``
   * - P3
     - The pair's only reset hop was one block wide, so it never showed the
       longest hop of a row of eight.
     - medium
     - The hop reach is derived (two block widths at SS), a row needs three
       stages, and the pair's middle stage at the east end of the strip gives
       a hop of two block widths back to instance 0.
     - pair sign-off ``slack`` on the hop from the east stage to instance 0
   * - P4
     - The retiming registers are on no scan chain.
     - low
     - Accepted and stated: each is a pure delay of the reset, and its faults
       show at the blocks' reset registers, which are scan flops.
     - not tested; listed as a weakness
   * - P5
     - The integration notes gave the pair as 694.656 um wide and balanced the
       taps to the insertion delay, and the specification gave the wrong cause
       of the miss into instance 0.
     - low
     - The notes give 711.936 um and the mean register arrival, and the
       specification gives the hold buffers as the cause.
     - reading only
   * - P6
     - The size text derived the 160,000-cell ceiling from a swing that gives
       120,000.
     - low
     - The ceiling is stated as a limit above any 16-lane build, and the
       shortfall from 80,000 is given with its cause.
     - reading only


Release 1.1 (ECO 1)
-------------------

The ECO plan was reviewed before its RTL was written, against the
requirements, the plan's ECO section, the released contract and the RTL that
carries the status bits (E1 to E5). The changed contract and the ECO plan
were then read once more, by a reader with no part in the change, who worked
cut spectra, held beats, stalls, resets and slot reuse through them (V1 to
V8).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A new register on the nearest clock leaf lands on another gate's
       branch (the end queue bit of entry 3 beside the gate of local word 5)
       or on the fabric tree.
     - medium
     - Each new register takes its RTL neighbour's clock net, and a script
       traces each new clock pin back to its gate or ``core_clk``.
     - ``make check-eco1-clock-pins`` with two must-fail copies (a west port
       register's leaf, a fabric leaf); ECO level ``equiv``; clock tree check
       on the ECO'd layout
   * - E2
     - A pixel stuck at 4095 marks every word of its point, and a clean peak
       in a clipped spectrum is marked too.
     - medium
     - The rule stays per spectrum, and the contract states both
       consequences and the interrupt mask.
     - bench ``saturation``: a pixel at 4095 outside every accepted window
       (bit set), a pixel at 4094 (bit clear)
   * - E3
     - With only RTL and constraints frozen, a changed flow setting rebuilds
       another 1.0 block and the frozen check still passes; the 1.0 ``eco``
       stage removes fill, repairs everything and moves start cells.
     - high
     - The block's flow scripts, synthesis script and design description
       are locked; ECO 1 has its own script, target and build folder.
     - ``--only lock`` in CI; ECO level ``frozen`` (placement, pins, pin
       order, outline); the 1.0 block's ``rebuilt`` views
   * - E4
     - One pair configuration cannot judge both releases: run as it is it
       judges 1.0, and edited it no longer does.
     - medium
     - The pair configuration takes the release, block views, GDS, report
       and design description as variables; each release has its own run
       and record.
     - whole runs of ``rinjani_pke_pair-1.0`` and ``rinjani_pke_pair-1.1``
   * - E5
     - The project's own checks still read the 1.0 route and RTL, so a new
       flop on the wrong chain passes.
     - medium
     - Every own check runs on the ECO'd netlist, DEF and views as well.
     - ``make eco1-checks``, ``check-eco1-flow``,
       ``check-eco1-flat-timing``, ``check-eco1-pin-partners`` in
       ``make signoff``
   * - V1
     - The new clock pins join existing leaf nets, which are routed again,
       so the other registers on them move, and repair could buffer a clock.
     - medium
     - Clock nets stay do-not-touch during repair; the shift of the rerouted
       leaves is measured.
     - clock tree check on the ECO'd layout (insertion 321.9 ps, skew
       29.8 ps, port registers 7.8 ps at SS)
   * - V2
     - A comparison of the two syntheses that takes in scan or maps cones
       differently marks far more registers than the change.
     - medium
     - Only functional inputs are compared, by simulation from named
       starts, and the stage stops unless it finds exactly 14 new and 8
       changed registers.
     - ``make test-eco1-change`` (must fail); ``make eco1-equiv``
   * - V3
     - Eight clipped local words leaving back to back pulse the saturated
       event eight cycles in a row, and toggles could cancel in the crossing.
     - medium
     - None needed: the core side collects events and toggles at most once
       in eight cycles, as in release 1.0.
     - bench ``saturation``: the chain stalled, then released with clipped
       words queued, ``STATUS.SATURATED`` read back
   * - V4
     - New scan hops get no hold repair in shift, and the chains grow.
     - low
     - The flow leaves ``scan_en`` free, so hold repair covers the hops;
       the new chain lengths are in the integration notes.
     - scan shift on the ECO'd layout; ECO level ``slack`` in both modes
   * - V5
     - The plan's proof that a slot is not rewritten before its end record
       reads it counted from beat 0, which a long stall breaks.
     - low
     - The proof counts from beat 15: the earliest rewrite is 50 edges
       after it, the read 11.
     - bench ``saturation``: a long stall before beat 15, then early cut
       spectra
   * - V6
     - The plan did not say that the new registers are reset.
     - low
     - Stated: the core reset clears all 14.
     - ``make eco1-checks`` (unknowns after reset on the patched RTL);
       bench ``saturation`` around a core reset
   * - V7
     - The hand-off list for release 1.1 did not say what the chip takes
       again, and the pair's checks read 1.0's views and power.
     - low
     - The integration notes list the views taken again and kept; the
       ECO'd LEF is rebuilt and compared; the pair's flat timing reads the
       1.1 views.
     - ECO level ``rebuilt``; ``check-eco1-flat-timing``
   * - V8
     - The OR of 16 gathers the beat registers from across the south edge in
       one cycle, with placement frozen.
     - low
     - The beat registers span 53 to 272 um; the path was timed after the
       ECO.
     - ECO stage report: +87.7 ps at SS on the slot flags

The reader also found three gaps in the contract, now closed: only local
words set ``STATUS.SATURATED`` and ``OVERFLOW``, the ``ID`` register is the
same in both releases, and a clipped spectrum with no accepted peak has bit
127 set with valid flags 0000.

Release 1.2 (ECO 2)
-------------------

The spare cell plan was read against the requirements, the plan's ECO 2
section, this specification and the ECO 1 records before the stage was
written (S1 to S6). Counts use release 1.1's 70,405 placed cells.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - 176 spare flops with their clock pins tied low are unclocked
       register pins: the flow check fails on the warning, and the sign-off
       command's ``constrained`` item in every mode.
     - high
     - Each spare flop's clock pin joins the nearest ungated core leaf that
       clocks no port or fabric register, with at most four spare flops a
       leaf; data, scan input and scan enable stay tied. Those leaves are
       routed again and the clock tree is measured again.
     - ECO 2 level ``constrained`` and ``clocks``; ``make check-eco2-flow``;
       clock tree check in ``make eco2-checks``; ``make
       check-eco2-clock-pins`` on every spare clock pin
   * - S2
     - The ECO 2 start is ECO 1's layout as make rebuilds it; with its
       derivation script and design description unlocked, a changed change
       list gives 1.2 on a 1.1 that the chip does not hold.
     - high
     - ECO 1's patch, derivation script, design description and stage script
       are locked, and the ECO 2 stage stops unless the rebuilt ECO 1 DEF and
       netlist match the checksums of the release 1.1 sign-off run.
     - ``--only lock`` in CI; ``make test-eco2-start``, which changes one
       coordinate of the start DEF and must see the stage stop
   * - S3
     - Keeping ``logic`` and the planned goals lets a released inverter be
       resized in place unseen (INVxp33 and INVx1 have the same width).
     - high
     - The frozen table keeps ``netlist``, with the spares excepted by their
       prefix, and the goals add ``cells_resized`` 0.
     - ECO 2 level ``frozen`` and ``goals``
   * - S4
     - The floorplan check fails ``scan/coverage`` and the chain script
       stops on 176 spare flops that are on no chain; leaving out every
       ``spare_`` flop would also pass a used spare that is on no chain.
     - medium
     - Both scripts leave out a ``spare_`` flop only while its outputs are
       open, and fail on a used spare off every chain.
     - floorplan check and scan shift on the 1.2 layout; ``make
       test-check-eco2-scan`` (a stitched spare passes, one with its output
       connected must fail both scripts)
   * - S5
     - A module beside a port register's leaf invites a later fix to hang a
       flop there, which shifts the port registers' latency that the views
       and the neighbour's chain timing assume.
     - medium
     - Spare flops join a permitted leaf now, modules keep out of the port
       register rows, and the spare list names each flop's leaf.
     - ``make check-eco2-clock-pins`` with three must-fail copies (a port
       register's leaf, a gated leaf, a fabric leaf); spare check rule (g)
   * - S6
     - A module of 16 cells against a count of about a dozen; a goal on
       ``cells_added`` needs one figure.
     - low
     - 88 modules of 16, 1,408 cells, fixed in the specification.
     - ECO 2 level ``goals`` (``cells_added`` 1,408 as minimum and
       maximum); spare check rule (a)

Release 1.3 (ECO 3)
-------------------

The plan for the metal-only change was read against the requirements, the
interface, the integration notes, the chain RTL, ECO 1's patch and the 1.2
spare list before the stage was written (M1 to M4). No flow was run for
the reading.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - ECO 1's rule applies every ``eco/*.patch``. A line-tag patch there
       gives ECO 1's synthesis a 15th new register, its derivation stops on
       the expected 14, and even past that the rebuilt 1.1 layout misses
       its checksums, so ECO 2's guard stops and the sign-off of releases
       1.1, 1.2 and 1.3 fails.
     - high
     - ECO 3's patches go in ``eco/line_tag/``, which ``eco/*.patch`` does
       not match; ECO 3's copy applies ECO 1's patches and then its own.
     - ``--only lock`` and ``make test-eco2-start`` in CI; the fresh-clone
       ``make signoff`` of all eight levels
   * - M2
     - Derived as ECO 1 was, the new select term changes the next state of
       ``bound_tag`` and the eight ``desc_tag`` entries, 144 registers, each
       with its own cone: far more cells than the spares hold, and a goal
       taken from the stage's own change list would pass a reroute of 300
       nets.
     - high
     - An edit at the net that decodes point 0 for the tag select, found by
       its function in the 1.2 netlist, with three spare gates and one spare
       flop of module 60; the ten nets to route again are counted in the
       specification before the stage ran.
     - ECO 3 level ``frozen``, ``goals`` (``nets_rerouted`` at most 10,
       no cell added, removed, moved or resized) and ``equiv`` against the
       resynthesized 1.3 RTL; ``make test-eco3-plan`` (the plan stops on
       another count of tag registers) and ``make test-eco3-edits``
   * - M3
     - The chain runs on the registered core reset. A strobe sent 5 edges
       before the first edge that samples ``core_rst_n`` high is lost, so a
       resumed line meets the 32-cycle rule and still carries tag 0.
     - medium
     - The interface says a strobe counts only from the second edge after
       ``core_rst_n`` rises, as a word on ``chain_in`` does.
     - bench ``core_reset`` on the ECO 3 level (strobes during the reset, at
       the last reset edge and at edges 1, 2 and 3 after it)
   * - M4
     - The 1.2 integration notes say the chip's test patterns stand, but
       the used spare flop joins a core chain, and 1.2 patterns fail on
       every shift through it.
     - low
     - The integration notes name chain 10 and its new length, 1,010
       flops, and say that its patterns must be generated again.
     - scan shift through all 16 chains in ``make eco3-checks``; ``make
       check-eco3-chains`` holds chain 10 to the length in the notes

Release 1.4 (1.5 GHz grade)
---------------------------

The plan for the 1.5 GHz grade was read against the requirements, this
specification, the interface, the integration notes, the functional SDC,
the sign-off configurations, the pair's run records, the pin order and the
bench's clock setup before the grade was built (G1 to G4). No flow was run
for the reading.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The reset hop was derived as 740.7 - 22 - 75 - 15 = 628.7 ps, about
       590 ps after the derate, and two block widths (695 um) took about
       530 ps on the pair. At 666.6 ps the same sum is 554.6 ps, about
       527 ps after the derate, which is 3 ps short before the taps' error
       of 15 ps early to 7.7 ps late on the 1.35 GHz pair, so the grade's
       pair misses setup on its reset hops.
     - high
     - The grade's pair builds its reset stages with faster repeaters or
       shorter hops and times its longest hop with the taps' measured
       error. The integration notes give the built stages, the hop length,
       the stage count for a row of eight and the edges on which the
       chain's and timestamp's sources start.
     - ``rinjani_pke_pair_1500`` sign-off ``slack`` at SS and FF; the
       integration notes read against the pair's built stages
   * - G2
     - At 1.35 GHz the pair's south port buffer and strip wire took 21 to
       36 ps between the pair's spectrum ports and the block pins, paid from
       about 33 ps of the block's spare slack on ``spec_first``. A grade
       block that closes ``spec_first`` at +10 ps passes its own sign-off,
       and the grade's pair then misses by 12 to 26 ps on all 201 spectrum
       inputs.
     - medium
     - The grade closes its spectrum inputs and ``spec_ready`` with at
       least 25 ps of setup slack at SS inside the block, checked from the
       block's own paths, and the pair's run judges the sum.
     - ``make check-grade-spectrum-margin`` and its must-fail case ``make
       test-check-grade-spectrum-margin``; ``rinjani_pke_pair_1500``
       sign-off ``slack``
   * - G3
     - 1/1.5 GHz is 666.67 ps. Written 666.7 ps, the throughput goal gives
       256 x 64 / (1,024 x 0.6667 ns) = 23.9988 Gpixel/s, under 24.0. The
       release 1.3 design description runs all 12 bench runs at the
       bench's default of 0.7407 ns, so the grade's core clock at 3.75 times
       the fabric clock is never simulated.
     - medium
     - The period is 666.6 ps (0.6666 ns) in the limits, the SDC and the
       crossing bound, rounded down as 740.7 ps was (24.0024 Gpixel/s). The
       grade's own design description passes ``+period_ns=0.6666`` to every
       one of release 1.3's bench runs, with the bench locked.
     - ``rinjani_pke_1500`` sign-off ``goals``; its ``bench`` and
       ``gatesim`` items, whose logs print the core period
   * - G4
     - The pin order's budget column is the functional SDC's delay outside
       the block, 458 ps on the 163 chain and timestamp outputs. The
       grade's SDC gives 384.6 ps, so a rebuilt pin order differs from
       release 1.0's on 163 lines, and one copied from release 1.0 tells the
       chip 458 ps, 73 ps more than the grade is built for.
     - medium
     - The pin order keeps release 1.0's edge, offset, layer, direction and
       clock columns, and its budget column carries the grade's figures. The
       LEF stays equal to release 1.0's byte for byte.
     - the grade's ``[[rebuilt]]`` rows for its views and LEF; ``make
       check-grade-pin-order`` and its must-fail case ``make
       test-check-grade-pin-order``

Release 1.5 (crossing words)
----------------------------

Two faults of the fabric/core crossing were seen in RTL simulation of the
releases in the field, 1.3 and 1.4 (X1, X2). The fix and its tests were
then read against the crossing rule, and the reading found that the bench
alone could not show one of the faults (X3).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - A staged read whose acknowledge has left the core when a core reset
       begins answers OKAY, and the fabric loads ``MEM_DATA`` from the read
       word that the reset has cleared. A reset 5 to 12 core cycles after
       the core read the memory gives all zeros.
     - high
     - The read word has no reset and changes only when the core takes a
       command or finishes a read.
     - the ``core_reset`` run's staged read under a core reset from each
       core cycle of the command, at four clock phases;
       ``make check-crossing-hold`` and its must-fail case
   * - X2
     - A fabric reset one fabric cycle after a request toggle clears the
       staged command, the staging words and the configuration word before
       the core loads them. A staged write can then write a word that no
       command named, and the core can take a mix of old and reset
       configuration fields.
     - high
     - The fabric clears these words only at its reset's third edge, after
       the core has loaded them or seen the reset.
     - the ``fabric_reset`` run's staged and configuration writes under a
       fabric reset from each fabric edge after the toggle, at three clock
       phases; ``make check-crossing-hold`` and its must-fail case
   * - X3
     - The bench reads the ports alone. At zero delay a staged write whose
       command the fabric reset clears becomes a read of target 0, address 0,
       which no port shows, so on the unpatched RTL the ``fabric_reset``
       sweep fails through its configuration writes only.
     - medium
     - A checker bound to the crossing unit in RTL runs fails when a word
       that a toggle announces changed within one core period before the
       edge that loads it, which also covers every path delay within the
       crossings' bound.
     - ``make check-crossing-hold`` on both grades, and ``make
       test-check-crossing-hold``, which must name the changed word on the
       unpatched RTL of both
