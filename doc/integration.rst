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

The figures below come from release run R6 unless they name another run. R6 is a clean
``make signoff`` of commit f034c81, in which the slice signed off. The top's flow stopped there at
global routing and was built again at commit 5fd3a52, whose changes after f034c81 leave
the RTL, the slice, the floorplan and the pins as they were. Pin positions were read from the top's
floorplan in R6, and the chain lengths from the scan shift of release run R13's final netlists.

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
     - y = 1.980
     - 0.144
     - 65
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
     - y = 25.836
     - 0.096
     - 64

Unit u's pins stand above slice u, slice 0 at the west, so the texture units attach in order from
west to east. The invalidate port lies between channels 1 and 2 at the middle of the south edge.
The west pins take the lowest 32 um of that edge. The pin plan is written as fractions of each
edge in the top's floorplan settings, and the pitches follow from it and from the M4 and M5 track
pitch of 0.048 um.

Supplies and bumps
==================

The block has one supply, VDD (0.63 V at SS), and its ground VSS. Both are brought out as M9
pins, straps 2 um wide that run north to south over the whole height. Each rail has 46 straps
at a pitch of 21.6 um, and each VSS strap lies 3.2 um west of a VDD strap. Under them the M8
straps run east to west, 1.6 um wide at a pitch of 5.4 um. The slices take their supply from the
top's M7 straps through their own M6 pins, so the chip connects to M9 only.

The block is fed from bumps. The bump sites follow one rule:

- Four rows of bumps run east to west, 43.2 um apart and centred on the die's middle line
  (y = 17.69, 60.88, 104.09 and 147.28 um).
- VDD and VSS alternate along each row and from row to row, so that each rail's bumps are
  86.4 um apart along a row and 61 um apart diagonally.
- Each rail has 46 bumps. A bump is a 16 um pad centred on one M9 strap of its rail.

The table of sites is ``sources.VDD`` and ``sources.VSS`` under ``[power]`` in the top's sign-off
configuration, where each bump appears as three source points on its strap (the pad's middle and
its two edges). That table is the reference for the chip's bump map. The grid was changed for the
drop limit after R4 without moving the sites, because the M9 straps were widened on the same lines.
They stay as they are unless the top's drop check in R6 fails (see `Open items`_).

Power and IR drop
=================

The static drop limit is 3% of the supply on each rail, counted from the bump sites. The drops of
the two levels add, so the limit is shared as follows.

============  =======  ====================================================  ========================
Level         Share    Measured (estimate)                                   Run
============  =======  ====================================================  ========================
Slice         0.5%     0.23% on VDD, 0.27% on VSS                            R6
Top           2.5%     1.13% on VDD, 1.02% on VSS                            R6c
Top           2.5%     1.08% on VDD, 0.98% on VSS                            G4, drop check alone
Slice         0.5%     0.28% on the worse rail                               R11 (release 1.1)
Top           2.5%     1.13% on VDD, 1.03% on VSS                            R11 (release 1.1)
Slice         0.5%     0.25% on VDD, 0.26% on VSS                            R13 (release 1.2)
Top           2.5%     1.13% on VDD, 1.02% on VSS                            R13 (release 1.2)
============  =======  ====================================================  ========================

The power figures are those of sign-off's power check in R6, where it reported, at TT, at 1.176 ns and with the
activity of the testbench's sustained workload. Each SRAM counts its typical view's power and, where
that falls short of the stated 1.5 mW (2.5 mW for the 256x128), the difference. Only the 256x128
falls short, by 0.08 mW, which is counted as 0.1 mW. The views are typical only, so every power and
drop figure is an estimate.

=====================  ===========================  ==========================================
Item                   Power (estimate)             Basis
=====================  ===========================  ==========================================
One slice              22.04 mW                     of which 14.51 mW in its five SRAMs
Whole block            188.7 mW                     eight slices and the top's 12.4 mW, 0.163 mm2
Power density          1.16 W/mm2                   whole block over its die
=====================  ===========================  ==========================================

Run G4 counted 180 mW for the block under the same SRAM model, with each slice at 21.03 mW.

Clocks
======

Both clocks enter at the west edge. From the ``clk`` pin a trunk runs east along the spine to the
midpoint between the clock pins of slices 3 and 4, and a binary tree below it splits from there to
every slice's clock pin, each level on a line of its own. The router keeps the trunk's wide wires
on M6 and M7. Each path from the pin to a slice passes 9 BUFx16f. Each leaf also
drives a tap beside it, and every ``clk`` register of the top is clocked from the tap of the slice
whose pin lies nearest along the spine. Delay buffers after each tap bring the mean arrival at its
registers close to the slices' registers' mean at SS, and on the routed layout the ECO stage moves
an early tap's clock buffers to their slower threshold twin. Each slice has its own tree. ``reg_clk``
serves the register block at the west end of the spine only. The tree is described in *Asahikawa-TLB
specification*, section Clock tree.

