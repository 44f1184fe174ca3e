=======================
Asahikawa-TLB interface
=======================

``texture_translator`` connects the 8 texture units of one shader cluster to four L2 channels.
Each texture unit sends translation requests and receives responses in request order.
The L2 channels take the block's misses and return fills under credit flow control.
An invalidate port and a register port complete the interface.

Every port runs on ``clk`` except the register port, which runs on ``reg_clk``.
Ports are sampled and driven at the rising edge of their clock.
Bit ranges count from 0 at the least significant bit.
A valid and ready pair transfers at every rising edge at which both are high.

Ports
=====

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 12 8 50

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 1.176 ns
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - west
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - west
     - register clock, 10 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - west
     - register-domain reset, active low

Both resets are synchronised inside the block.
``rst_n`` must stay low for at least 6 ``clk`` cycles, so that every slice is in reset before it rises (see `Resets`_).
``reg_rst_n`` must stay low for at least 4 ``reg_clk`` cycles.
Each clock must run while its reset is low.

Texture-unit ports
------------------

Unit u uses bit u of each 8-bit port and bits 96u+95:96u of ``tex_req_data`` and 64u+63:64u of ``tex_rsp_data``.
Unit u's ports sit on the north edge above slice u.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 8 8 54

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``tex_req_valid``
     - in
     - 8
     - clk
     - north
     - request valid
   * - ``tex_req_ready``
     - out
     - 8
     - clk
     - north
     - request accepted when high with valid
   * - ``tex_req_data``
     - in
     - 768
     - clk
     - north
     - 96-bit request (see `Request`_)
   * - ``tex_rsp_valid``
     - out
     - 8
     - clk
     - north
     - response valid
   * - ``tex_rsp_ready``
     - in
     - 8
     - clk
     - north
     - response taken when high with valid
   * - ``tex_rsp_data``
     - out
     - 512
     - clk
     - north
     - 64-bit response (see `Response`_)

The texture unit keeps ``tex_req_valid`` high and ``tex_req_data`` stable from the cycle it raises valid until the request is accepted.
The block does the same for ``tex_rsp_valid`` and ``tex_rsp_data``.
``tex_req_ready`` does not depend on ``tex_req_valid`` in the same cycle.
``tex_rsp_ready`` may be low for any number of cycles.
Each unit's responses leave in the order of its accepted requests, and no request is ever dropped or answered twice.
A unit can have 131 requests accepted and not yet answered, 128 in the return slots of its slice and 3 in the slice's output registers, because a slot is freed when its response is read for an output register.
A texture unit must be able to track that many.

L2 channel ports
----------------

Channel c uses bit c of each 4-bit port and bits 48c+47:48c of ``l2_req_data``, 64c+63:64c of ``l2_fill_data`` and 10c+9:10c of ``l2_fill_tag``.
The L2 ports sit on the south edge at the centre of the die.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 8 8 54

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``l2_req_valid``
     - out
     - 4
     - clk
     - south
     - one-cycle pulse for each request
   * - ``l2_req_data``
     - out
     - 192
     - clk
     - south
     - 48-bit request word, valid with the pulse (see `L2 request word`_)
   * - ``l2_req_credit``
     - in
     - 4
     - clk
     - south
     - one-cycle pulse returns one request credit
   * - ``l2_fill_valid``
     - in
     - 4
     - clk
     - south
     - one fill beat
   * - ``l2_fill_data``
     - in
     - 256
     - clk
     - south
     - 64-bit beat (see `Fill beats`_)
   * - ``l2_fill_tag``
     - in
     - 40
     - clk
     - south
     - 10-bit tag of the beat's fill (see `Fill tag`_)
   * - ``l2_fill_credit``
     - out
     - 4
     - clk
     - south
     - one-cycle pulse returns one fill-beat credit

The L2 answers every request with exactly one fill, after any delay and in any order.
The fill's tag is bits 47:38 of the request word it answers.
The rules for credits are given under `Credits`_.

Invalidate port
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 8 8 54

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``inv_valid``
     - in
     - 1
     - clk
     - south
     - invalidate valid
   * - ``inv_ready``
     - out
     - 1
     - clk
     - south
     - invalidate accepted when high with valid
   * - ``inv_kind``
     - in
     - 2
     - clk
     - south
     - 0 page, 1 metadata sector, 2 and 3 everything
   * - ``inv_addr``
     - in
     - 32
     - clk
     - south
     - va[47:16] for a page, pa[39:13] in bits 26:0 for a sector (bits 31:27 ignored), ignored for everything

