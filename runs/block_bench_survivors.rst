Bench survivors of the block
============================

The second whole sign-off of ``rinjani_pke`` (``full2``) left four mutants
that no bench run caught::

    all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
    control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)

We added stimulus for three of them to existing runs, so the bench keeps its
eleven runs. The fourth cannot show at any port. The RTL was not changed.

Survivors and fixes
-------------------

**Lane 12's fraction product (mutant 28).** The mutant holds bit 5 of
``scaled_level3[0]`` at 0 where it enters the final sum row of the 16 x 8
candidate product. We ran every fraction against every amplitude below
65,520 through a bit-exact copy of the compression tree. The candidate
changes in 16,380 cases, all with a fraction ending in binary 11 and
``n x f`` one above a multiple of 256, and it then drops by one. The
exact-threshold spectra draw fraction and amplitude at random, so a lane
meets such a pair about once in 1,024 spectra, and lane 12 had 24 of them.
The threshold run now loads point 48 with a gain of 0.25 in beat 2, so that
``n = r - d`` there. It sets four fractions of the form ``4k + 3``, and in
each of the 16 lanes it sends a beat 2 peak whose product is one above a
multiple of 256, followed by the peak pairs at the threshold and one above
it. All 64 spectra hit the aimed product.

**Test enable of a capture gate (mutant 12).** With ``SE`` of macro 4's
capture gate held high in functional mode, the capture register loads the
macro's read data in every cycle. That data changes only after a staged
access to the macro, which takes one of the three cycles between lane reads.
Whichever it takes, the last of the word's four beats uses the held word
after it. The registers run made one staged read and one identical rewrite
of macro 4 during realistic traffic, and the wrong dark and gain values that
lanes 8 and 9 got for a beat or two changed no word. The run now reads a
word of point 41 (dark 2000, gain 1.0) from each of the eight macros twice,
at full rate, while point 40 carries domes at pixel 7 of beats 3, 7, 11 and
15. Each dome window spans lanes 0 to 14 of the last beat of a calibration
word.

**Peak point entries of the centroid queue (mutant 108).** The mutant holds
``u_tracker.peak_valid`` at 1 in the write enable of ``queue_point``, so the
entry at the queue tail takes the tracker's last peak point in every cycle.
The tail entry holds an unread peak only while eight peaks are queued. Full
spectra put at most eight peaks into any 16 beats, and the centroid reads one
every two cycles, so the queue stays short of eight (five at most in the
other runs). Cut spectra of four beats, each with a peak in every beat, fill
the queue at one peak a cycle. The framing run now sends four bursts of 23
such cut spectra of points 40 and 44, with a full spectrum of point 44 sixth
in each, its four peaks in beats 0 to 3, 4 to 7, 8 to 11 and 12 to 15. Seven
more peaks are queued behind its first peak before that peak is read, so the
mutant gives it point 40's coefficients.

**Reset value of the fraction snapshot (mutant 8).** Under this mutant
``u_spec_in.beat_fraction`` resets to 2 instead of 0. No port can show it.
The snapshot is loaded at the edge that takes beat 0, and the same edge sets
the beat's valid bit. A beat with ``spec_first`` low is dropped unless a
beat 0 opened its spectrum, and a core reset clears the valid bits. The
tracker takes lane candidates into its hold stage only with a valid beat, so
every candidate it compares was computed with a loaded fraction. The
sign-off's own proof did not show the mutant equivalent, and we attempted no
proof of our own.

Design fault found on the way
-----------------------------

The same burst with the full spectrum fifth instead of sixth makes the block
itself fail. Its last peak is overwritten in the queue before it is read, and
the word carries a wrong fourth distance. On the unchanged RTL this happened
in three of the four bursts (peaks in beats 4 to 7, 8 to 11 and 12 to 15),
for each of three random-start settings of the simulator::

    BENCH FAIL word mismatch on chain_out: got 1662028feea854fa106af5f04af1f5a7 (... d3 -1136556 ...)
        for point 40 (full spectrum with peaks in beats 4 to 7 inside a burst, ...) expected
        1662028ffe2df0fa106af5f04af1f5a7 (... d3 -119312 ...)

A probe of the RTL simulation showed the queue count reaching 15 in such
bursts, against eight entries. The entries overwritten are mostly those of
cut spectra, whose distances are dropped, which is why only a full spectrum
placed as above shows it. The interface contract does not limit how often
spectra may be cut, and it gives every full spectrum its distances, so this
is an open fault of the frozen RTL or a missing limit in the contract. It is
not in the bench as a run, because a run that fails with no mutant on would
stop the bench and mutant checks until it is listed. The variant is one line
of the framing run (``i == 4`` for ``i == 5``).

Results
-------

The before column is the whole run ``full2``. The after column is
``signoff run --only lock,design,bench,coverage,mutants`` (``block_bench_h2``)
on the same RTL and the same draw of 50 mutants::

    PASS  bench        15 of 15 items passed, 40 s
    PASS  coverage     3 of 3 items passed, 41 s
    PASS  mutants      2 of 2 items passed, 193 s
            note: survivor 8 (all): rtl/pke_spec_in.sv:127: bit 1 of a constant inverted in 'if (!rst_n) begin', in the logic of u_spec_in.beat_fraction (Yosys's $mux, pin A, bit 1 of 8)
    all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
    control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, all
     - 27 of 30 (90%)
     - 29 of 30 (96.7%)
   * - mutants caught, control
     - 19 of 20 (95%)
     - 20 of 20 (100%)
   * - survivors
     - 8, 12, 28, 108
     - 8
   * - runs that catch 12, 28, 108
     - none
     - ``registers``, ``threshold``, ``framing``
   * - lines, branches covered
     - 100%, 99.7%
     - 100% (1122 of 1122), 99.7% (354 of 355)
   * - bench check time, with its build
     - 601.7 s
     - 39.6 s
   * - longest run (``threshold``)
     - 0.35 s
     - 0.25 s

The times come from a shared machine under different loads and do not
compare. The uncovered branch is still the ``else`` at
``rtl/pke_ahb_regs.sv`` line 151.

Not checked
-----------

Gate-level simulation was not run, so the new stimulus has not been seen on
the synthesized or final netlist. The burst run sits one queued peak from the
fault above. Outside the sign-off command we ran it on the mutant netlist
with random starts of zeros, ones and random values and three simulator
seeds. It passed with no mutant on and failed with mutant 108 in all nine. A
change of the bench's timing around the burst can move it onto the fault.
