Protocol models
===============

The miss table's merge, chain and replay rules, the ordering of fills and invalidates, and the
credit loops are the slice's main protocol. We checked them in two Murphi models before the RTL,
at the smallest sizes at which requests collide. ``make model`` builds both with rumur, runs every
configuration below on 4 threads and fails when a configuration does not end as expected.

Message model
-------------

murphi/messages.m holds one slice, the top's fill path and two L2 channels as separate agents
that exchange messages. A request is accepted into a return slot, looked up in order, and either
hits or becomes a waiter of a translation or metadata entry. An allocation queues one L2 request
in the queue of its channel. The allocator grants a queue only while the channel holds a request
credit. The L2 reads memory when it sends the fill, into the top's channel buffer, and returns the
request credit. The top moves a whole fill into the slice's fill buffer when it holds slice
credits for all of its beats. The slice takes the oldest whole fill, installs it unless the entry
is marked, and frees the beats. A translation fill turns its entry into a replaying entry whose
waiters go on to the metadata lookup one at a time. A metadata fill completes its waiters and
those of its overflow entries.

The sector of a tile follows from its PPN and its offset in the page, so a remapped page moves
its tiles to the other sector. The environment can change one page mapping or one sector's codes
once per run, send one page,
sector or all invalidate at any time, and, in the reset configuration, assert one core reset.
The reset clears the slice, the top and the L2 channel ends together, as the specification
requires. A message that the receiving state does not expect stops the run with an error (a fill
for an entry that waits for none, an overrun of any buffer or credit counter, beats of one fill
that disagree).

.. list-table:: Sizes of the message model
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Return slots
     - 3 (2 with reset)
     - 128
   * - Miss-table entries, of which kept for chained waiters
     - 3, 1
     - 32, 2
   * - Waiters per entry
     - 2
     - 8
   * - Pages, sectors
     - 2, 2
     - 2\ :sup:`32`, 2\ :sup:`27`
   * - Sectors reached from one page
     - 2 from page 0, 1 from page 1
     - 8
   * - L2 channels, queue depth, request credits
     - 2, 1, 1
     - 4, 4, 4
   * - Channel buffer and slice fill buffer
     - 2 beats each
     - 8 beats each

Pipeline model
--------------

murphi/pipeline.m steps the slice one clock cycle per rule through T1, T2, M1, M2, S1 and S2
of the hit pipeline. It holds the translation set (2 ways), the metadata tag SRAM and valid flops
(1 set of 2 ways), the sector rows, 3 miss-table entries with 2 waiter rows each, and 3 return
slots. Each cycle the texture unit may offer one request, and the L2 may deliver the fill of any
entry whose request is out. Reads use the tables as they stood at the start of the cycle, and
writes take effect at its end.

The model has only the stalls and bypasses that the specification states:

- a held stage reads its SRAM again and redoes its match,
- allocations and waiter updates are visible to younger requests in T1 to M2,
- an entry is freed at the end of its fill, and the free clears the matches to it,
- a request whose set was written by a fill while it was in T1 to M2 looks up again,
- a metadata fill clears the victim's valid flop, writes the sector row, and then writes the
  tag and sets valid, each in a later cycle,
- a fill step that takes the tag port (the arrival and the row write, which stand for the fill's
  read of its set, and the tag write) makes the request entering the compare look up again,
  unless the request ahead of it has just missed on the same sector and, for the tag write, that
  sector is not the one being installed,
- a metadata waiter goes on through S1 and S2 and writes its address and tag there,
- completion runs beside the install from the fill's arrival on, answers the waiters that the
  fill's entries hold so far, and waits while one of them is still in S1 or S2,
- a replaying entry sends its next waiter into M1 in a cycle in which M2 writes nothing.

Two rules were added where the plan was silent, as described under findings.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Message model
     - Pipeline model
   * - Ownership
     - No page or sector has two entries with fills outstanding that are not marked. Every
       waiting request is in exactly one waiter row, of an entry of its own kind. An overflow
       entry follows a live primary with the same key.
     - The same, with every metadata waiter in the entry of its own sector and every
       translation waiter in the entry of its own page.
   * - Data
     - Every response carries the PPN and code current at memory, or the old value where the
       request was accepted before the covering invalidate completed.
     - Every response carries the code of its own sector. A sector is valid in at most one way.
   * - Order
     - Responses leave in the order in which the requests were accepted.
     - Completions go to slots that wait for one, only after the slot's address and tag are
       written, and slots leave in order.
   * - Deadlock
     - From every state a state is reachable in which every request is answered, the table is
       empty and every credit counter is back at its reset value. With a reset in the run, only
       states after the reset count.
     - From every state a state is reachable in which every request is answered and the table
       is empty.