The source keeps ``inv_valid``, ``inv_kind`` and ``inv_addr`` stable until the invalidate is accepted.
After accepting one, the block keeps ``inv_ready`` low until every slice has applied it and has answered every request that it accepted up to the invalidate's acceptance.
The rise of ``inv_ready`` is therefore the invalidate's completion.
From then on no response can carry the old translation or code, so software may reuse the old physical page.
At most one invalidate is outstanding.
A texture unit that holds ``tex_rsp_ready`` low also holds the completion back.

- A page invalidate removes the page's translation from every slice.
- A sector invalidate removes the sector's metadata from every slice.
- An invalidate of everything removes all translations and all metadata.

A page invalidate leaves the metadata alone, and a sector invalidate leaves the translations alone.
The ordering promise is given under `Invalidates`_.

Register port
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 8 8 54

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - west
     - access request, four-phase
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - west
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 8
     - reg_clk
     - west
     - word address (see `Register map`_)
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - west
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - west
     - acknowledge, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - west
     - read data, valid while ``reg_ack`` is high

An access follows four phases:

1. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable.
   They stay stable until ``reg_ack`` rises.
2. The block raises ``reg_ack`` when the access is done.
   For a read, ``reg_rdata`` is valid and stays stable while ``reg_ack`` is high.
   For a write, ``reg_rdata`` is 0.
3. The master lowers ``reg_req``.
4. The block lowers ``reg_ack``.

The master starts a new access only after ``reg_ack`` is low.
Once high, ``reg_ack`` falls only after ``reg_req`` has fallen, also across a core reset.
An access lasts a few cycles of each clock, since the request and the acknowledge each cross a two-flop synchroniser.
The block's behaviour is not specified when the master breaks these phases.

Scan ports
----------

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 8 8 54

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``scan_en``
     - in
     - 1
     - clk, reg_clk
     - west
     - shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 64
     - clk, reg_clk
     - west
     - chain inputs
   * - ``scan_out``
     - out
     - 64
     - clk, reg_clk
     - west
     - chain outputs

Chains 0 to 6 are the top's core chains on ``clk`` and chain 7 is the top's chain on ``reg_clk``.
Chain 8 + 7s + k is chain k of slice s, on ``clk``.
In the mode ``shift`` both clocks run at 10 ns with ``scan_en`` high.
Every scan flop has an inverting output, so a chain inverts its data once per flop.
The chains are stitched after the first placement, and the RTL ties every ``scan_out`` bit to 0.

Formats
=======

Request
-------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Function
   * - 47:0
     - ``va``
     - virtual address
   * - 59:48
     - ``tile_x``
     - tile column, checked against the descriptor
   * - 71:60
     - ``tile_y``
     - tile row, checked against the descriptor
   * - 75:72
     - ``format``
     - selects descriptor DESC0 to DESC15
   * - 95:76
     - ``tag``
     - returned unchanged in the response

Response
--------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Function
   * - 39:0
     - ``pa``
     - physical address {PPN[23:0], va[15:0]}
   * - 43:40
     - ``size``
     - number of 32 B sectors to fetch, 0 to 8
   * - 63:44
     - ``tag``
     - the request's tag

A request is answered in one of three ways, chosen at its acceptance by its descriptor:

- A tile outside the descriptor's extent gets ``pa`` 0 and ``size`` 0.
  It is neither translated nor looked up, and is still answered in order.
- A tile of a surface in mode 0 (uncompressed) is translated and gets ``size`` 8, without a metadata lookup.
- Any other tile is translated, its 4-bit code is read from the metadata and ``size`` follows the mode.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mode
     - Size from the code
   * - 0
     - 8, no metadata lookup
   * - 1
     - min(code, 8)
   * - 2
     - (code + 1) >> 1
   * - 3
     - 0 when the code is 15, 8 otherwise

Addresses
---------

Pages are 64 KB, and a page is va[47:16].
A metadata sector holds the codes of 32 tiles of 256 B, so a sector is pa[39:13].
The code of a tile is nibble pa[12:8] of its sector, where nibble i is bits 4i+3:4i.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Lookup
     - Set
     - Tag
   * - Translation cache, 64 sets of 4 ways
     - va[21:16]
     - va[47:22]
   * - Metadata tags, 64 sets of 4 ways
     - pa[18:13]
     - pa[39:19]

