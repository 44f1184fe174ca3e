================================
Asahikawa-TLB integration notes
================================

``texture_translator`` is delivered as one hard block of 986.904 x 164.970 um in ASAP7. It holds
eight copies of the hardened slice ``translator_slice`` in one row, the top's spine under them and
a 4 um strip of port buffers above them. The chip places twelve of these blocks, one per shader
cluster, each between its cluster's texture units to the north and the L2 crossbar to the south.

``make handoff`` writes every view of both levels from the routed databases into
``build/handoff/slice`` and ``build/handoff/translator``, and lists them in
``build/handoff/MANIFEST.txt`` with their checksums, the stage and corner that made each one, and
the views that are estimates. The slice's views are needed only to time or check the block flat,
because the top's views already contain the slices.

======================  ================================================================
View                    Content
======================  ================================================================
GDS                     the routed layout merged with the kit's cell layouts and, at the
                        top, the slice's GDS. Filler cells are placed. The SRAMs are
                        empty cells, because the kit has no layout for them.
LEF                     the abstract, with signal pins at the die edge, supply pins on
                        M9 (M6 at the slice) and every layer in use blocked over the
                        whole outline
Liberty                 one timing view for each of SS, TT and FF
Verilog                 the final netlist without fill, decap and tap cells, and a
                        physical netlist with them and with the supply connections
SPEF                    the flow's extraction of the routed database, for each corner
SDC                     the mode files ``func`` and ``shift`` that sign-off reads, with
                        the common file that they source
======================  ================================================================

The mode files source the sign-off command's helper for the mean clock arrival, which comes with
that command and is not part of the hand-off.

The figures below come from release run R4 unless they name another source. Pin positions and
chain lengths were read from the routed database of the build at commit 1f7bba2, whose floorplan
and pins are those of R4.

Outline and pins
================

The outline is 986.904 x 164.970 um, about 6:1, and is fixed since RTL freeze. Pins stand on the
north, south and west edges. The east edge has none. Each pin is a 0.024 x 0.084 um shape on the
die edge, on M5 at the north and south and on M4 at the west. Positions are from the die's
south-west corner, and the pins of a row follow the order given, with bus bits in ascending order.

.. list-table::
   :header-rows: 1
   :widths: 9 6 41 16 10 18

   * - Edge
     - Layer
     - Ports in order
     - First pin (um)
     - Pitch (um)
     - Pins
   * - north
     - M5
     - ``tex_req_valid[u]``, ``tex_req_ready[u]``, ``tex_req_data[96u+95:96u]``
     - x = 6.300 + 124.224u
     - 0.624
     - 98 for each unit u
   * - north
     - M5
     - ``tex_rsp_valid[u]``, ``tex_rsp_ready[u]``, ``tex_rsp_data[64u+63:64u]``
     - x = 73.644 + 124.224u
     - 0.576
     - 66 for each unit u
   * - south
     - M5
     - ``l2_req_valid[c]``, ``l2_req_credit[c]``, ``l2_fill_valid[c]``, ``l2_fill_credit[c]``,
       ``l2_fill_tag[10c+9:10c]``, ``l2_req_data[48c+47:48c]``, ``l2_fill_data[64c+63:64c]``
     - x = 297.612, 366.684, 554.172 and 623.244 for c = 0 to 3
     - 0.528
     - 126 for each channel c
   * - south
     - M5
     - ``inv_valid``, ``inv_ready``, ``inv_kind``, ``inv_addr``
     - x = 455.628
     - 2.160
     - 36
   * - west
     - M4
     - ``scan_en``, ``scan_in``
     - y = 1.212
     - 0.192
     - 57
   * - west
     - M4
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``
     - y = 12.780
     - 0.816
     - 4
   * - west
     - M4
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - y = 17.052
     - 0.096
     - 75
   * - west
     - M4
     - ``scan_out``
     - y = 26.220
     - 0.096
     - 56

Unit u's pins stand above slice u, slice 0 at the west, so the texture units attach in order from
west to east. The invalidate port lies between channels 1 and 2 at the middle of the south edge.
The west pins take the lowest 32 um of that edge. The pin plan is written as fractions of each
edge in the top's floorplan settings, and the pitches follow from it and from the M4 and M5 track
pitch of 0.048 um.

Supplies and bumps
==================

The block has one supply, VDD (0.63 V at SS), and its ground VSS. Both are brought out as M9
pins, straps 1.6 um wide that run north to south over the whole height. Each rail has 46 straps
at a pitch of 21.6 um, and each VSS strap lies 3.2 um west of a VDD strap. The slices take their supply from the top's M7 straps through their
own M6 pins, so the chip connects to M9 only.

