===========================================
First testbench run on the full RTL
===========================================

The bench was brought up on a behavioural stand-in and then run on the full RTL, in the
simulator and in Verilator, which sign-off uses.
Nine of the twelve runs passed.

====================  ======  ====================================================
Run                   Result  Note
====================  ======  ====================================================
smoke                 pass    336 hit latencies checked, worst 8 cycles
workload              fail    second live L2 request for one sector
reset_core            pass
reset_reg             pass    848 hits checked, worst 8 cycles
invalidate            pass
fill_whole            pass
fill_race             pass
table_full            pass    30 translation entries at 32
credit_withhold       pass
descriptor            pass
random, seed 1        fail    sector invalidate never completed
random, seed 2        fail    sector invalidate never completed
====================  ======  ====================================================

From sign-off's bench check::

    fail run/test=workload: BENCH FAIL, after: ERROR cycle 1075: L2 channel 0: second live
         request 828000bfd6b0 from slice 0 for one key
    fail run/test=random,seed=1: BENCH FAIL, after: ERROR cycle 1429: invalidate of kind 1
         at 009087fa not completed after 300 cycles

Diagnosis
=========

- Deadlock. An invalidate enters the slice pipeline at T1 like a request. Slices 1, 2 and 5
  each held a new request at T1 that waited for free miss-table entries, so the invalidate
  never entered. While it waited, the miss table took no fills, so no entry freed. The fill
  buffers stayed full, every channel ran out of fill credits and every return slot filled.
- Second L2 request for one key. The key match took only entries with fewer than 8 waiters,
  so a request that met a full entry outside the forwarding window allocated a new primary
  entry and a second L2 request, where the plan asks for a linked overflow entry that sends
  none. Every response was still correct.
- The workload's figures in that run were ``requests_per_cycle 8.000`` and
  ``sustained_requests_per_cycle 2.638`` (L2 latency 24 cycles, 1 request in 64 missing in
  the metadata and 1 in 512 in translation). Waiter completion took about 4 cycles a waiter,
  which bounds the sustained rate.

The fixes are in the second RTL round.