L2 request word
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Function
   * - 37:0
     - address
     - va[47:16] in bits 31:0 for a translation or pa[39:13] in bits 26:0 for a metadata sector, zero above
   * - 43:38
     - entry
     - miss-table entry, 0 to ``MISS_ENTRIES`` - 1
   * - 46:44
     - slice
     - slice number, equal to the texture unit's number
   * - 47
     - kind
     - 0 translation, 1 metadata

A request goes to the channel given by address bits 1:0, which are va[17:16] for a translation and pa[14:13] for a metadata sector.

Fill tag
--------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Function
   * - 5:0
     - entry
     - the request's entry
   * - 8:6
     - slice
     - the request's slice
   * - 9
     - kind
     - the request's kind

Fill beats
----------

A translation fill is one beat.
Bits 23:0 carry the PPN (pa[39:16]), and bits 63:24 are ignored.

A metadata fill is two beats on consecutive cycles with the same tag.
Beat 0 carries bits 63:0 of the sector (tiles 0 to 15) and beat 1 bits 127:64 (tiles 16 to 31).

Descriptor
----------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Function
   * - 11:0
     - ``last_x``
     - a tile is inside when ``tile_x`` <= ``last_x``
   * - 23:12
     - ``last_y``
     - and ``tile_y`` <= ``last_y``
   * - 25:24
     - ``mode``
     - size rule (see `Response`_)
   * - 31:26
     -
     - reserved, read 0, ignored on write

The reset value 0x01FF_FFFF gives the full extent and mode 1.

Register map
============

Addresses are word addresses on ``reg_addr``.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 64

   * - Address
     - Name
     - Access
     - Content
   * - 0x00 to 0x0F
     - DESC0 to DESC15
     - RW
     - descriptor of format n, reset 0x01FF_FFFF
   * - 0x10
     - ID
     - RO
     - 0x4154_4C42
   * - 0x11
     - PARAM
     - RO
     - bits 7:0 ``MISS_ENTRIES``, bits 15:8 slices (8), bits 23:16 channels (4), bits 31:24 zero
   * - 0x20 to 0x3F
     - COUNT
     - RO
     - counter k of slice s at 0x20 + 4s + k
   * - others
     -
     -
     - read 0, write ignored

Writes to read-only registers are ignored.
Each slice has four 32-bit counters, which wrap and are cleared by the core reset.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - k
     - Counts
   * - 0
     - requests accepted at the slice's texture-unit port
   * - 1
     - requests whose translation hit in the cache, each request counted once
   * - 2
     - translation misses, one for each translation entry that sends an L2 request
   * - 3
     - metadata misses, one for each metadata entry that sends an L2 request

A request outside its extent counts only in counter 0.
Overflow entries send no L2 request and are not counted.
Counters 2 and 3 count a miss at the edge at which its entry is allocated and queues its L2 request in the slice.
That is at least 10 cycles before the L2 samples the request, so a read during traffic can include misses whose requests have not yet left the block.

A descriptor write is acknowledged only after every slice's copy holds the new value.
The block reads the descriptor back from its master copy.

Latency and throughput
======================

Hit latency is at most 11 cycles.
It is counted from the edge at which ``tex_req_valid`` and ``tex_req_ready`` are both high to the edge at which ``tex_rsp_valid`` and ``tex_rsp_ready`` are both high, with ``tex_rsp_ready`` held high and without contention.
A hit takes 8 cycles when no older response of its slice is waiting, because it then bypasses the return SRAM, and 10 when it goes through the return SRAM.
A request outside its extent is answered within the same limit.
Contention here means a fill that writes the set of the request or a miss that waits for a free entry, and each adds cycles.

Each slice accepts one request per cycle on hits and merged misses, so the block takes 8 per cycle.
This holds while ``tex_rsp_ready`` is high, every miss completes within the 128 return slots of its slice and at least 8 miss-table entries are free.
A request inside its extent enters the pipeline only while the free entries of the cycle before are at least 4 more than the requests inside their extent in T1 to M2 and the replayed waiters in M1 and M2 (*Asahikawa-TLB specification*, Miss table).
A stream of one request per cycle keeps 4 requests in T1 to M2, so it needs 8 free entries.
An entry stays in use from the miss that allocates it until its fill has completed all its waiters.

