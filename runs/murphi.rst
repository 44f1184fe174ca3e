Protocol model runs
===================

We ran the message model and the pipeline model of the slice's miss protocol, with rumur
v2025.02.02 and its generated C compiled by ``cc -O2 -mcx16 -pthread``, on 4 threads of a
shared machine. The command is::

   make model

It writes each configuration to build/murphi with its constants replaced, builds it, runs it
under a 300 s limit and compares the outcome with the expected one. A configuration that times
out, crashes or prints no verdict fails the target, as does a fault variant that finds nothing.
We saw the target fail once on purpose by running the main message model with a 5 s limit::

   messages expected pass got timeout states none seconds none
   make: *** [murphi/models.mk:57: build/murphi/messages.result] Error 1

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Expected
     - Got
     - States
     - Time (s)
   * - messages
     - pass
     - pass
     - 3,534,843
     - 102
   * - messages_reset
     - pass
     - pass
     - 791,616
     - 20
   * - messages_split_fill
     - fail
     - fail
     - 310,538
     - 7
   * - messages_held_fill_path
     - fail
     - fail
     - 3,266,923
     - 97
   * - messages_no_marks
     - fail
     - fail
     - 95,362
     - 1
   * - messages_one_sided_reset
     - fail
     - fail
     - 12,418
     - 0
   * - messages_no_reserve
     - fail
     - fail
     - 214,414
     - 4
   * - pipeline
     - pass
     - pass
     - 137,463
     - 11
   * - pipeline_tag_first
     - fail
     - fail
     - 14,501
     - 0
   * - pipeline_m2_hold
     - fail
     - fail
     - 137,403
     - 12

Cutting the message model down
------------------------------

The first message model had every memory address change once, any number of invalidates, cache
evictions, separate L2 service and send steps, beat-by-beat moves through the top, and a core
reset, all at 3 return slots. It had explored more than 50 million states after 30 minutes and
was stopped. We cut it in steps and measured each one:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time (s)
   * - 3 slots, reset, every address changes once, evictions
     - above 50,000,000
     - stopped at 1,780
   * - 2 slots, reset, one memory change, one invalidate, whole fills in one step, no evictions
     - 1,668,108
     - 69
   * - 3 slots, no reset, at most one invalidate, page 1 at one offset
     - 3,534,843
     - 112

The reset is checked at 2 slots in a configuration of its own. What the cuts leave out is listed
in the specification, section Protocol models.

Counterexamples
---------------

- **messages_split_fill.** Two metadata misses go to channels 0 and 1. The top forwards the first
  beat of each fill, the slice's 2-beat buffer is full of halves, no fill is whole, and no credit
  returns. The liveness property is violated.
- **messages_held_fill_path.** Two requests to page 0 in two sectors and one to page 1 take both
  entries open to intake. The page 0 fill is held in the fill buffer while its waiters replay.
  The first takes the reserved entry, the second finds none, and the metadata fill that would free
  one cannot enter the buffer behind the held beat.
- **messages_no_marks.** The L2 reads a fill before memory changes, and the invalidate that
  follows clears the valid bit but marks nothing, so the fill installs the old value and a
  request accepted after the invalidate completed returns it. Which case the threads reach first
  changes from run to run. The last run found it for a page::

     Assertion failed: build/murphi/messages_no_marks.m:198.5-89: stale or foreign PPN

  and an earlier run for a sector::

     Assertion failed: build/murphi/messages_no_marks.m:200.5-89: stale or foreign code

- **messages_one_sided_reset.** A request is granted to channel 0, so the L2 holds it and the
  channel's request credit is zero. A core reset restores the block's credit but not the L2's
  buffer, and the L2's credit return then overruns the counter::

     request credit overrun

- **messages_no_reserve.** With 2 entries and none kept for chained waiters, two translation
  misses on two pages take both entries. After both fills, each waiter needs a metadata entry
  and none can free.
- **pipeline_tag_first.** A request hits way 1 at M2 in the cycle in which the fill for another
  sector writes row, tag and valid of way 1. It reads the new row at S1::

     Assertion failed: build/murphi/pipeline_tag_first.m:118.3-69: response carries another sector's code

- **pipeline_m2_hold.** Two translation misses take both entries open to intake. A third request
  reaches M2 after both fills as a metadata miss and holds there for an entry, while the replayed
  waiter that would take the reserved entry waits in M1 behind it.

Notes
-----

The threads stop at the first error, so the state counts of the failing runs change from run to
run. The tag-first variant stopped at 35,009, 7,395 and 14,501 states in three runs.
The passing runs prove drainability with rumur's ``liveness`` property, not fairness. The
models were not run at larger sizes. The pipeline model with a fourth sector (page 1 at both
offsets) passed once with 627,941 states in 69 s, outside ``make model``.