=========  ======================  ==============================  ===========================
Clock      Period                  Mean insertion (R6)             Relation
=========  ======================  ==============================  ===========================
clk        1.176 ns (850 MHz)      672.9 ps at SS, 463.0 at FF     asynchronous to ``reg_clk``
reg_clk    10 ns                   not measured                    asynchronous to ``clk``
both       10 ns in mode shift                                     ``scan_en`` high
=========  ======================  ==============================  ===========================

On sign-off's extraction of run K2, the slices' registers took their clock 644.3 ps after the
``clk`` pin at SS and 432.0 ps at FF. Release 1.1's run R11 built the tree as it stands now, with
the tree below the centre on a line of its own, and there they took it 646.5 ps after the pin at
SS and 434.9 ps at FF. In release 1.2's run R13, with each level of that tree on its own line,
they took it 662.7 ps after the pin at SS and 444.1 ps at FF.

The constraints take 35 ps of setup and 8 ps of hold uncertainty in both modes, and 5% of on-chip
variation on cells and nets (10% on the SRAMs). Core skew through the hierarchy was
85.1 ps at SS and 51.5 ps at FF in R6, against 100 ps. Run K2 gave 89.0 ps and
47.9 ps, R11 38.4 ps and 31.4 ps, and R13 37.3 ps and 32.7 ps.

Resets
======

Both resets are active low and asynchronous at their pins. Each is synchronised in its own domain
by two flops and then used as a synchronous reset, and the slices get the core reset two spine
flops later. ``rst_n`` must stay low for at least 6 ``clk`` cycles, so that the slices are in reset
before it rises, and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles, each with its clock running.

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
R6's SS view ``tex_req_valid[0]`` has a hold requirement of about 390 ps and a
setup requirement of about 7 ps. The chip's tree must reach the block's
``clk`` pin earlier than the registers that talk to it by about the block's insertion delay, or
the chip must carry that hold itself.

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
- The views carry no crosstalk. No check of crosstalk ran at either level, and the router's
  crosstalk repair is off at the top because no limit asks for it (*Top repair growth (B0, N1)*).

Scan
====

Every flop is a scan flop, stitched by location after placement. The block has 64 chains between
``scan_in`` and ``scan_out`` on the west edge.

===========  ==========  ==================  ============================
Chains       Clock       Flops per chain     Owner
===========  ==========  ==================  ============================
0 to 6       clk         956 (chain 6: 953)  top
7            reg_clk     81                  top, register block
8 + 7s + k   clk         892 (k = 6: 890)    chain k of slice s
===========  ==========  ==================  ============================

In mode ``shift`` both clocks run at 10 ns with ``scan_en`` high. The scan flop has only an
inverted output, so data inverts at every flop of a chain. ``scan_en`` is low in functional
operation, and the RTL ties every ``scan_out`` low, so a simulation of the RTL shows zeros there.
A tester shifts each chain at least its length, 956 cycles for the longest.

Sign-off shifts a pattern through every chain of the final netlists, those of the routed
databases after the ECO, which the GDS holds. The top is simulated with the slice's final netlist
in each of its eight slices, so all 64 chains are flushed from the top's ports, with ``clk`` and
``reg_clk`` each clocking its own chains.

Routing layers and keep-outs
============================

The slices route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only. The
abstract blocks every layer from M1 to M9 over the whole outline, so the chip routes nothing over
the block. Its wires meet the pins from outside the outline, on M5 at the north and south edges
and on M4 at the west.

The core and its rows stop 0.54 um inside the die edge. The M9 straps start 0.53 um inside the
south edge and end 0.53 um (VSS) and 0.33 um (VDD) inside the north edge. We have not checked DRC
with chip-level cells or wires next to the outline, so the chip should keep its own spacing rules
at the block's edge until that is done.

Open items
==========

Release 1.2's run R13 (runs/release_1_2.rst), a clean build of commit 5abb04b, gives SIGNOFF PASS
at both levels: the slice with setup at +32.0 ps at SS and hold at +9.8 ps at FF, and the top with
setup at +28.0 ps at SS and hold at +12.7 ps at FF in mode func and +9.1 ps in mode shift, static
drop 1.13% on VDD and 1.02% on VSS, and core skew through the hierarchy of 37.3 ps at SS. Flat
timing passes in both modes at SS and FF, with +22.2 ps of setup and +9.1 ps of hold at the worst.
``make handoff`` made the hand-off views from R13's databases. Figures elsewhere in these notes that name R6, K2 or R11 were not measured again on R13
unless they say so. The block is not signed off by the specification's rule, because one of the
project's own checks fails:

- The stage margins, derived on two other layouts of the flow before release 1.2, are exceeded at
  the clock tree stage of both levels: 69.2 ps needed against 55 ps at the slice and 93.1 ps
  against 80 ps at the top. The margins concern the flow's own estimates, not the delivered
  timing.
- The top has far more cells than the planned 16,000: 38,372 routed logic cells in R13 by our own
  count, and the block 318,916 against about 232,000.
- Hold repair uses buffers alone, the platform's BUFx2 hold cell among them, since the platform's
  don't-use list bars the delay cells. The routed slice has 2,072 hold cells and the top 2,885
  (R13).
