===========================
Asahikawa-TLB specification
===========================

Asahikawa-TLB translates the texture requests of one shader cluster's 8 texture units.
A request carries a 48-bit virtual address and the coordinates and compression format of a 256 B tile.
The block returns the 40-bit physical address and the number of 32 B sectors to fetch for that tile, which it derives from a 4-bit compressed-size code kept in the tile's metadata.
Each texture unit gets its responses in request order.
Misses go to the L2 over four channels and come back as fills.
The GPU carries 12 of these blocks, one per shader cluster.

The block is built in ASAP7 for 850 MHz (a period of 1.176 ns) at SS, 0.63 V and 100 C.
It has two levels:

- The slice (module ``translator_slice``, sign-off level ``slice``) serves one texture unit.
  It is hardened once and placed 8 times in one row.
- The top (module ``texture_translator``, sign-off level ``translator``) holds the allocator, the request and fill crossbars, the spine pipeline, invalidation and the register port.

The block has about 232,000 placed cells and 40 SRAMs.
Ports, formats, registers and the outcome of colliding requests are specified in *Asahikawa-TLB interface*.

Slice
=====

Memories
--------

Each slice has five SRAMs from the platform's macros, each behind its own wrapper.
Valid bits and replacement state live in flops, so that a reset or an invalidate-all clears them in one cycle.
The two 64x256 macros have no write mask, so a fill writes a whole set by read-modify-write.
A fill replaces an invalid way if the set has one, and otherwise the next way of a round-robin pointer kept for each set.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Use
     - Macro (wrapper)
     - Organisation
   * - Translation cache
     - fakeram7_64x256 (``sram_64x256``)
     - 64 sets at va[21:16], 4 ways of 64 bits holding the tag va[47:22] and the PPN
   * - Metadata tags
     - fakeram7_64x256 (``sram_64x256``)
     - 64 sets at pa[18:13], 4 ways of 64 bits holding the tag pa[39:19]
   * - Metadata sectors
     - fakeram_256x128 (``sram_256x128``)
     - row {set, way}, 32 codes of 4 bits
   * - Waiter payload
     - fakeram_256x64 (``sram_256x64``)
     - row {entry, row}, up to 32 entries of 8 rows, each row one translation waiter or up to four metadata waiters
   * - In-order return
     - fakeregfile_128x64 (``regfile_128x64``)
     - 1R1W, one 64-bit response per slot

The platform's own behavioural models of these macros are not usable (writes are ORed in, one is an empty stub and the register file is modelled with one port).
We simulate with our own models, which keep the macros' module and pin names.

Intake
------

A request is sampled into the intake skid buffer and gets the next return slot.
Intake looks up the request's surface descriptor (selected by ``format``) and checks the tile against the descriptor's extent.
The descriptor's mode is captured here and travels with the request, so a descriptor write affects only requests accepted after it.

- A tile outside its extent is answered in order with size 0 and no lookup.
- A tile in an uncompressed surface (mode 0) is translated and answered with 8 sectors, without a metadata lookup.
- Every other request is translated and then looked up in the metadata.

Intake stops while no return slot is free, the skid buffer is full or the slice is in reset.

Hit pipeline
------------

Edges are counted from the edge at which the request is accepted.

.. list-table::
   :header-rows: 1
   :widths: 12 8 80

   * - Stage
     - Edge
     - Work
   * - IN
     - 0
     - request sampled into the skid buffer, return slot allocated, extent check
   * - T1
     - 1
     - translation SRAM read at set va[21:16], miss-table match on va[47:16]
   * - T2
     - 2
     - way compare, PPN select, hit or miss
   * - M1
     - 3
     - metadata tag SRAM read at set pa[18:13], miss-table match on pa[39:13]
   * - M2
     - 4
     - tag compare, way select, every miss-table action
   * - S1
     - 5
     - sector SRAM read at row {set, way}
   * - S2
     - 6
     - code select, size, response formed
   * - R1
     - 7
     - return write, or bypass to the output register (see `Return order`_)
   * - R2
     - 8
     - return read
   * - OUT
     - 9
     - output register

Hit latency is counted from the edge at which ``tex_req_valid`` and ``tex_req_ready`` are both high to the edge at which ``tex_rsp_valid`` and ``tex_rsp_ready`` are both high.
A hit whose slot is the head is written into the output register at edge 7 and is taken at edge 8, a latency of 8 cycles.
A hit behind older responses goes through the return SRAM (written at edge 7, read at edge 8, output register at edge 9) and is taken at edge 10 at the earliest.
The limit is 11 cycles without contention, and we keep the spare cycle for a register after an SRAM output in case placed timing needs one.

Three dependent SRAM reads (translation, metadata tag, sector) sit on the hit path.
Each read gets one cycle for its address and one for its output, as shown under `SRAM read paths`_.

A stage that is held keeps its SRAM enabled and reads again, and redoes its match in the cycle it moves on.
A metadata miss that joins or allocates an entry at M2 also goes on through S1 and S2, without a sector read, and writes its response without its size at R1 (see `Return order`_).
A fill never changes a set under a request that has read it and not yet used the result.
Such a request reads the set again, or the fill waits until the request has passed.
A fill takes an SRAM port from the pipeline, and a stage that loses its read this way is held and reads again.

Miss table
----------

The miss table has ``MISS_ENTRIES`` entries.
The plan allowed any count from 16 to 48, and trial synthesis set it to 24, which brings the slice nearest its 27,000 placed cells.
Entry e owns rows 8e to 8e+7 of the waiter SRAM, so the parameter ranges from 16 to 32, and 24 entries use 192 of the 256 rows.
Each entry holds a key in flops (a page va[47:16] or a metadata sector pa[39:13]), its kind (translation or metadata), a waiter count, an invalidated mark and a chain link.
A translation entry also keeps the PPN of its fill while it replays its waiters.
The fill writes the PPN into the key flops of the first entry and of every overflow entry linked to it, and all of them stop matching at that edge.
An overflow entry allocated after the fill copies the PPN from the entry it matched.

