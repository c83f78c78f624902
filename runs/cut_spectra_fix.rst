Cut spectra in a burst
======================

The framing run sends bursts of 23 cut spectra of four beats, each with a
peak in every beat, with one full spectrum of four peaks inside the burst.
With the full spectrum fifth, the unchanged RTL gave it a wrong fourth
distance in three of the four bursts (peaks in beats 4 to 7, 8 to 11 and 12
to 15)::

    BENCH FAIL word mismatch on chain_out: got 19caa28feea854fa106af5f04af1f5a7
        (sat 0 ovf 0 cut 0 tag ce55 point 40 valid 1111 d3 -1136556 ...) for point 40
        (full spectrum with peaks in beats 4 to 7 inside a burst, ...)
    BENCH FAIL 3 errors

Cause
-----

A cut spectrum yields no distances, but the peaks it has already accepted
still go to the centroid. Spectra of four beats with a peak in every beat
therefore bring one peak a cycle, while the centroid takes one every two
cycles. A count probe of the simulation showed the eight-entry peak queue
reaching 13, so it wrapped and overwrote queued peaks. Most of those belong
to cut spectra, whose distances are dropped, and only a full spectrum placed
where its last peak meets the wrapped queue shows a wrong word.

The spectrum store relies on the same rate. Its four slots rotate by
spectrum, and a slot was assumed to be rewritten at least 64 cycles after
its own spectrum started. A run of four-beat spectra rewrites it after 16.
Cut spectra of a single beat would bring a peak every cycle without limit,
so no queue depth could cover them.

Fix
---

The spectrum input now lets beat 0 enter the pipeline at least 16 cycles
after the previous beat 0, so every spectrum, cut or not, takes the 16
cycles of a full one. A beat 0 that comes sooner can only be cutting a
spectrum. It is transferred and kept in the beat registers with the valid
low, ``spec_ready`` goes low from the next edge, and the beat enters 16
cycles after the cut spectrum's beat 0. The word reservation, the
configuration snapshot and the chain's descriptor still follow the transfer,
so the point word and line tag are those of the port. ``spec_ready`` remains
a register output. A full spectrum never meets the stall, and the workload
run still takes 64 spectra in 1,024 cycles.

*Rinjani-PKE interface* now gives the stall with its exact edges in section
Spectrum input, and *Rinjani-PKE specification* gives the bounds that the
store and the centroid rely on.

Results
-------

``signoff run --only lock,design,bench,coverage,mutants`` (``rtl_fix``)::

    PASS  bench        15 of 15 items passed, 51 s
    PASS  coverage     3 of 3 items passed, 52 s
    PASS  mutants      2 of 2 items passed, 249 s
            note: survivor 8 (all): rtl/pke_spec_in.sv:157: bit 1 of a constant inverted in
                  'if (!rst_n) begin', in the logic of u_spec_in.beat_fraction
            note: survivor 109 (control): rtl/pke_centroid.sv:55: u_tracker.peak_valid stuck at 1
                  in 'if (!rst_n) begin', in the logic of u_centroid.queue_point
    all      96.667 % (at least 85), 29 of 30 caught
    control  95 % (at least 70), 19 of 20 caught

The probe columns come from a copy of the bench built outside the project,
with counters added to the RTL copy. Over the 182 held cuts of the framing
run, ``spec_ready`` was low at exactly the edges that the interface gives.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - framing run
     - 3 word mismatches
     - BENCH PASS
   * - other ten runs
     - BENCH PASS
     - BENCH PASS
   * - most peaks queued (probe, all runs)
     - 13 (framing)
     - 5 (threshold), 4 (framing)
   * - least spacing of beat 0 (probe)
     - 1 cycle
     - 16 cycles
   * - lines, branches covered
     - 100%, 99.7%
     - 100% (1137 of 1137), 99.7% (361 of 362)
   * - mutants caught, all
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
   * - mutants caught, control
     - 20 of 20 (100%)
     - 19 of 20 (95%)
   * - synthesized cells, registers
     - 55,415, 15,424
     - 56,171, 15,430
   * - standard-cell area by Liberty
     - 34,650.7 um2
     - 34,727.9 um2
   * - synthesis worst slack, total negative slack
     - -41.4 ps, -2,457 ps
     - -63.0 ps, -9,615 ps
   * - worst slack of the layout estimate
     - -23.6 ps (``fabric_rst_n`` input)
     - -26.6 ps (``fabric_rst_n`` input)
   * - slack into ``spec_ready``
     - 118.8 ps
     - 80.1 ps
   * - four-state reset check
     - RESET X PASS
     - RESET X PASS

The before column for coverage and mutants is from *Bench survivors of the
block*, taken with the full spectrum sixth only, because the present
framing run fails on the unchanged RTL. Synthesis and the reset check ran
the same scripts on a copy of the previous commit and on the fixed RTL.

The synthesis slacks are estimates with ideal clocks and wires by fan-out,
before repair. The worst paths before and after are all in the centroid's
window, excess and divider stages, which did not change. The new logic
meets timing with room. The worst new endpoint is ``spec_ready``, whose
input path from ``spec_valid`` starts 330 ps into the cycle::

    Endpoint u_spec_in.spec_ready$_SDFF_PP0_/D, slack 80.1417
    Startpoint spec_valid, rising edge of core_clk
    Endpoint u_spec_in.start_held$_SDFF_PP0_/D, slack 242.2654
    Endpoint u_spec_in.start_wait[3]$_SDFFE_PP0P_/D, slack 193.7181
    Endpoint u_spec_in.beat_valid$_SDFF_PP0_/D, slack 196.0919

The rise in total negative slack comes from a different mapping of the
unchanged centroid, which synthesis chose for the whole netlist. In the
layout estimate the same change moved the centroid's divider from -7.8 ps
to +5.2 ps, so we read both as noise of the mapping and not as a cost of
the fix. A layout run will settle it.

Open items
----------

Mutant 109 survives again. It holds the write enable of the queue's point
entries at 1, so the entry at the tail takes the last peak point in every
cycle, which matters only while eight peaks are queued. The bench caught it
with the burst that filled the queue through the fault. The spacing now
applies to every beat 0, whatever the sender does, so no input queues more
than five peaks and the mutant cannot be seen at any port. The sign-off
command's proof did not decide it within its time. The control figure therefore falls
from 100% to 95%, above the limit of 70%. We left the queue at eight
entries.

Survivor 8 keeps its reason from the bench record. The fraction snapshot is
still loaded when beat 0 is transferred, which is never later than the edge
that sets the beat's valid.

The pair's bench (``signoff run --only lock,design,bench`` on the pair)
passes all its runs on the fixed block. The layout, gate-level simulation
and equivalence were not run. The bench does not check the stall's edges
itself. Its reference model needed no change, because it binds the
configuration and line tag at the transfer of beat 0 as before.