Deadlock freedom is a rumur ``liveness`` property. It shows that the block can always drain when
the texture unit stops sending, and it does not show fairness under unbroken traffic.

The message model completes an invalidate once every slice has applied it. The block's
``inv_ready`` now also waits until every request accepted before the invalidate is answered,
which only moves the completion later. A request that the model counts as accepted after the
completion is therefore also one in the block, so the model's data property is the stronger one
and the model was not changed.

Results
-------

Every configuration that must pass passes, and every variant with a fault of the original plan
gives a counterexample. Counts and times are from ``make model`` on 4 threads on a shared
machine. The pipeline rows were run again on 3 threads after metadata waiters began to write
their responses at R1, and the message rows are from the run before that change, which left the
message model as it was.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Expected
     - Result
     - States
     - Time (s)
   * - messages, 3 slots
     - pass
     - pass
     - 3,534,843
     - 102
   * - messages, 2 slots, one core reset
     - pass
     - pass
     - 791,616
     - 20
   * - messages, fills split by beat
     - fail
     - deadlock
     - 310,538
     - 7
   * - messages, translation fill holds the fill path
     - fail
     - deadlock
     - 3,266,923
     - 97
   * - messages, invalidates mark no entries
     - fail
     - stale code
     - 95,362
     - 1
   * - messages, reset of the block alone
     - fail
     - request credit overrun
     - 12,418
     - 0
   * - messages, 2 entries with none kept for chained waiters
     - fail
     - deadlock
     - 214,414
     - 4
   * - pipeline
     - pass
     - pass
     - 248,118
     - 31
   * - pipeline, fill writes row, tag and valid together
     - fail
     - wrong code
     - 1,646
     - 0
   * - pipeline, M2 holds a new miss with no free entry
     - fail
     - deadlock
     - 247,894
     - 27
   * - pipeline, the tag write keeps the entering request's read
     - fail
     - sector valid in two ways
     - 4,626
     - 0
   * - pipeline, completion does not wait for the responses to be written
     - fail
     - completion before the response was written
     - 149
     - 0

Findings and decisions
----------------------

- **The entries kept for chained waiters are needed for progress.** The plan calls them a
  performance aid. With none kept, every entry can belong to a translation miss whose fill has
  arrived, each waiter then needs a metadata entry, and nothing is left to free one. We keep
  ``RESERVED`` entries (2 in the design, at least 1) that a request from intake never takes, so a
  replayed waiter can always allocate and metadata fills keep freeing entries.
- **A new miss that finds no free entry must leave M2.** If it holds M2, the replayed waiter in
  M1 behind it cannot reach M2, and that waiter is the only thing that can free an entry. We let
  such a request leave M2, keep its return slot, and enter T1 again ahead of new requests. The
  RTL has to keep the request word of each such request until it re-enters. The same applies
  when the L2 request queue of the channel is full, which the plan does not cover either.
- **S1 reads the sector SRAM before a fill writes it.** The macro has one port. A request that
  hit the victim way in the cycle before its valid flop was cleared reads the row at S1 one cycle
  later, so the fill's row write waits for a cycle in which S1 does not read.
- **Requests in S1 and S2 never need to look up again.** With the fill order above, the data
  check holds when only requests in T1 to M2 look up again, so the RTL can leave S1 and S2 out
  of that rule.
- **A waiter that joins in the fill's last cycle is completed.** The completion reads the waiter
  count after the M2 write of the same cycle. Without that forwarding the waiter would stay in a
  freed entry.
- **Freeing and matching.** The plan says both that an entry frees only when no request in T1 to
  M2 matches it, and that a free clears those matches. We free at the end of the fill and clear
  the matches in the same cycle. The requests that held them read the set after the fill's
  writes and hit.
- **A filled translation entry takes no new waiters.** A request to its page hits the installed
  line. If the line was invalidated, the entry is marked and the request allocates a new entry.
- **An invalidate pending at a core reset is complete when the reset ends,** because the reset
  empties every cache, table and channel in the loop.
- **The L2 reads memory when it sends a fill.** The invalidate ordering promise holds for any
  later read.
- **Completion must not overtake a waiter's own response.** A metadata waiter writes its address
  and tag at R1, two cycles after it joins at M2, while completion runs from the fill's arrival.
  A waiter that joins just before the fill would otherwise be completed before its slot holds an
  address. Completion therefore reads no waiter of an entry while one of that entry's waiters is
  in S1 or S2.