The rules are these:

- Both lookups match against every key in the cycle of their SRAM read (T1 and M1).
  A match names every live entry of the key, full or not.
  An entry marked invalidated never matches, and neither does a filled translation entry, whose key flops then hold its PPN and could equal another page's number.
  A request that matched the entry before its fill still joins it and takes the PPN from it.
- Every miss-table action happens at M2.
  A request that missed in translation at T2 rides on to M2 in its slot, so the waiter SRAM is written at one stage only.
- At M2 a missing request joins, as a waiter, the matched entry that has room, or allocates an entry and queues one L2 request.
- A request whose matched entries are all full (8 waiters each) takes an overflow entry with the same key, linked to the first.
  The overflow entry sends no L2 request and completes with the first entry's fill.
  A key therefore has at most one live entry with room, and its unmarked entries send one L2 request between them.
- A new request leaves the skid buffer for T1 only while enough entries are free for every allocation ahead of it and for the chained waiters' reserve, so a hit can also wait in the skid buffer while the table is nearly full.
  A request that waits there never holds a pipeline stage, so an invalidate enters T1 ahead of it.
  A new request therefore never reaches M2 without an entry, and replays, which free the entries, always find M2 free of it.
- A request that needs a place in a full channel queue waits at M2.
- Allocations and waiter updates at M2 are forwarded to the younger requests in T1 to M2, so that no page or sector ever has two live entries that are not marked.
- An entry is freed only when no request in T1 to M2 still matches it, and a free clears any match made in the same cycle.

Waiters
-------

A waiter's row depends on its entry's kind:

- A translation waiter keeps its whole replay payload (va[15:0], return slot, tag and mode, 45 bits) in a row of its own, row {entry, waiter}.
- A metadata waiter keeps only its return slot, its tile pa[12:8] and its mode (14 bits), since its physical address and tag are already in its return slot.
  Up to four metadata waiters of one entry share a row, which also holds their count less one in bits 57:56.

Metadata waiters are gathered in a staging register that holds up to three waiters of one entry.
A waiter that joins or allocates at M2 is added to it, and the staged waiters are written to the next row of their entry in two cases:

- with the three staged waiters and the new one, when the new waiter is the fourth;
- with the staged waiters alone, when the new waiter belongs to another entry, which then starts the staging register anew.

An entry therefore takes one row per four waiters when its waiters arrive together, and one row per waiter at worst, so its 8 rows always suffice.
A metadata entry's rows form a stack, counted in the same flops that count a translation entry's replayed waiters.
A write goes to the row above the top and completion reads the top row, so waiters can still join an entry that completion is working on.
A translation waiter is written straight to its row and leaves the staging register as it is.
Completion takes a staged row straight from the register (see `Fills`_).
The SRAM thus sees one write per four merged metadata misses, where it saw a write and a read for every one.

Fills
-----

A translation fill is one beat.
It installs the PPN in the translation cache at once, unless its entry is marked invalidated, and then frees the fill path.
The entry keeps the PPN in its key flops and replays its waiters into M1 from the waiter SRAM.
The replay reads one waiter per cycle in which neither M2 nor miss completion uses the waiter SRAM, and holds up to two read waiters in a buffer in front of M1.
A buffered waiter takes M1 ahead of the request in T2, which holds, so a unit that sends a request every cycle cannot starve the replay.
It reads ahead of the results at M2 and moves to another entry only when no waiter of the current one is in flight.

- A replayed waiter that hits in the metadata completes through S1 and S2 like a hit.
- A replayed waiter that misses in the metadata allocates or joins a metadata entry, which chains the two misses.
- A replayed waiter that finds no free entry stays in the waiter SRAM.
  The younger replays behind it (in M1, entering M1 and in the buffer) are discarded, and the replay starts again from that waiter once an entry frees.
  It holds neither the fill path nor a pipeline slot.
- Waiters of an uncompressed surface complete with 8 sectors as they replay.

The entry frees after its last waiter has left.
Two entries are kept free for chained waiters, and new requests never take them.
At least one such entry is required for progress.
Without it, translation entries can take the whole table, so that every replayed waiter finds no free entry while no metadata fill is outstanding to free one.
The message model's variant without the reserve finds this deadlock.

A metadata fill is two beats on consecutive cycles.
It writes the cache in three steps, in this order:

1. Clear the valid flop of the victim way.
2. Write the sector row {set, way}, once no request that hit the victim way is in M2 or S1.
3. Write the tag and set the valid flop, unless the entry is marked invalidated.

This order keeps a request that is between its tag read and its sector read from pairing an old tag with new codes.
The invalidated mark is checked at the install write, so an invalidate applied before that cycle keeps the fill out of the cache.

The fill engine works on one fill at a time and takes the next only after the last one's tag write, so the set read of a fill always follows the tag write of the fill before it.
The tag SRAM has no write mask, so the tag write needs the other three tags of the set.
From the cycle after it takes its first beat, the fill reads its set into an 84-bit tag register in any cycle in which the pipeline does not need the tag read.
That is the case when no request enters M1, or when the request entering M1 is one of these:

- a translation miss, a request outside its extent or a request to an uncompressed surface, none of which uses the result;
- a request to the same sector as the request in M1, which has missed in the tags or was itself known to miss.

The second case decides from the tag compare of the request in M1, so a path runs from the tag SRAM's output through the compare to its own enable in one cycle.
This breaks the rule under `SRAM read paths`_ and is left to the slice's placed timing to show.