A slice refuses a request in each cycle in which a fill takes a port that the pipeline needs.
A metadata fill can take the tag SRAM for its set read and its tag write and the sector SRAM for its sector write, and a translation fill takes the translation SRAM for two cycles.
When every 8 requests bring a new metadata sector and merge into it, only the tag write costs a cycle, so the stream is taken at no less than 8 requests in 9 cycles per slice, 7.1 per cycle for the block.
With ``MISS_ENTRIES`` at 24, as delivered, this holds at L2 latencies of 30, 60 and 70 cycles.
With another value it holds while no more than ``MISS_ENTRIES`` - 8 entries are in use, since the rule above then admits a request in every cycle.
When the other 7 requests hit, all three can cost a cycle, and the slice takes about 8 requests in 11 cycles.

The L2 latency is counted at the ports.
At a latency of N cycles the L2 drives the first beat of a fill at the Nth edge after the edge at which it samples the request, and the block samples that beat one edge later.

Credits
=======

Three credit loops carry the L2 traffic:

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Loop
     - Counter at
     - Reset value
     - Rule
   * - L2 requests, per channel
     - the block
     - 4
     - the block sends on a channel only with a credit, and each ``l2_req_credit`` pulse returns one
   * - L2 fill beats, per channel
     - the L2
     - 8
     - the L2 sends a fill only with credits for all its beats, and each ``l2_fill_credit`` pulse returns one
   * - Slice fill beats, per slice
     - the top
     - 8
     - the top starts a fill to a slice only with credits for all its beats

Fills are always whole.
The L2 sends the beats of one fill on consecutive cycles, and a slice takes one fill at a time.
On every channel, the requests sent less the credits returned never exceed 4, and the beats sent less the credits returned never exceed 8.
``rst_n`` resets both ends of every credit loop at once, so every counter restarts at its reset value together with the buffers it counts.

Ordering and collisions
=======================

Requests
--------

The outcome of requests that meet on one address or resource is as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Requests of one slice to a page or sector that is already missing
     - They join the live entry as waiters, and the slice sends one L2 request for that page or sector.
   * - A ninth and further request to one missing page or sector
     - It takes an overflow entry with the same key and no L2 request, and is answered when the first entry's fill arrives.
   * - Requests while the miss table is nearly full, or while a channel's queue is full
     - Requests wait in the slice's pipeline, hits included, and intake stops once the skid buffer is full.
       No request is dropped.
   * - Requests of several slices to one page or sector
     - Every slice keeps its own entries and sends its own L2 request.
       The order among slices is free.
   * - A lookup in flight while a fill writes its set
     - The lookup is made again or the fill waits for it, and the response carries the cached or filled value, never a mixture of an evicted way and a new one.
       Only the latency grows.
   * - A request to the page or sector of a fill that is being installed
     - It either joins the entry and is answered by the fill, or hits the installed entry.
       Which one is free, and the response is the same.
   * - A request to the sector that a metadata fill evicts
     - It misses and allocates a new entry, or joins one.
   * - Miss completion and a hit in the same cycle
     - Neither waits, since completion does not use the return write port.
       Responses stay in request order.
   * - Requests of several slices for one L2 channel
     - Each channel grants one slice per cycle, round-robin.
       While every slice has requests queued for that channel alone, the channel's requests come from the slices in turn, slice 0 after slice 7.
       Requests of one slice to one channel leave in the order they were queued.
   * - Fills of several channels for one slice
     - The slice takes one whole fill at a time, round-robin among the channels.
       The L2 may return fills in any order.

Invalidates
-----------

A request accepted at a texture-unit port in a cycle after ``inv_ready`` has risen again, following the acceptance of an invalidate, never gets a translation or a code that was cached or in flight before that invalidate.
A request accepted earlier may get the old value only if it is answered before ``inv_ready`` rises.
Every request accepted up to the invalidate's acceptance is answered by then, and a later one that is still unanswered at the rise gets the new value.

- A page invalidate whose translation miss is in flight marks the entry.
  The entry's fill answers only its existing waiters and is not installed.
  A later request to the page allocates a new entry and sends a new L2 request, so two requests for one page can be outstanding on the L2 at once.
