Design review
=============

The architecture plan was reviewed against the requirements before design work began. Each row
below is one fault the review showed with a concrete case, the change made to the plan, and the
test or run that covers it. Bench runs are named by their ``+test`` plusarg. Runs of a later stage
that do not exist yet are marked as not yet run.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 36 28

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A slice with four metadata misses on four channels takes the first beat of each fill,
       spends its fill credits and never gets a whole fill, so every channel buffer blocks.
     - Serious
     - Fills are never split. Credits count beats, the L2 sends a fill only with credits for
       all its beats, the top starts a fill to a slice only with credits for all of them, and
       both buffers hold 8 beats.
     - Bench run fill_whole. murphi/messages.m, whose split-fill variant deadlocks.
   * - A metadata fill rewrites the sector row of way w between a request's tag compare and its
       sector read, so the request returns another tile's size.
     - Serious
     - The fill clears the victim's valid flop, then writes the sector row, then writes the tag
       and sets valid. A request whose set was written while it was in flight looks up again.
     - Bench run fill_race. murphi/pipeline.m, whose tag-first variant returns a wrong code.
   * - With two entries kept for chained waiters, a translation entry with 8 waiters in 8
       uncached sectors holds the fill register while it waits for entries, and the block
       deadlocks at 16, 32 and 48 entries.
     - Serious
     - A translation fill installs and frees the fill path at once. The entry keeps the PPN
       and replays its waiters as entries free, and a waiter with no free entry stays in its
       row.
     - Bench run table_full at the chosen count of 24, and the slice bench of ``make
       slice-bench`` at 16 and 24. murphi/messages.m, whose held-fill-path variant deadlocks.
   * - The one-port waiter SRAM is written at T2 and at M2 in the same cycle, so the pattern
       metadata merge, metadata merge, translation merge, translation merge gives 2 requests in
       3 cycles.
     - Serious
     - Every miss-table action happens at M2, and a translation miss rides to M2 as a slot.
     - Bench run workload, with that pattern in the throughput window. murphi/pipeline.m.
   * - With channel 1 out of request credits, every slice's request pointer stops on channel 1
       and channels 0, 2 and 3 go idle.
     - Serious
     - A slice requests the first non-empty queue whose channel holds a request credit.
     - Bench run credit_withhold.
   * - A page is invalidated while its miss is out, and a request accepted after the invalidate
       merges into the old entry and gets the old PPN. Sector and all invalidates mark nothing,
       so an old fill installs stale codes.
     - Serious
     - An invalidate marks every matching entry of its kind, or every entry for an
       invalidate-all. A marked entry stops matching, and its fill answers only the waiters it
       has and never installs.
     - Bench run invalidate, for page, sector and all between a miss and its fill.
       murphi/messages.m, whose variant without marks returns a stale code.
   * - A core reset alone clears the block's credit counters while the L2 keeps its own, so a
       channel stops or the L2 request buffer overflows, and an old fill lands in a new entry.
     - Serious
     - ``rst_n`` ends both sides of every credit loop. The texture units and the L2 channel ends
       share it and drop what is in flight, as the integration notes state.
     - Bench run reset_core, in mid-traffic with full channel buffers and with an access in the
       first cycle after the reset. murphi/messages.m, whose one-sided reset variant overruns a
       request credit.
   * - A held request keeps a match to a full entry that is freed and reallocated for another
       sector, then joins it. A request held in M1 keeps an old tag read while a fill replaces
       the way.
     - Serious
     - An entry frees only when no request in T1 to M2 matches it, and the free clears those
       matches. A held stage reads again, and a request whose set or entry changed looks up
       again.
     - murphi/pipeline.m. Bench run fill_race.
   * - The outline gave 60% utilisation with halos counted, or 74% by sign-off's count, instead
       of 53%, and the east macro stack needed up to 123.6 um against 120 um.
     - Serious
     - Utilisation is the cells and taps over the core less macros and halos. The slice is
       about 112 x 118 um and the return SRAM stands beside the sector SRAM.
     - checks/floorplan_check.tcl at every placement. The outline is recomputed at RTL freeze.
   * - Above 32 entries, 8 waiters per entry need 384 rows, but the waiter macro has 256.
     - Serious
     - Above 32 entries the waiters come from a shared pool of 256 rows with a free list, at
       most 8 per entry, and a merge waits while the pool is empty.
     - The trial synthesis record in runs/ that sets ``MISS_ENTRIES``. Bench run table_full
       exhausts the pool if the count is above 32.
   * - The limits' cell counts are twice the estimates, and sign-off allows 1.5 times that.
     - Serious
     - No change. The planned size is set at twice the estimate because synthesis settings alone
       move the count by half. The placed count is held to 27,000 and 16,000 by the project's
       own script.
     - The trial synthesis record in runs/.

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 36 28

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - With a miss at the head and hits behind it, completion waits until all 128 return slots
       are taken.
     - Minor
     - Completion wins the return write port and a hit waits one cycle at R1.
     - Bench run workload.
   * - A ninth request to a missing page has nowhere to go.
     - Minor
     - It takes a linked overflow entry with the same key, which sends no L2 request.
     - Bench run table_full, with more than 8 requests to one missing page and to one missing
       sector. murphi/messages.m and murphi/pipeline.m.
   * - SRAM outputs and matches go stale through a stall, and the stock models drive X while
       the enable is low.
     - Minor
     - A held stage keeps its SRAM enabled and redoes its match.
     - murphi/pipeline.m.
   * - The stock SRAM models OR writes in, one is an empty stub, and the 1R1W register file has
       a one-port model.
     - Minor
     - The project writes its own models behind the wrappers.
     - Sign-off check macros, on LEF, Liberty and model pins.
   * - The throughput window could not show merged misses over a long run.
     - Minor
     - Two figures, ``requests_per_cycle`` over at least 100 cycles with fills held and
       ``sustained_requests_per_cycle`` over at least 2,000 cycles with fills at a stated L2
       latency.
     - Bench run workload.
   * - A clock gate can hide a synchronous reset or an invalidate-all from idle entries and sets.
     - Minor
     - The enable of every gate includes them.
     - Bench runs reset_core and invalidate, on idle entries and sets.
   * - A descriptor can change under requests in flight.
     - Minor
     - One 32-bit write per descriptor, and the mode is captured at intake.
     - Bench run descriptor.
   * - A core reset clears the descriptors.
     - Minor
     - The specification states it, and software writes them again.
     - Bench run reset_core checks the reset values.
   * - Four fill credits are fewer than the 6-cycle credit loop needs.
     - Minor
     - 8 credits and 8-beat buffers.
     - Bench run workload, in its sustained window with fills.
   * - The top's registers could skew against the slices at FF.
     - Minor
     - The top's registers take taps at the same tree depth as the slice pins, and skew is
       measured at SS and FF.
     - The project's skew script at both corners, not yet run.
   * - Four scan chains per slice would exceed 1,000 flops each.
     - Minor
     - Six chains per slice.
     - checks/floorplan_check.tcl for the chains, and the scan shift simulation, not yet run.
   * - The slice's texture-port budgets equalled the top's.
     - Minor
     - 560 ps at the slice.
     - Flat timing across the hierarchy, not yet run.
   * - The IR-drop split gave the top too little.
     - Minor
     - 2.5% for the top and 0.5% for the slice, with bumps modelled as pads on the M9 straps.
     - Sign-off check ir at both levels.