A request whose read went to the fill passes M1 as a miss.
It cannot hit, since its sector was missing at the last read and only the fill engine writes the tags.
A fill that reaches its tag write without the set takes one cycle for the read first.
The register stays current until the write for the same reason.
The tag write itself takes the port for one cycle, and a request entering M1 in that cycle passes as a miss under the same rules, unless its sector is the one being installed.
Otherwise M1 loses its read and the slice refuses one request.

Completion starts with the second beat and overlaps the install.
It works through the entries of the fill (the first entry and its overflow entries) in turn, and through the rows of each from the top down:

- It reads the top row of the entry in a cycle in which M2 does not write the waiter SRAM, and registers it in the next cycle.
  Once the written rows are done, it takes the staging register instead, in a cycle in which M2 adds no metadata waiter.
- It completes the next waiter of the registered row in every cycle, and the one after it too when the two slots differ in parity, since the return keeps the sizes of even and odd slots in separate banks.
  Waiters that arrive together hold consecutive slots, so a row of four usually takes two cycles.
  It selects each waiter's code from the fill register, forms the size from the code and the waiter's mode, and registers the slot and size for the return (see `Return order`_).
- It reads the next row only when the registered row will be empty by the edge at which the read data arrives.
- It neither reads a row of an entry nor takes the staging register while a waiter of that entry is in S1 or S2, so that no completion flag is set before the edge after the waiter's R1 write.

The entries of the fill free once every waiter is completed and no request in M2 still joins them, and never before the tag write or the cycle in which it is skipped.
A request that reads the tags before the install write still finds the entry, so a sector is never fetched twice.
A request that matched the entry before the install may still join after it, and completion then takes it from the staging register.

Fills never wait for an invalidate.
An invalidate looks up the translation set at T1 and the metadata tags at M1 and applies what it found at M2, so a way installed in between would survive it.
A translation or metadata install write is therefore skipped while an invalidate of the same page, of the same sector or of everything is between T1 and M2.
The fill still answers its waiters, and a later request misses and fetches again.

Return order
------------

The return SRAM has 128 slots, allocated at intake in request order.
Each slot has a completion flag and a 4-bit size in flops, and the head slot is read as soon as its completion flag is set.
The SRAM's single write port serves the pipeline alone, so every request that passes R1 is written in that cycle:

- A hit, a request outside its extent or a replayed waiter that hits writes its whole response and sets the completion flag.
  It goes to the output registers instead (the bypass) when its slot is the head, the head's flag is clear, no head read is in flight and the output registers have room.
  A bypass advances the head and sets no flag.
- A metadata miss writes its response with the size 15, which no response carries, and leaves the completion flag clear.

Miss completion writes only flops.
It writes the size of one even and one odd slot per cycle, in two banks of 64 sizes with one write port each, and sets their completion flags.
When the head slot is read with the size 15, the size from the flops replaces it on the way to the output register.
The completion flag of the head slot clears at its read.
A core reset clears every flag and returns the fill and completion engines, the staging register, the replay buffer and the fill's tag register to idle, so a completion or install cut by the reset writes nothing after it.

Request queues and fill buffer
------------------------------

Each slice has four request queues, one per L2 channel, each of 4 entries of 45 bits ({kind, entry, address}).
The channel follows the L2's address interleave, which is va[17:16] for a translation and pa[14:13] for a metadata sector.
The slice reports every enqueue to the allocator and pops the head of a queue when it is granted.
The top inserts the slice number into the 48-bit L2 request word.

The slice's fill buffer holds 8 beats, sized under `Fill-buffer depth`_, and the slice returns one fill credit for each beat that leaves it.

Top
===

Allocator
---------

The allocator matches 8 slices to 4 L2 channels by dual round-robin matching, in one cycle:

- Each slice requests the first non-empty queue, from its request pointer, whose channel holds an L2 request credit.
- Each channel grants the first requesting slice, from its grant pointer.
- A granted slice moves its request pointer one past the granted channel, and the channel moves its grant pointer one past the granted slice.

The request pointer of slice s starts at s mod 4 and the grant pointer of channel c at slice 2c, so that the pointers start apart.
This staggered start follows *Well-Regulated Pseudo-request Dual Round-Robin Matching Arbitration Algorithm for High Performance Input-Queued Switches* (section III).
We do not use that paper's pseudo-requests.

The allocator keeps a count of queued requests for every slice and channel.
An enqueue report raises the count and a grant lowers it, so a grant never meets an empty queue.
A grant spends one of the channel's L2 request credits.
Request, grant and pointer update all work from the spine flops beside the allocator.
Without the credit mask every slice's pointer would stop on a channel that is out of credits, and the other channels would go idle.

Request crossbar
----------------

A granted slice pops its queue and sends the 45-bit request to the centre.
The crossbar selects it by the grant, delayed to match, inserts the slice number and registers the channel's output.

Fill crossbar
-------------

Fills are credit-based on both sides, and credits count beats.

- The L2 channel sends a fill only while it holds a credit for every beat of it, and sends the beats of one fill on consecutive cycles.
- Each channel has an 8-beat buffer in the top, which returns one ``l2_fill_credit`` for every beat that leaves it.
  A beat is registered beside the south edge and written into the buffer in the next cycle, so that the port's 590 ps budget meets one flop and not the buffer's write enables.
  While the buffer is empty, the registered beat is also offered to the crossbar in that cycle, and a beat taken at once is not kept.
  The register holds no beat of its own, so the 8 credits still bound the beats between the L2 and the buffer's output.
- The top holds 8 credits for each slice's fill buffer and starts a fill to a slice only with credits for all its beats.
  It then keeps that slice on that channel until the last beat.
- Each slice takes one fill at a time, chosen round-robin among the channels whose head fill is for it.

Fills are never split.
With beats granted one by one, a slice with four metadata misses on four channels could take the first beat of each, hold all its credits without a whole fill, and stop every channel.