- A sector invalidate does the same for a metadata miss in flight.
- An invalidate of everything marks every entry and clears every valid bit.
- An invalidate applied in the same cycle as an install write keeps the fill out of the cache.
  Once the invalidate is done, no slice holds the old value.

Descriptors and registers
-------------------------

- A request accepted after ``reg_ack`` has risen for a descriptor write uses the new descriptor.
  A request accepted before ``reg_req`` rose uses the old one.
  A request accepted in between may use either, and its mode and extent then come from one descriptor value, never a mixture.
- A request of the rewritten format that is in flight keeps the mode it was accepted with.
- A counter read returns the count at one cycle between the rise of ``reg_req`` and the rise of ``reg_ack``.
  Requests in that window may or may not be counted.

Resets
======

Each reset is asynchronous at its port and synchronised inside the block.
The top enters the core reset within 4 ``clk`` edges after ``rst_n`` falls, and the slices within 6.
They leave it after the same number of edges once ``rst_n`` rises.
The register domain enters and leaves its reset within 4 ``reg_clk`` edges of ``reg_rst_n``.
Transfers at the ports between the fall of a reset and the moment the logic enters it carry no meaning and are dropped by both sides.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset alone
     - Effect
     - Ports while in reset
   * - ``rst_n``
     - Clears every valid bit, the miss tables, queues, fill and channel buffers, return slots, the pending invalidate and the counters.
       Restarts every credit counter at its reset value.
       Sets every descriptor to 0x01FF_FFFF.
       The register domain keeps its state.
     - ``tex_req_ready``, ``tex_rsp_valid``, ``l2_req_valid``, ``l2_fill_credit`` and ``inv_ready`` are low.
       Incoming ``l2_req_credit`` and ``l2_fill_valid`` are ignored.
       No register access is acknowledged, except one whose acknowledge was already crossing (see below).
   * - ``reg_rst_n``
     - Drops the handshake and returns the register domain to idle.
       The core side returns to idle when it sees the request fall.
       Descriptors, counters and all core state are kept.
     - ``reg_ack`` is low and ``reg_req`` is ignored.

No port accepts a transfer while the logic behind it is in reset.

The first access after each reset is handled as follows:

- After a core reset, every ``tex_req_ready`` rises by the 6th ``clk`` edge after ``rst_n`` rises, as the slice leaves its reset.
  Every slice accepts a request in the first cycle its ``tex_req_ready`` is high.
  The caches are empty, so the request misses and is answered normally.
- ``inv_ready`` rises by the 4th ``clk`` edge after ``rst_n`` rises, as the top leaves its reset.
  An invalidate accepted in the first cycle ``inv_ready`` is high is applied in every slice and completes normally.
- The L2 may send a fill as soon as it has a request, with its full fill credits, and the block may send 4 requests per channel at once.
- A register access pending when a core reset ends is carried out after it, so a descriptor write across a core reset takes effect.
  A read returns the values after the reset, and a descriptor written after the reset is in every slice copy.
- An access whose ``reg_ack`` has risen is done and is never carried out again.
- An acknowledge that the core side raised before it entered its reset may still be crossing into ``reg_clk``, so ``reg_ack`` can rise at any of the first three ``reg_clk`` edges after ``rst_n`` falls.
  Such an access was carried out before the reset.
  A read returns the value from before the reset, and a write's descriptor is then set to 0x01FF_FFFF by the reset.
  No other access is acknowledged while the core is in reset.
- A write cut by ``reg_rst_n`` takes effect whole or not at all.
  The first access after ``reg_rst_n`` ends is carried out, and its acknowledge may come later while the core side returns to idle.

Slice ports
===========