Second review
-------------

A second reading of the plan against the requirements gave six more cases. Each got a directed
test or a timing check on the design as it stood. Sections 1, 2, 3 and 5 of the bench run review
cover the first, second, third and fifth, and the merged-miss window of the bench run workload
covers the fourth, which the redesigned waiter path closed.

.. list-table::
   :header-rows: 1
   :widths: 28 10 34 28

   * - Failing case
     - Outcome
     - Fix or reason for none
     - Covered by
   * - A new request that finds the miss table full holds M2, so the replays that would free
       entries can't pass, and the slice hangs.
     - Held already
     - A new request leaves the skid buffer only while enough entries are free for every
       allocation ahead of it and the chained waiters' reserve. It never reaches M2 without an
       entry, so replays always find M2 free of it.
     - Bench run review, section 1: 40 uncached pages with uncached metadata in one slice, with
       fills held until the table is full and with fills flowing at an L2 latency of 60.
   * - A filled translation entry keeps its PPN in its key flops, which can equal another page's
       number, so a request for that page joins it and gets the wrong PPN.
     - Held already
     - A filled translation entry is left out of the key match. A request that matched it before
       the fill still joins it.
     - Bench run review, section 2: page 0x00001000 maps to PPN 0x002000 and page 0x00002000 to
       PPN 0x003000, with requests for the second page around the first page's fill.
   * - An invalidate reads the set before a fill installs and marks the entry after, so the old
       translation survives. A request just behind the invalidate matches the entry before the
       mark and joins it.
     - Held already
     - An install write is skipped while an invalidate of the same page, sector or everything is
       between T1 and M2. The request behind the invalidate was accepted before ``inv_ready``
       rose again, and the interface allows it the old value.
     - Bench run review, section 3, with the fill's release swept around the invalidate for
       page, sector and all invalidates, counting old and new values before and after the rise.
   * - The one-port waiter SRAM takes a write and a read for every merged waiter, so merged
       metadata misses with fills flowing reach about half a request per cycle, and the
       throughput window holds its fills.
     - Fixed
     - Metadata waiters are packed four to a row through a staging register, a merged miss
       writes its response at R1 with size 15 as a marker, and completion writes the sizes into
       flops, so a merged waiter costs a quarter of a write and a quarter of a read. The new path
       had its own review below.
     - Bench run workload, its merged-miss window with fills at an L2 latency of 60: 8.000
       requests per cycle for the block, against 2.560 before the change and the goal of 7.0.
   * - The invalidate handshake only accepts. A request accepted after it can still hit the
       old entry while the invalidate waits for a pipeline slot, and older waiters return the
       old PPN later, so no port tells software when the old page is out of use.
     - Fixed
     - ``inv_ready`` rises again only after every slice has applied the invalidate and answered
       every request it accepted up to the invalidate's arrival.
     - Bench run review, section 5: responses held back on one unit and a full request queue
       on another, and no earlier request unanswered at the rise.
   * - The 90 ps between the top's and the slice's texture-port budgets can't hold the clock's
       delay to a slice, and the slices' hold checks don't see the same offset.
     - Partly wrong
     - Budgets at both levels count from the mean clock arrival at the registers, so the common
       delay to a slice cancels. The offset of a slice's registers from the top's mean was real
       (up to 150 ps). Delay buffers on each slice's clock pin now bring it within 15 ps, and
       the slice's texture ports take a -50 ps minimum delay so that its own hold cells cover
       the offset.
     - The top's sign-off timing in both modes, and the skew check through the hierarchy.

