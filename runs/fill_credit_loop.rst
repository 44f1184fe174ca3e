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