Spine
-----

Every slice connects to the centre through two flops, one at its south edge and one beside the centre logic.
All slices have the same depth, so their timing at the centre is alike.
If the end slices miss timing, a middle stage is added for every slice.

Invalidate
----------

The top accepts an invalidate of a page, a metadata sector or everything, and broadcasts it to every slice through the spine.
It keeps ``inv_ready`` low until every slice has reported the invalidate done, so at most one is outstanding and each slice needs a one-entry invalidate register.
A slice reports done once it has applied the invalidate and has answered two sets of requests: every request that it accepted up to the invalidate's arrival, and every request that left the skid buffer before the invalidate passed M2.
The second set matters because a request accepted just after the arrival enters T1 behind the invalidate and can still hit the old way or join an entry before its mark.
Both sets are the oldest requests the slice holds, since responses leave in order.
The slice therefore takes a count at the arrival, raises it at M2 to the number of requests past the skid buffer if that is larger, and counts it down with each response taken.
A request still in the skid buffer at M2 sees the new state and is not waited for.
In the slice the invalidate takes one pipeline slot, and it enters T1 ahead of any request that waits in the skid buffer for free miss-table entries.
It clears the matching valid bits and marks every matching miss-table entry of its kind (every entry for an invalidate-all).
A marked entry stops matching new requests, so a later miss to the same page or sector allocates a new entry.
The marked entry's fill answers only the waiters it already has and never installs.

Register port
-------------

The register port uses a four-phase request and acknowledge in ``reg_clk``.
The request is synchronised into ``clk``, and the address and data are captured when the synchronised request is seen, since they are stable by then.
The acknowledge is synchronised back into ``reg_clk``.
The register side lowers its request with the reply, so the core side never carries out an acknowledged access again.

The core side also sends a ready flag, which its reset clears and which is set once it sees the request low.
While the register side sees ready low it withdraws a pending request, and it raises the request again once ready is back.
An access pending at a core reset is therefore carried out after it, and the core side's read data changes only in an access that the register side started after it saw the last acknowledge low.

The core side keeps the master copy of the 16 descriptors, the identification registers and the read path to the slice counters.
It writes the slice copies over a broadcast bus (valid, write, 8-bit address, 32-bit data) and reads the slice counters over a shared return bus.
A descriptor write is acknowledged only after every slice copy has been written.

Resets
======

Each reset is synchronised in its own domain by a two-flop synchroniser and is then used as a synchronous reset.
There are no flops with an asynchronous reset, since the ASAP7 scan flop has no reset pin.
The core reset reaches the slices through two more flops, the depth of the spine.

The core reset ends every credit loop at both of its ends in the same cycle.
The texture units and the L2 channel ends share ``rst_n`` with the block and drop what they have in flight, and every credit counter restarts at its reset value.
A core reset also clears the descriptors, which software writes again.
A register reset alone drops the handshake, and the core side returns to idle when it sees the request fall.
What each reset does at the ports is given in *Asahikawa-TLB interface*, section Resets.

Clocks, modes and scan
======================

``clk`` runs at 1.176 ns and ``reg_clk`` at 10 ns, asynchronous to each other.
The mode ``func`` is normal operation.
In the mode ``shift``, both clocks run at 10 ns with ``scan_en`` high.
Both modes use a setup uncertainty of 35 ps and a hold uncertainty of 8 ps, and hold closes at the FF corner as well.
On-chip variation is 5% on cells and nets and 10% on the SRAMs, whose views are typical only.
Figures that rest on those views are estimates.

Every flop is a scan flop.
The ASAP7 scan flop has only an inverted output, so chains invert between stages.
A slice has about 6,200 flops in 7 chains.
The plan had 6 chains, but the waiter path's size flops and staging register took the slice from about 5,600 flops to about 6,200, and 6 chains would hold about 1,040 each.
The top has 7 core chains and one ``reg_clk`` chain.
The plan had 4 core chains, but the top holds about 6,400 core flops (the spine flops and the channel fill buffers), and 4 chains would hold about 1,600 each.
Every chain stays within one clock domain and holds no more than about 1,000 flops.

Clock gates are integrated clock-gating cells behind the ``clock_gate`` wrapper, with their scan enable on ``scan_en``.
The enable of every gate includes the synchronous reset and the invalidate-all, so a gate never hides either of them.

Floorplan
=========

The die is about 6:1, with the texture units to the north and the L2 crossbar to the south.
The slices sit in one row, slice 0 at the west, with channels of 8 um between them.
Above them runs a 4 um strip of the top's rows for the port buffers.
Below them runs the spine, with the allocator and crossbars at its centre and the four L2 channel ports and the invalidate port on the south edge beside them.
The register block and the clock entry sit at the west end of the spine.

Each slice's request and response ports are on the north edge above it, in slice order.
The slice's spine pins are on its south edge.

Slice placement
---------------

- The translation and tag SRAMs stand on the west edge, mirrored so that their pins face east, with the intake logic between them and the north edge.
- The sector SRAM stands on the east edge with its pins facing west.
  The return SRAM stands beside it at the north, near the response port.
- The waiter SRAM sits at the south beside the miss table, the queues and the fill buffer, next to the spine pins.
- Every macro keeps a 2 um halo, and its pin side keeps a routing channel.

Partition utilisation is the area of standard cells and taps over the core area less the macros and their halos.
This is the project's own figure and is measured by the project's own script, because sign-off's utilisation counts the macros.

Routing layers and power grid
-----------------------------

The slices route on M1 to M6 and the top on M1 to M7.
M8 and M9 carry power only.

The slice's grid has M1 and M2 rails and M5 and M6 straps.
It joins the SRAMs' M4 supply pins with M5 and brings its supply pins out on M6.
The top has the same lower grid in its own rows, and an M7, M8 and M9 mesh over the whole die that joins the slices' M6 pins through M7.

