=============================================
Fill latency after the L2 fill port registers
=============================================

The L2 fill port registers took the workload run's sustained rate from 5.405 to 4.885 requests
per cycle for the block. We first took the drop for a short credit loop and traced both fill
loops in the RTL. The derivation is in *Asahikawa-TLB specification*, section Fill-buffer depth.
The slice loop is 7 cycles against 8 credits and does not contain the port registers. The
channel loop grew from 3 to 4 cycles against 8 credits, plus the L2's own turnaround.

Cause
=====

Neither loop binds. We ran the workload in the simulator with a monitor in a scratch copy of the
fill crossbar, which was not committed. In the 2,000-cycle sustained window 360 beats crossed the
four ports, no fill waited for slice credits and no channel head waited at all. A scratch run
with 16-beat channel buffers and 16 L2 credits gave 4.885 again (its check of 8 credits after
the drain failed, as expected).

The cost is latency. The port register delayed every fill by one cycle, and the workload's rate
depends on single cycles of the round trip, because the fill latency sets how many requests
merge into a pending metadata miss and pass through the one-port waiter SRAM. With the port
registers in and the L2 latency of the sustained window moved in a scratch copy of the testbench,
the figure is not monotonic in the latency:

====================  ======  ======  ======  ======  ======  ======
L2 latency (cycles)   20      22      23      24      25      28
====================  ======  ======  ======  ======  ======  ======
Sustained rate        5.521   5.413   5.405   4.885   4.974   5.261
====================  ======  ======  ======  ======  ======  ======

A scratch copy without the port registers also gave 5.405 at a latency of 24, the same figure
as latency 23 with them, so the registers cost one cycle of latency and nothing else.

Fix
===

The channel buffer offers a beat that arrives while it is empty to the crossbar in the same cycle
as its write (module ``top_fill_buffer``). If the crossbar takes it, both pointers step and the
count stays at zero. The port register still meets the port's budget alone, the channel loop is
back to 3 cycles whenever the buffer is empty, and the credits, depths and the slice are
unchanged. This adds no flop and a 74-bit two-way select in each of the four channels.

The select sits on the top's worst path at synthesis, which runs from a channel buffer's read
pointer through the crossbar's choice to another channel's pointers. ``make synth-translator``
with the slice's placed SS timing view from the last full build, before and after:

=====================  ==============  ==============
Synthesis of the top   Before          After
=====================  ==============  ==============
Cells                  21,135          21,661
Registers              6,767           6,767
Area (um2)             81,753.6        81,792.5
Estimated slack        +1 ps           +0 ps
=====================  ==============  ==============

Results
=======

``make bench`` in Verilator passed all 12 runs before and after the change. The workload run
after it printed::

    FIGURE requests_per_cycle 8.000
    FIGURE sustained_requests_per_cycle 5.405
    FIGURE cycles 3287

=========================================  ==========  ==========
Figure                                     Before      After
=========================================  ==========  ==========
``sustained_requests_per_cycle``           4.885       5.405
``requests_per_cycle`` (fills held)        8.000       8.000
=========================================  ==========  ==========

The four-state reset check (``make xcheck``) passed on the changed RTL.

Not run
=======

- Placement and routing of the top with the select. Synthesis met with no margin, and the
  routed top had +26.9 ps on R4, so the select must be confirmed on the next layout.
- Sign-off's mutant run. A mutant made by hand that drops the select's valid term passed all 12
  runs in the simulator with a rate of 4.885, because no run checks the sustained figure or the
  fill latency. It needs a better test. The mutant that drops the data select failed smoke and
  workload.
- The slice bench and slice synthesis, since the slice did not change.

What limits the sustained rate
==============================

The waiter path later brought the figure to 5.211. We measured the workload run at 0dd1f65 (RTL of
afce4bc) and at 01c9401 (the fill pass-through on the old waiter path) with a monitor on every
slice in a scratch copy of the testbench, which was not committed. ``tex_req_ready`` is
registered, so the monitor gives each cycle of the 2,000-cycle window with the ready low the
cause seen in the cycle before. That cause is either no free return slot or a full skid buffer,
and a full skid buffer is split by what kept its head out of T1. Both scratch builds reproduced
the bench's figures (5.211 and 5.405) and ended with BENCH PASS.

Cycles of the window at 0dd1f65:

=====  =======  ===========  ==========  ===========  ===========  ======  ==========
Slice  Ready    No return    Replay      Fill takes   Translation  Sector  Miss-table
                slot         takes M1    tag read     install      write   admission
=====  =======  ===========  ==========  ===========  ===========  ======  ==========
0      1,192    696          74          25           4            3       6
1      1,269    616          75          27           5            2       6
2      1,288    595          76          30           6            3       2
3      1,314    550          81          30           8            1       16
4      1,297    583          77          31           6            3       3
5      1,359    529          75          30           6            0       1
6      1,353    512          83          34           8            2       8
7      1,350    508          88          32           8            2       12
Block  10,422   4,589        629         239          51           16      54
=====  =======  ===========  ==========  ===========  ===========  ======  ==========

The unit offers a request in every cycle, so each ready cycle took one and the block's ready
cycles over 2,000 give 5.211. No cycle was lost to a full request queue or an invalidate.

The return slots run out. In 4,341 of the 4,589 cycles without a slot the fill engine was still
completing the waiters of an earlier fill, and in 3,448 of them the next fill was already waiting
in the slice's fill buffer. A unit's two walks cross into new sectors together, so two sectors miss
at once and their waiters alternate. This is the alternating mix of *Asahikawa-TLB
specification*, section Merged-miss rate. Each waiter flushes the staging register and takes a row
of its own (510 of 571 metadata rows per slice). Completion reads a row at most every other
cycle and only in a cycle without a row write from M2, and those writes held back 394 of its reads
per slice. The engine stays with a fill until its completion ends, which took 1,535 of the 2,000 cycles per
slice, so the head slot waits behind it and intake stops once all 128 slots are taken.

The old waiter path lost less to the slots but held S2 instead. Its completion read one waiter per
cycle and wrote each response into the return SRAM, whose one write port the pipeline then lost.
Means per slice:

======================================================  ==========  ==========
Cycles per slice (mean of 8)                            01c9401     0dd1f65
======================================================  ==========  ==========
Ready                                                   1,351       1,303
No return slot                                          211         574
Skid buffer full, S2 held by a completion write         346         0
Skid buffer full, replay takes M1                       45          79
Skid buffer full, fill takes the tag read               32          30
Skid buffer full, other causes                          15          15
Fill engine in completion                               1,069       1,535
Completion reads of the waiter SRAM                     683         542
======================================================  ==========  ==========

The new path removed the 346 held cycles but added 362 cycles without a slot, because completion
of single-waiter rows is slower than the old one waiter per cycle. Replays into M1 also took 34
more cycles, which we did not trace further. The block accepted 388 fewer requests in the window,
0.194 per cycle.

These changes should raise the rate. None was tried.

- Stage the metadata waiters of two entries, so that a unit's two walks still fill a row with
  four waiters. In this workload rows written and completion reads would fall to a quarter at best.
- Let completion read rows in consecutive cycles, so that a row of one waiter costs one cycle.
- Let the fill engine install the next fill while completion of the last one runs, so that the
  head's fill does not wait in the fill buffer.

More return slots only delay the point at which intake stops, and the miss table is not the limit
(at least 4 entries stayed free and admission cost 7 cycles per slice).

Not checked:

- The breakdown was measured only at the workload run's L2 latency of 24.
- No bench check holds the breakdown or the sustained figure, and the monitor was not committed.