``translator_slice`` has the parameter ``MISS_ENTRIES`` (16 to 32), which the top never overrides.
Its ``tex_`` ports are those of one texture unit, on its north edge.
Every other port is on its south edge and runs on ``clk``.
The top reaches each slice through two spine flops in each direction, as it does with the slice's reset.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset pipeline
   * - ``tex_req_valid``, ``tex_req_ready``
     - in, out
     - 1
     - request handshake
   * - ``tex_req_data``
     - in
     - 96
     - request
   * - ``tex_rsp_valid``, ``tex_rsp_ready``
     - out, in
     - 1
     - response handshake
   * - ``tex_rsp_data``
     - out
     - 64
     - response
   * - ``alloc_enq_valid``
     - out
     - 1
     - one pulse for each L2 request put into a slice queue
   * - ``alloc_enq_channel``
     - out
     - 2
     - the queue's channel
   * - ``alloc_grant_valid``
     - in
     - 1
     - pop the head of queue ``alloc_grant_channel``
   * - ``alloc_grant_channel``
     - in
     - 2
     - granted channel
   * - ``alloc_req_valid``
     - out
     - 1
     - registered, one cycle after the grant reaches the slice's input
   * - ``alloc_req_channel``
     - out
     - 2
     - the popped queue's channel
   * - ``alloc_req_data``
     - out
     - 45
     - {kind, entry[5:0], address[37:0]}, bits 47 and 43:0 of the L2 request word
   * - ``fill_valid``
     - in
     - 1
     - one fill beat
   * - ``fill_data``
     - in
     - 64
     - beat data
   * - ``fill_tag``
     - in
     - 7
     - {kind, entry[5:0]}
   * - ``fill_credit``
     - out
     - 1
     - one pulse for each beat that leaves the 8-beat fill buffer
   * - ``inv_valid``
     - in
     - 1
     - one-cycle pulse, at most one outstanding
   * - ``inv_kind``
     - in
     - 2
     - as at the top
   * - ``inv_addr``
     - in
     - 32
     - as at the top
   * - ``inv_done``
     - out
     - 1
     - one-cycle pulse once the invalidate is applied and every request accepted up to its arrival is answered
   * - ``cfg_valid``
     - in
     - 1
     - broadcast bus, one-cycle pulse
   * - ``cfg_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``cfg_addr``
     - in
     - 8
     - register address
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_rdata``
     - out
     - 32
     - registered counter addr[1:0] one cycle after a read of 0x20 to 0x3F, held otherwise
   * - ``scan_en``
     - in
     - 1
     - scan enable of the clock gates
   * - ``scan_in``
     - in
     - 7
     - chain inputs, unused in the RTL
   * - ``scan_out``
     - out
     - 7
     - chain outputs, tied to 0 in the RTL until stitched

While a slice is in reset, ``tex_req_ready``, ``tex_rsp_valid``, ``alloc_enq_valid``, ``alloc_req_valid``, ``fill_credit`` and ``inv_done`` are low.
``alloc_enq_channel``, ``alloc_req_channel`` and ``alloc_req_data`` keep their last values, and the top uses them only with their valids.
The slice writes its descriptor copy on a ``cfg_`` write of 0x00 to 0x0F, at the edge that samples the write.
A request accepted at that edge uses the old value, and a request accepted at any later edge the new one.
Every slice answers a counter read, and the top selects slice ``cfg_addr[4:2]``.
The top grants a slice only for a queue that holds a request.
A queue holds the request from the cycle in which ``alloc_enq_valid`` is high, so a grant may come in that cycle.
The top sends a slice a fill only with credits for all its beats.
The slice's ``tex_`` ports are constrained at 560 ps for setup and at -50 ps for hold, as derived in *Asahikawa-TLB specification*, section Sizes and margins.

Integration notes
=================

- The texture units and the L2 channel ends reset with ``rst_n``.
  They drop everything in flight, and their credit counters restart at their reset values with the block's.
  A core reset of the block alone, without its neighbours, breaks the credit loops.
- The L2 keeps a request buffer of 4 per channel and starts with 8 fill-beat credits per channel.
- The L2 returns a request credit when it takes the request out of its buffer, whether or not it can send fills at that time.
  A slice can hold a metadata fill until hits on the victim row leave the pipeline, while a request behind them waits for a queue that needs request credits.
  An L2 that returned request credits only with the fills could therefore deadlock the block.
- The L2 returns the request's bits 47:38 as the fill tag, on every beat of the fill.
- The register master resets with ``reg_rst_n`` and starts with ``reg_req`` low.
- ``clk`` and ``reg_clk`` are asynchronous to each other.
  In the mode ``shift`` both run at 10 ns with ``scan_en`` high.
- The scan chains are numbered as under `Scan ports`_.
  Their lengths come from the stitching, and a tester shifts every chain at least its length.
- The port budgets assume a BUFx4_ASAP7_75t_R driver and a 5 fF load at every port.
  Every top port has a buffer in the top's own rows.
- The texture-unit ports sit on the north edge in slice order, the L2 and invalidate ports on the south edge at the centre, and the clocks, resets, register and scan ports on the west edge.