Review of the waiter path
-------------------------

An independent reading of the requirements and of the first specification of the packed waiter
path gave fourteen cases. We judged each against the design as it now stands, with metadata rows
as a stack and sizes in even and odd banks. Every high and medium case got a directed section in
the bench run review, except the two rates, which are measured by the listed run review_rates.

.. list-table::
   :header-rows: 1
   :widths: 28 8 36 28

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A request accepted just after an invalidate reaches the slice enters T1 behind it, hits
       the old translation or joins the sector's entry before the mark, and is answered with the
       old value after ``inv_ready`` has risen.
     - High
     - Held, and fixed. When the invalidate passes M2 the slice raises its count of older
       requests to every request that has left the skid buffer, so each request that can still
       see the old value is answered before done. Requests still in the skid buffer see the new
       state and are not waited for. The interface now says that only a request answered
       before the rise may carry the old value.
     - Bench run review, section "requests behind an invalidate": page and sector invalidates
       with a miss and a request behind it at offsets that sweep the invalidate's passage.
       Before the fix a page invalidate left one old translation after the rise. The sector
       case did not show the fault in this sweep.
   * - A request that matched a full entry reaches M2 after completion has answered the entry's
       waiters, and its overflow entry is never completed.
     - High
     - Did not hold. A request in M2 that matches an entry of a fill in completion holds the
       free, its overflow entry is allocated as filled and as a member of the fill, and
       completion takes it from the staging register.
     - Bench run review, section "late joiners around a fill": one or eight waiters and four
       joiners from 4 cycles before the fill's release to 25 after it, with and without hits
       between them.
   * - Completion takes the staging register with a waiter that is still in S1 or S2, sets its
       flag before its R1 write, and the head read returns the slot's old response.
     - High
     - Did not hold. The take waits for the same S1 and S2 check as a row read. The
       specification now names the take in that rule.
     - Bench run review, section "late joiners around a fill".
   * - A hit bypasses into the output register while the head read before it is in flight or
       while the register is held, and a response is lost or sent twice.
     - High
     - Did not hold. The bypass needs the slot to be the head with its flag clear, no head read
       in flight and room in the output registers, and it sets no flag. The specification now
       states these terms.
     - Bench run review, section "bypass against a head read": hits behind metadata misses,
       with responses taken in every cycle, in 60% and in 25% of them.
   * - A core reset leaves completion, staging and the fill engine running, so stale sizes reach
       slots of new requests.
     - High
     - Did not hold. Every engine, the staging count, the replay buffer and the tag register's
       flags take the core reset. The specification now lists them.
     - Bench run review, section "core reset against completion": a fill released from 8
       cycles before the reset to 7 after it, and new misses after each reset.
   * - An entry frees before its tag write, so a second request to the sector allocates again
       and the sector is installed in two ways.
     - Medium
     - Did not hold. The fill's entries free only after the tag write or its skip. The
       specification now says so.
     - Bench run review, section "late joiners around a fill", which counts one L2 request
       per sector.
   * - A stream with one new sector in 8 requests and hits for the rest loses the set read, the
       tag write and the sector write to the pipeline, about 3 requests per install.
     - Medium
     - Held, and open. The bench measures 5.818 requests per cycle for the block against 7.0.
       Letting the set read and the sector write wait a bounded time for free cycles was not
       tried. The interface now states the loss.
     - Listed run review_rates, figure install_mix_requests_per_cycle.
   * - Requests that alternate between two missing sectors flush the staging register on every
       waiter, so completion is starved of the waiter SRAM.
     - Medium
     - Held, and open. The bench measures 2.641 requests per cycle for the block against 7.0.
       A second staging register, which the review proposes, was not tried.
     - Listed run review_rates, figure alternating_requests_per_cycle.
   * - The sector write may come while a request that hit the victim way with the old valid bit
       is still in M2 or S1.
     - Low
     - The design waits for such requests already. Step 2 of the install now says so.
     - Bench run fill_race.
   * - The free tag read is decided from the tag compare in M1, a path from the tag SRAM through
       the compare to its own enable.
     - Low
     - Held as a breach of the read-path rule. The design is unchanged, and the specification
       names the path. Its placed timing has not been checked.
     - Not checked.
   * - The reserve of entries for chained waiters was said not to be needed for progress.
     - Low
     - Wrong text. At least one reserved entry is required, and the specification now says so.
     - The message model's variant without the reserve, which must fail.
   * - A replayed waiter had no stated priority against T2.
     - Low
     - Did not hold. A buffered replay takes M1 and T2 holds. The specification now says so.
     - Bench run review, section "miss table full at M2".
   * - How a translation overflow entry gets its PPN and stops matching was not stated.
     - Low
     - The fill writes the PPN into every entry of the fill at once, and one allocated later
       copies it from the entry it matched. The specification now says so.
     - Bench run review, section "filled translation entry against another page".
   * - Two metadata fills to one set could read and write its tags out of order.
     - Low
     - Did not hold. The fill engine takes one fill at a time, so a set read always follows
       the previous tag write. The specification now says so.
     - Bench run fill_race.