The block is fed from bumps. The bump sites follow one rule:

- Four rows of bumps run east to west, 43.2 um apart and centred on the die's middle line
  (y = 17.69, 60.88, 104.09 and 147.28 um).
- VDD and VSS alternate along each row and from row to row, so that each rail's bumps are
  86.4 um apart along a row and 61 um apart diagonally.
- Each rail has 46 bumps. A bump is a 16 um pad centred on one M9 strap of its rail.

The table of sites is ``sources.VDD`` and ``sources.VSS`` under ``[power]`` in the top's sign-off
configuration, where each bump appears as three source points on its strap (the pad's middle and
its two edges). That table is the reference for the chip's bump map. The M8 and M9 mesh is still
being changed to meet the drop limit (see `Open items`_), and the sites may move with it.

Power and IR drop
=================

The static drop limit is 3% of the supply on each rail, counted from the bump sites. The drops of
the two levels add, so the limit is shared as follows.

============  =======  ==================================  ========================
Level         Share    Measured                            Run
============  =======  ==================================  ========================
Slice         0.5%     0.23% (estimate)                    R4
Top           2.5%     3.64% on VDD, 3.56% on VSS (fails)  R4
Top           2.5%     2.09% on VDD, 2.69% on VSS (fails)  R5, drop check alone
============  =======  ==================================  ========================

The power figures are those of sign-off's power check in R4, at TT, at 1.176 ns and with the
activity of the testbench's sustained workload. Each SRAM counts twice, once from its typical
view and once as the stated 1.5 mW (2.5 mW for the 256x128), so the figures are estimates on the
high side.

=====================  ============  ==========================================
Item                   Power         Basis
=====================  ============  ==========================================
One slice              29.4 mW       of which 22.9 mW in its five SRAMs
Whole block            247.5 mW      eight slices and the top, 0.163 mm2
Power density          1.5 W/mm2     whole block over its die
=====================  ============  ==========================================

Clocks
======

Both clocks enter at the west edge. ``clk`` feeds the top's tree, which reaches the top's registers
and each slice's clock pin, and each slice has its own tree. Delay buffers at the slice clock pins
bring the mean arrival at the slices' registers to within 15 ps of the top registers' mean at SS.
``reg_clk`` serves the register block at the west end of the spine only.

=========  ======================  ===================  ===================================
Clock      Period                  Mean insertion (R4)  Relation
=========  ======================  ===================  ===================================
clk        1.176 ns (850 MHz)      652 ps at SS         asynchronous to ``reg_clk``
reg_clk    10 ns                   not measured         asynchronous to ``clk``
both       10 ns in mode shift                          ``scan_en`` high
=========  ======================  ===================  ===================================

The constraints take 35 ps of setup and 8 ps of hold uncertainty in both modes, and 5% of on-chip
variation on cells and nets (10% on the SRAMs). Core skew through the hierarchy was 118.6 ps at SS
and 76.0 ps at FF in R4, against 100 ps.

Resets
======

Both resets are active low and asynchronous at their pins. Each is synchronised in its own domain
by two flops and then used as a synchronous reset, and the slices get the core reset two spine
flops later. Each reset must stay low for at least 4 cycles of its own clock with that clock
running.

=============  ====================================  ==============================================
Reset alone    Clears                                Keeps
=============  ====================================  ==============================================
``rst_n``      valid bits, miss tables, queues,      the register domain, so a pending register
               fill and channel buffers, return      access completes after the reset
               slots, the pending invalidate, the
               counters. Every credit counter
               restarts and every descriptor
               returns to 0x01FF_FFFF.
``reg_rst_n``  the register handshake, which          descriptors, counters and every core state
               returns to idle
=============  ====================================  ==============================================

The top enters and leaves the core reset within 4 ``clk`` edges of ``rst_n`` and the slices within
6. The register domain follows ``reg_rst_n`` within 4 ``reg_clk`` edges. No port accepts a
transfer while the logic behind it is in reset. The ports' behaviour in reset and the first access
after each reset are given in *Asahikawa-TLB interface*, section Resets.

The texture units and the L2 channel ends reset with ``rst_n``, because the credit loops restart
at both ends in the same cycle (*Asahikawa-TLB interface*, section Integration notes).

Port budgets
============

Every budget counts from the mean clock arrival at the block's own registers, at the corner being
timed, and not from the clock pin. In the constraints this is the register clock pin whose
arrival lies closest to the mean, named by ``-reference_pin``. The chip therefore sees each port
as if the block's registers were clocked at its ``clk`` pin plus the block's mean insertion delay,
which the timing views carry.

