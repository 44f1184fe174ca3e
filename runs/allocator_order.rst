=====================
Allocator grant order
=====================

A fault in the allocator's grant pointers passed every test that ``make ci`` ran at commit
ce67ce5. The bench's run credit_withhold now has a phase that catches it at the ports, and
``make bench-bad`` plants it and expects that run to fail.

Fault
=====

In ``rtl/top_allocator.sv``, line 118, the reset condition of each channel's grant pointer is
inverted (``if (!(!rst_n))``). Out of reset the pointer is then loaded with its start value in
every cycle, so each channel grants the first requesting slice from slice 2c every time, a fixed
priority, in place of moving one past the granted slice. No check of the bench looked at the
order in which slices reach a channel, and under the fixed priority every request still left in
time, with responses of the right values in the right order and every count and rate within its
check.

Test
====

The phase (``channel_round_robin`` in the bench) follows the stream of credit_withhold:

- Channel 0 keeps its request credits (the L2 model takes nothing on it), and every unit sends 16
  requests to new pages of channel 0 in format 2, which the run keeps uncompressed, so no
  metadata request goes to another channel.
- After 400 cycles the channel must have taken exactly its 4 requests. By then each slice's queue
  for channel 0 is full and its other queues are empty, which the ports do not show.
- The channel then takes requests again. The bench records the slice number of each request on
  ``l2_req_data`` of channel 0 and requires the first 120 after the release to come in turn, slice
  0 after slice 7. Each slice has at least 15 requests left at the release, so every slice
  requests the channel at each of those 120 grants, and round-robin gives exactly that order.
- All 124 requests after the release must arrive.

*Asahikawa-TLB interface*, section Ordering and collisions, states the rule in these terms.

Runs
====

Both made on the machine with the bench of this change, ``+period_ns=1.176``:

=============================  ===================================================================
RTL                            credit_withhold
=============================  ===================================================================
ce67ce5                        BENCH PASS; the 128 requests of the phase on channel 0 came in turn
                               from slice 4 on (seen with ``+trace_l2``)
ce67ce5 with the fault         BENCH FAIL: request 1 of the release came from slice 0 after slice
                               0, 112 of 119 out of turn
=============================  ===================================================================

On the faulty RTL the runs smoke and workload still pass; the others were not run on it.
``make bench-bad`` builds the bench from the RTL with ``tests/cases/allocator_pointer_held.sed``
applied and passes only when credit_withhold ends in BENCH FAIL with "out of turn". It was also
run on two bad cases of its own: a script that changes no line, and a case naming a run that
passes; it failed on both.

The phase adds about 700 cycles to credit_withhold (5,433 cycles against 4,757). The bench still
has twelve runs in sign-off, and ``make ci`` runs ``make bench-bad``.

Sign-off
========

Run R14 is ``make signoff THREADS=8 SIGNOFF_JOBS=12`` on a clean checkout of commit 7f4261e, which
adds this check, in an empty build folder, with ``--record``; it took 42 minutes. Sign-off's
bench, gate-level simulation (the synthesized and final netlists, each from three random starts
and from all ones), coverage and mutant checks ran the new phase at both levels. Both levels give
SIGNOFF PASS, and the figures that ``--record`` wrote to ``runs/signoff.csv`` are R13's to the
last digit, so that file did not change. The own checks give R13's results: all pass but the
stage margins at the clock tree stage of both levels (69.2 ps against 55 ps at the slice on 47
endpoints, 93.1 ps against 80 ps at the top on one). The local run of ``.ci/run`` on a clean clone
of 7f4261e passed in 12 minutes 14 seconds.