- **The tag write must take the read of a request to the sector it installs.** A request that
  keeps its read through the install misses on a sector that has just become valid, finds the
  fill's entry no longer taking waiters, and allocates a second entry, whose fill installs the
  sector in a second way. A request entering the compare during the tag write may keep its
  read as a known miss only for another sector.
- **A replay waits behind continuous hits.** A replayed waiter needs an empty M1, so under an
  unbroken hit stream it waits until the return slots fill and intake stops. This is a cost in
  throughput, not a deadlock, and the RTL may give the replay priority over T2.

What the models leave out
-------------------------

The message model leaves out:

- more than one slice, so allocator fairness between slices is not checked,
- replacement and eviction in either cache, which the pipeline model covers for metadata,
- more than one memory change and more than one invalidate per run,
- a core reset together with 3 return slots, since that configuration runs past five minutes,
- the second tile offset of page 1,
- descriptors, modes, the extent check and the register port,
- the layout of waiter rows, which the message model takes as one list per entry.

The pipeline model leaves out:

- invalidates, marks and resets,
- the L2 request queues, credits and fill beats (a fill arrives whole),
- the intake skid buffer and the return SRAM's write port,
- the staging register, the packing of metadata waiters four to a row and the size flops, since
  completion answers a whole entry at once,
- port conflicts on the translation and tag SRAMs, whose read-modify-write is taken as one write,
  and the fill's tag register, whose read the arrival and row steps stand for,
- known misses other than a second request to the sector just missed (translation misses,
  requests outside their extent and uncompressed requests, which read nothing),
- replacement in the translation set, since both pages fit in its 2 ways,
- the forwarding logic itself, since M2 takes the match from the entries as they stand.

Tests from the counterexamples
------------------------------

Each counterexample is a bench test. Entry, waiter and credit counts are those of the design.

**Split fills (fill_whole).** One texture unit sends four requests in consecutive cycles to four
tiles whose pages are cached and whose metadata sectors miss, chosen so that the four L2
requests go to channels 0 to 3. The L2 model holds the four requests until all four are queued
and then sends the four two-beat fills in the same cycles on all four channels. All four
responses must arrive with the right sizes, and every channel's fill credits must return to 8.

**Held fill path (table_full).** With the miss table filled by metadata misses except for the
reserved entries, one texture unit sends eight requests to one missing page, each to a tile in a
different uncached sector, then one request to a second missing page. The L2 model returns the
second page's fill right behind the first and holds every metadata fill for 50 cycles. All
requests must be answered in order once the metadata fills return.

**No marks (invalidate).** A request misses in translation and metadata for tile T, and the L2
model holds the metadata fill after reading the old codes. The L2 model's codes for T's sector
then change, a sector invalidate for it is accepted, and the held fill is released. After
``inv_ready`` rises again, a request to T must return the new size. The test repeats with a page
invalidate and a new PPN, and with an invalidate-all.

**Reset of one side (reset_core).** Requests miss until the L2 model holds four granted
requests of one channel, so that the channel's request credits are at zero. ``rst_n`` is asserted for 10
cycles with the L2 and texture-unit models reset by it. No fill or credit from before the reset
may arrive afterwards, every credit must be at its reset value, and a request in the first cycle
after the reset ends must be answered.

**No entry kept for chained waiters (table_full).** One texture unit sends ``MISS_ENTRIES``
requests to distinct missing pages, each to a tile whose sector is not cached. The L2 model
returns every translation fill before any metadata fill. Every request must be answered.

**Row, tag and valid written together (fill_race).** With both metadata ways valid, a request
to sector A is accepted in each of the 8 cycles around the arrival of a metadata fill for
sector B that replaces A's way. Each request must return A's size. The test repeats with the
victim chosen by each value of the replacement pointer.

**M2 holds a new miss (table_full).** Two requests miss in translation on two pages and take
every entry but the reserved ones. A third request to the second page follows one cycle behind,
and both translation fills arrive while it is between T2 and M2, so that it reaches M2 as a
metadata miss with no entry free while a replayed waiter waits in M1. Every request must be
answered.

**Completion before the response is written (not yet in the bench).** One texture unit sends
requests to one missing sector in consecutive cycles, and the L2 model returns the fill so that
its second beat reaches the slice while the last of them is in S1 or S2. Every response must
carry its own address and tag with the filled size.

**Install keeps the read (not yet in the bench).** One texture unit sends requests to one
missing sector in every cycle around the tag write of its fill, with the victim chosen so that
the other way stays valid. Every request after the install must hit, and the slice must send
one L2 request for the sector. A second L2 request for it is the failure.