Measured from the ``clk`` pin, the inputs therefore need a long hold and a negative setup time. In
the SS view ``tex_req_valid[0]`` has a hold requirement of about 490 ps and a setup requirement of
about -88 ps. The chip's tree must reach the block's ``clk`` pin earlier than the registers that
talk to it by about the block's insertion delay, or the chip must carry that hold itself.

==============================  ======================  ===========  =====  ============
Ports                           Clock                   Max delay    Min    Mode
==============================  ======================  ===========  =====  ============
``tex_*``                       clk                     470 ps       0      func
``l2_*``                        clk                     590 ps       0      func
``inv_*``                       clk                     530 ps       0      func
``reg_*``                       reg_clk                 5 ns         0      func
``scan_in``, ``scan_out``       clk (chain 7 reg_clk)   cut in func  0      func
every port                      its clock               5 ns         0      shift
``rst_n``, ``reg_rst_n``        none                    1.176 ns     none   both
==============================  ======================  ===========  =====  ============

The budgets assume a BUFx4_ASAP7_75t_R driving every input and 5 fF on every output. Every top port
has a buffer in the top's own rows. The paths between ``clk`` and ``reg_clk`` end at synchronisers
or at registers enabled by a synchronised signal, and are bounded to 1.176 ns without a hold check.

Timing models
=============

Each corner's Liberty view is written in a session of its own from the routed database, its
extraction and the ``func`` constraints less their driving cells. The top's views contain the
slices through the slice's own routed views.

======  ======================  ========================================
Corner  Conditions              File
======  ======================  ========================================
SS      0.63 V, 100 C           ``texture_translator_ss.lib``
TT      0.70 V, 25 C            ``texture_translator_tt.lib``
FF      0.77 V, 0 C             ``texture_translator_ff.lib``
======  ======================  ========================================

- Every view is an estimate, because the SRAMs have one typical view (0.7 V, 25 C) that every
  corner reads.
- The views were written with the constraints' on-chip variation in force, 5% on cells and nets
  and 10% on the SRAM arcs.
- The kit has one set of extraction rules, so every corner reads the same parasitics. Sign-off
  times the block with its own slow and fast RC, which the views do not carry.
- The timing model leaves out exceptions given with ``-to``, such as the cut at ``scan_out`` in
  func, and times those paths as ordinary paths of their clock. The views are tighter than
  sign-off there.
- Mode ``shift`` has no view. It is timed on the netlist with its SDC.

Scan
====

Every flop is a scan flop, stitched by location after placement. The block has 64 chains between
``scan_in`` and ``scan_out`` on the west edge.

===========  ==========  ==================  ============================
Chains       Clock       Flops per chain     Owner
===========  ==========  ==================  ============================
0 to 6       clk         956 (chain 6: 952)  top
7            reg_clk     79                  top, register block
8 + 7s + k   clk         940 (k = 5: 935)    chain k of slice s
===========  ==========  ==================  ============================

In mode ``shift`` both clocks run at 10 ns with ``scan_en`` high. The scan flop has only an
inverted output, so data inverts at every flop of a chain. ``scan_en`` is low in functional
operation, and the RTL ties every ``scan_out`` low, so a simulation of the RTL shows zeros there.
A tester shifts each chain at least its length, 956 cycles for the longest.

Routing layers and keep-outs
============================

The slices route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only. The
abstract blocks every layer from M1 to M9 over the whole outline, so the chip routes nothing over
the block. Its wires meet the pins from outside the outline, on M5 at the north and south edges
and on M4 at the west.

The core and its rows stop 0.54 um inside the die edge, and the M9 straps 0.53 um inside it. We
have not checked DRC with chip-level cells or wires next to the outline, so the chip should keep
its own spacing rules at the block's edge until that is done.

Open items
==========

The block is not signed off. R4 passed every check of the top but the static drop, and the slice
signed off whole. The build behind this hand-off has not been through sign-off. The following
items are open:

- The top's static drop misses its 2.5% share (3.64% on VDD and 3.56% on VSS in R4, 2.09% and
  2.69% with twice the M8 and M9 straps in R5), and the bump sites may move with the fix.
- Core skew through the hierarchy is 118.6 ps at SS against 100 ps. The planned trunk and
  balanced clock tree of the top is not built.
- Merged metadata misses with fills flowing reach 2.724 requests per cycle for the block against
  8, and the sustained rate with fills is 4.885.
- The top has about 43,000 placed logic cells against the planned 16,000, and the block about
  291,000 against 232,000.
- The top's fitted layer RC misses 5% on M7 (-5.9%), and the widened stage margins have not been
  tested on a new build.
- The committed flow differs from R4's in the top's M8 and M9 pitch, which only the drop check
  has seen (R5).