=====  ==========  ==========  ==========  ==============
Layer  Direction   Width (um)  Pitch (um)  Extent
=====  ==========  ==========  ==========  ==============
M5     vertical    0.12        2.16        the top's rows
M6     horizontal  0.288       4.32        the top's rows
M7     vertical    0.544       10.88       whole die
M8     horizontal  1.6         5.4         whole die
M9     vertical    2.0         21.6        whole die
=====  ==========  ==========  ==========  ==============

Each pitch holds one VDD and one VSS strap.
The deck allows M8 and M9 at most 2 um wide, so the mesh gains metal by pitch.
M8 runs at 5.4 um, the closest pitch at which a pair of 1.6 um straps keeps the 1 um wide-metal spacing.

The bumps stand in four rows 43.2 um apart, VDD and VSS alternating every 43.2 um along a row and from row to row.
Each rail has 46 bumps, 86.4 um apart along a row, on every second pair of M9 straps.
Each bump is a 16 um pad over one M9 strap of its rail, and is modelled as three feed points on that strap (the pad's middle and both edges), not as a single point.

The port strip has no row directly on the slices' north edge.
That row's lower rail lay 0.06 um above the slices, where no M5 strap can reach it past the slices' obstructions, so it was fed only in the channels between slices.

The static IR drop limit of 3% per rail is shared between the levels, since their drops add.
The top gets 2.5% and the slice 0.5%, because the slice is fed over its whole area from its M6 pins while the top is fed from bump sites on M9.

Each SRAM must count as at least its stated power, 1.5 mW, and 2.5 mW for the 256x128.
Sign-off adds ``macro_mw`` to the power of each SRAM's own view at the workload's activity.
We add only what a view falls short of its stated power, and no SRAM is counted twice.
The views are typical only, so the power and drop figures are estimates.

The views' power below is from the slice's power check on the committed flow's routed slice, at the workload (``power/instances.tsv``), and is an estimate.

=======================================  ==================  ==========  ==========  ==========  ==========
Instance                                 Macro               View (mW)   Stated      Added       Counted
=======================================  ==================  ==========  ==========  ==========  ==========
``u_translation.u_sram.u_macro``         fakeram7_64x256     2.42        1.5         0           2.42
``u_metadata.u_tag_sram.u_macro``        fakeram7_64x256     2.43        1.5         0           2.43
``u_metadata.u_sector_sram.u_macro``     fakeram_256x128     2.42        2.5         0.1         2.52
``u_miss_table.u_waiter_sram.u_macro``   fakeram_256x64      2.43        1.5         0           2.43
``u_return.u_regfile.u_macro``           fakeregfile_128x64  4.71        1.5         0           4.71
Slice                                                        14.41       8.5         0.1         14.51
=======================================  ==================  ==========  ==========  ==========  ==========

The shortfall is rounded up from 0.08 mW, and must be read again when the views or the workload change.
Adding the stated figures on top of the views instead, as earlier runs did, puts 8.4 mW more in every slice.
The drop under both models shows the margin.

=======================  ===========  ===========  ==============  ==============
SRAM power model         Slice (mW)   Slice drop   Top drop, VDD   Top drop, VSS
=======================  ===========  ===========  ==============  ==============
Shortfall only (used)    21.03        0.18%        1.08%           0.98%
Stated added to views    29.43        0.23%        1.51%           1.36%
=======================  ===========  ===========  ==============  ==============

The top's figures come from runs G4 and G3 of *Top power grid and static drop*, on the same routed top, and the slice's from its own power and drop checks on the routed slice.
Under either model the sum of the two levels stays under 3% on both rails.

Clock tree
----------

``clk`` enters at the west edge, at the height of the spine, and a trunk runs east along the spine to a point midway between the clock pins of slices 3 and 4.
There a riser takes the clock north, and a binary tree splits at the midpoint of each half, each quarter and each pair of slices, with each level on a line of its own: the half nodes a third of the way from the trunk to the leaves and the quarter nodes two thirds of the way.
Every leaf stands just under the spine-edge band below its slice's clock pin.
On the trunk's own line the west half ran back along the trunk (run E2 of *Clock estimates and hold repair*), and on one shared line each half's repeater stood on its quarter's node, so three wide nets met at one spot (run R12a of *Release 1.2*).
The pins share one x offset within their slices, so every path from the root to a slice pin has the same length and the same cells.
In this row of slices a trunk to the centre is no longer than the straight run to the farthest slice, so no balanced tree could reach the slices earlier.

- Every buffer of the trunk and the tree is a BUFx16f, and repeaters stand at most 125 um apart, one slice pitch.
  This gives 11 buffers from the port to each slice pin, the riser among them.
- The trunk's and the tree's wires take a non-default rule of five times the minimum width on M4 to M7, a width that the layers' width tables allow, and twice the spacing.
  At the minimum width the resistance of a 125 um run doubled its delay.
  The short nets from a leaf buffer to its slice pin and to its tap keep the plain rule, since a wide wire into the slice's M5 pin left spacing faults there.
  The trunk and the upper levels of the tree route on M6 and M7 alone, so that every branch runs on the same layers.
  The router keeps to that only when the nets are named in its per-net layer setting: with the clock nets' layer range alone, 11 of the 18 wide nets ran on M2 to M4 for up to 200 um (run R12c).
- Each leaf drives one slice pin and, from the same net, a tap beside it.
  Every register of the top joins the tap of the slice whose pin lies nearest along the spine, so the tap of a centre slice takes up to about 1,750 registers and an end slice about 240.
- The tree builder grows the leaf levels under each tap, held to 30 ps, and the tree of ``reg_clk``.
- A slice's own tree takes about 200 ps at SS and the builder's tree under a tap 65 to 130 ps.
  After the tree, delay buffers after each tap bring the mean of its registers nearest the slices' registers' mean at SS, which takes 3 to 5 buffers a tap.
  The global-route stage balances the taps again on its own estimate, and adds or removes a delay buffer where a tap has moved.
  On the routed layout, with its extraction, the ECO stage moves each tap whose registers are more than 5 ps ahead to the slower threshold twin of its clock buffers, a tree level at a time, since a delay buffer moves a tap by tens of picoseconds and the extraction moved taps 2 and 3 about 12 ps further ahead (run R12d).
- A slice pin takes delay buffers only where its slice's registers run more than 15 ps ahead of the top's registers' mean at SS.
  None were needed after the tree, and global route added one, on slice 7.
- The global router leads long pieces of the trunk's wide nets over M2, where the detailed router builds them on M6 and M7 at the rule's width.
  On global routes the trunk's nets therefore keep their placement estimate, which prices them at the rule's width, and every other net takes its global route's.
  Priced over M2, the slices' registers' mean came 159 ps after the extraction's, and the taps ended up to 46 ps from the slices' mean after routing.
- Before the tree the clocks are ideal.
  Each slice pin then takes the slice's own insertion delay back as a negative latency, since the slice's timing view counts it into every arc at the slice's pins, and each of the slice's clock gates is timed 85 ps early, as its tree will clock it.

The slice's routed views carry the mean arrival at the slice's registers for each corner, which the top's balance reads.
Each slice builds its own tree with its SRAM clock pins on the register tree.
Every SRAM takes a clock buffer beside its clock pin, driven from the net of its nearest register's leaf buffer, and sized so that the SRAM's pins come nearest the registers' mean at SS.
An SRAM clock pin loads its buffer two to five times as much as a leaf cluster, and a copy of the leaf buffer clocked the return register file 50 ps after the registers.
``reg_clk`` enters at the west edge and serves the register block only.

Skew through the hierarchy stays within 100 ps at SS and at FF.
We share it as about 40 ps inside the slice, 30 ps between the slice pins and 30 ps between the top's registers and the mean of the slices.

Sizes and margins
=================

Slice outline
-------------

The macro area is the sum of the five footprints from the platform's LEF.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Macro
     - Size (um)
     - Area (um2)
   * - fakeram7_64x256, twice
     - 33.25 x 46.80
     - 3,112
   * - fakeram_256x128
     - 16.72 x 84.00
     - 1,404
   * - fakeram_256x64
     - 16.72 x 42.00
     - 702
   * - fakeregfile_128x64
     - 8.36 x 33.60
     - 281
   * - Total
     -
     - 5,500

With the placement above, the halos are needed only on the sides that face the core, and the two west SRAMs share one.
They add about 900 um2.
We estimate 3,650 um2 of cells and taps, which take 6,890 um2 at 53%.
The slice's core is therefore about 13,290 um2, or about 112 x 119 um.
The height holds the west column of two SRAMs and their halos (98 um) with the intake logic above it.
The outline is recomputed from the measured cell area at RTL freeze, which fixes it.

Die outline
-----------

Eight slices and seven 8 um channels make 952 um, about 960 um with the die's edge margins.
The height is the 4 um port-buffer strip, the slice and the 30 um spine, about 157 um with margins.
The die is therefore about 960 x 157 um, close to 6:1.

Spine height
------------

The widest cut through the spine is beside the centre logic.
Four slices' private spine signals cross it, each slice's allocator group (54 wires), fill group (73) and invalidate done (1), which makes 512.
The broadcast invalidate (35) and configuration (42) buses, the shared counter return bus (32), the reset and ``scan_en`` cross it too.
So do the 12 scan wires of each of the four slices beyond the centre, because the scan ports are on the west edge.
That is about 670 wires.

The spine routes them on M4 and M6.
Their pitches (48 nm and 64 nm) give about 36 tracks per um, of which we count about 70% as usable next to the M6 straps and vias, or 25 tracks per um.
The wires need about 27 um, and we plan 30 um to leave room for pin access and repair.

Texture-port budget of the slice
--------------------------------

Port budgets at both levels count from the mean clock arrival at the level's registers, not from the clock pin.
The clock's common insertion delay from the west edge to a slice therefore cancels, and only two items lie between the top's ports and the slice's pins:

- the port buffer in the top's strip with its short wire, about 40 ps;
- the offset of one slice's register clocks from the top's mean arrival, which we budget at 50 ps either way at every corner.

The top's texture-unit ports have an input and output delay of 470 ps, which leaves 706 ps of the period inside the block.
The slice's ``tex_`` ports are therefore constrained at 560 ps, which leaves the slice 616 ps.
The offset also moves the hold window.
A slice whose clocks run 50 ps ahead of the top's mean sees its inputs change up to 50 ps before its own mean, and one that runs late must hold its outputs 50 ps longer.
The slice's ``tex_`` ports therefore have a minimum input and output delay of -50 ps, so that the slice carries its own hold cells and the top's strip holds only the port buffers.
The top's clock tree must keep every slice's register clocks within the 50 ps, which the skew check through the hierarchy measures.
Flat timing across the hierarchy checks that the two levels add up.

Fill-buffer depth
-----------------

Two credit loops carry the fills, and each must hold at least as many credits as it takes cycles to turn one round, so that a beat per cycle can flow.
Edges are counted from the edge at which the credit is spent, with the beat taken at once at every stage.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Channel loop (the L2 to the top's channel buffer)
     - Slice loop (the top to the slice's fill buffer)
   * - 0
     - the L2 drives the beat
     - crossbar output register
   * - 1
     - port register, and the beat is offered to the crossbar from an empty buffer
     - spine flop at the slice's edge
   * - 2
     - crossbar output register, and ``l2_fill_credit`` is driven
     - beat written into the fill buffer
   * - 3
     - the L2 samples the credit
     - fill path pops the beat, and the slice's credit flop is set
   * - 4
     -
     - spine flop at the slice's edge
   * - 5
     -
     - spine flop beside the centre
   * - 6
     -
     - the crossbar's credit counter is incremented
   * - 7
     -
     - the credit can be spent again

The slice loop is 7 cycles, and the port registers are not in it.
We keep 8 slice credits and an 8-beat fill buffer, which leaves one beat of slack for a cycle in which the fill path holds a beat.
The fill path takes the first beat of a metadata fill only once the second is in the buffer, and the second in the next cycle.
Both beats of a metadata fill therefore leave the buffer, and return their credits, a cycle later than the table shows, which takes up that slack.

The channel loop is 3 cycles plus the L2's own turnaround, which is 0 cycles in the testbench's L2 and 1 cycle for an L2 that registers the credit before spending it.
The port register adds a cycle to it only when the buffer already holds a beat.
A beat that finds its buffer empty is offered to the crossbar in the cycle after the port register, as it was when the L2 wrote the buffer directly, so the register costs the fill no latency.
At most 4 cycles against 8 credits leaves 4 beats to absorb cycles in which the buffer's head waits for slice credits.

Neither loop binds the sustained workload.
With a metadata miss in 64 requests and a translation miss in 512, even 8 requests per cycle bring only about 0.07 beats per channel and cycle.
The rate there is set by the fill latency instead, which decides how many requests merge into a pending metadata miss and pass through the one-port waiter SRAM.
A cycle of latency can cost more than 10% of it, so the port register must not delay a fill that meets an empty buffer.

A lone metadata miss on an idle slice, on a page whose translation is cached, is counted as the hit latency is, in edges from its acceptance.
The L2 samples its request (``l2_req_valid`` high) at edge 15, after the queue and its report (edge 5), the allocator's grant (9), the pop from the queue (11) and the crossbar's output register (14).
When the L2 drives the fill's second beat at the 20th edge after the one at which it sampled the request, the response is taken at edge 46.
That is 11 edges after the beat is driven, as it passes the port register, the crossbar's output register, the spine flop and the fill buffer before completion and the head read.
The testbench's L2 at a latency of 20 drives the first beat at the 20th edge and the second at the 21st, so the bench's figure is 47.
The bench holds it exactly, since a beat that waits a cycle in the channel buffer shows as one cycle more.

Return-slot count
-----------------

Responses leave in order, so every request behind a miss keeps its slot until the miss completes.
At one request per cycle the slice therefore needs about as many slots as a miss takes cycles from intake to response.
We count the L2 round trip from the enqueue at M2 to the fill beat in the fill buffer.
A single miss adds about 12 cycles of pipeline and completion to its round trip, and a chained miss makes two round trips and about 20 cycles of pipeline and replay.
With 128 slots, one request per cycle is sustained while single misses take round trips of up to about 115 cycles and chained misses up to about 50 cycles each.
Beyond that intake stops until the head completes.

SRAM read paths
---------------

Each dependent SRAM read gets one cycle for its address and one for its output.
The figures below rest on the SRAMs' typical views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - Period less setup uncertainty
     - 1,141
   * - SRAM clock to output, with 10% variation
     - 240
   * - Capture flop setup at SS
     - 35
   * - Left for compare and select after the read
     - about 865
   * - Launch flop clock to output at SS, with its load
     - about 110
   * - SRAM address setup, with 10% variation
     - 55
   * - Left for address logic before the read
     - about 975

An SRAM output therefore feeds at most a compare and a select before a flop.
The miss-table matches run in the same cycle as the SRAM reads, against keys in flops, and are where the SLVT cap is expected to bite.

Merged-miss rate
----------------

In the workload that measures it, every texture unit sends 8 consecutive requests to each new metadata sector of a cached page, and fills return after an L2 latency of 60 cycles, counted at the ports as in *Asahikawa-TLB interface*, Latency and throughput.
Each sector costs a slice one L2 request, one fill and 8 waiters.

- The waiter SRAM takes two row writes and two row reads for the 8 waiters, 4 of the 9 cycles that the sector takes.
- The fill engine spends 7 cycles on a fill (the two beats, the victim clear, the sector write, the tag write and the last cycle of completion), and completion needs 4 cycles for 8 waiters with consecutive slots within them.
- Only the tag write takes a pipeline resource, the tag SRAM's port, which M1 loses for one cycle.

A slice may therefore refuse one request per fill and no more, which bounds the rate at 8 requests in 9 cycles.
The block then takes 8 x 8/9 = 7.1 requests per cycle, and the sign-off goal is 7.0.
When the request entering M1 in the cycle of the tag write needs no read, the slice loses nothing, so the figure can lie above the bound.

With the 60-cycle latency, about 12 entries per slice are in use, within the 16 that the admission rule leaves to such a stream.

The bound holds only while the waiters of a sector arrive together and the fill's set read finds cycles that need no tag read.
Two mixes break it, and both miss the goal:

- One new sector in 8.
  Every unit repeats a group of 8 requests, one to a new metadata sector and then 7 hits.
  The set read, the tag write and the sector write each cost a hit its cycle.
- Two sectors alternating.
  Every unit repeats a group of 16 requests to two new sectors in the order A, B, A, B and so on, 8 to each.
  Each waiter flushes the staging register and takes a row of its own, so the waiter SRAM bounds the rate instead.

The bench run review_rates (``make bench-listed``) measures them as follows:

- The new sectors are taken in order from sectors 1 to 7 of consecutive pages of the unit's own, and the two sectors of a group are the next two in that order.
- Before each mix, one request to sector 0 of each page caches its translation and that sector, and the traffic drains.
  The hits go in turn to sector 0 of four other pages cached in the same way, whose sets no new sector uses.
- Every request uses a descriptor at its reset value (mode 1).
  Every unit is kept at least 8 requests ahead and takes every response at once.
- Fills return at an L2 latency of 60 cycles.
- The rate is the requests that the block accepts in a window of 1,000 cycles, which opens 1,000 cycles after the mix starts, divided by 1,000.

Budgets and targets
===================

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - Target
     - Value
   * - Core clock, register clock, scan shift
     - 1.176 ns, 10 ns, 10 ns
   * - Setup and hold uncertainty
     - 35 ps and 8 ps in both modes
   * - Texture-unit ports
     - 470 ps at the top, 560 ps at the slice
   * - L2 channel ports
     - 590 ps
   * - Invalidate port
     - 530 ps
   * - Register port
     - 5 ns
   * - Every port in ``shift``
     - half the 10 ns period
   * - Port driver and load
     - BUFx4_ASAP7_75t_R, 5 fF
   * - Placed slack at SS
     - within 5% of the period, with scan, clock gates, variation and uncertainty
   * - SLVT share
     - at most 28% of cells at each level
   * - Clock skew through the hierarchy
     - 100 ps at SS and at FF
   * - Static IR drop
     - 2.5% at the top and 0.5% in the slice, 3% per rail in all
   * - Slice cells
     - about 27,000 placed (the sign-off limits' planned size is 54,000)
   * - Top cells
     - about 39,000 routed, measured (the plan's 16,000 counted the gates alone; the sign-off limits' planned size is 32,000)
   * - Partition utilisation
     - 53% at the first RTL freeze, which set the slice's outline, and about 59% in that outline since the second
   * - Channels between partitions
     - at most 10 um (8 um planned)
   * - Layer RC
     - per-net wire capacitance within 5% mean error of OpenRCX on each of M2 to M7
   * - Wire delay
     - within 10% on the 200 worst routed paths
   * - Stage margins
     - on the 200 worst endpoints, no stage's slack less its margin exceeds the extracted routed slack
   * - Hit latency
     - at most 11 cycles (8 by bypass, 10 through the return SRAM)
   * - Throughput
     - 1 request per cycle per slice on hits and merged misses, 8 per block, less one request per metadata install
   * - Merged metadata misses with fills flowing
     - at least 7.0 requests per cycle for the block

The limits' planned sizes are twice the estimates, because synthesis settings alone move the cell count by half, and sign-off allows 1.5 times the planned size.
The placed counts against 27,000 and the top's measured size are measured by the project's own script.

The plan estimated the top at 16,000 cells from its logic. The routed top of the release run R6
has 39,090 logic cells, and the repeaters of a 987 um die make the difference:

===================================================  ======
Cells of the routed top (R6)                         Count
===================================================  ======
Gates from synthesis, inverters left out             15,305
Inverters, synthesis's own and repeater pairs        13,950
Buffers: port buffers (about 2,000) and repeaters    5,248
Delay cells of hold repair                           4,568
Clock buffers of the trunk, taps and leaves          19
===================================================  ======

The fill crossbar drives every beat of four channels to all eight slices along the spine, and the
register block broadcasts its writes the same way, so most repeaters sit on those nets. The hold
cells sit on the L2 fill ports and on paths between two clock taps (runs/translator_repair_growth.rst).

The platform's don't-use list bars the HB delay cells, so hold repair now pads short paths with
the platform's hold cell (BUFx2, RVT) and the other buffers that the lists allow. A buffer delays a
short path less than a delay cell did, so the hold cells grew in number
(*Clock estimates and hold repair*).

Protocol models
===============

The miss table's merge, chain and replay rules, the order of fills and invalidates, and the credit loops are the block's main protocol.
We model-checked them in Murphi before their RTL, in two models at the smallest size at which requests collide:

- The message model covers texture requests, miss-table entries of both kinds with merge, overflow, chain, resumable replay and invalidated marks, the request queues with request credits, fills of one and two beats through the top's channel buffer and the slice's fill buffer with beat credits, page, sector and all invalidates, and a core reset that ends both sides of every credit loop.
  A message that a state does not expect is an error.
- The pipeline model steps the slice pipeline from T1 to S2 cycle by cycle, with the translation set, the metadata tags, valid bits and sector rows, the miss-table entries and the waiter rows.
  It has only the stalls and bypasses stated above.

Both check ownership (no page or sector with two live entries that are not marked, and every waiter in exactly one entry), data (every response carries the current value, or an old one only where the invalidate promise allows it), order (responses of a slice in request order) and deadlock (every request is answered).
Variants with the faults this plan removed (fills split by beat, reserved entries holding the fill path, no invalidate marks, a tag written before its sector) are checked as well and must fail.
``make model`` runs the models outside CI.
Their findings, the decisions they forced, what each model leaves out and the tests taken from their counterexamples are recorded in *Protocol models*.

Verification
============

The reference model and this specification come before the RTL.
The self-checking testbench is written from the specification, and it builds and runs in the simulator and in Verilator.
Its workload run keeps every texture unit busy and prints four figures:

- ``FIGURE requests_per_cycle X`` over a window of at least 100 cycles of hits and merged misses, during which the L2 model holds its fills.
- ``sustained_requests_per_cycle`` over at least 2,000 cycles that include fills, at an L2 latency and miss mix that the run states.
- ``merged_requests_per_cycle`` over at least 1,000 cycles in which every unit sends 8 consecutive requests to each new metadata sector of a cached page, with fills returning at an L2 latency of 60 cycles.
- ``merged_translation_requests_per_cycle`` in the same way, with 8 requests to each page not yet translated.
  Every replayed waiter takes a pipeline slot, so this figure has no limit.

Both merged-miss windows start after a warm-up, and every response in them is checked.
The run fails on a wrong or missing response, never on a low figure, and sign-off holds the figures to their limits.
