================================
Clock estimates and hold repair
================================

Release 1.0 repaired hold with the HB delay cells, which the platform's don't-use list bars, and
its top missed two of our own checks: flat timing at SS and the stage margin of global route. Both
came from estimates that did not price the clock as it is built. These runs take the delay cells
out of hold repair, fix the estimates at their causes and derive the stage margins again.

==== =========== ============================================================================
Run  Commit      What it built
==== =========== ============================================================================
E0   ea70b1b     the flow after release 1.0, as a reference; it repeats R9 and R9a exactly
E1   5b3649d     hold repair within the lists, trunk estimate, slice pin latencies; built from
                 the work tree before that commit, with the top's hold margin still at 25 ps
E2   6cc8b20     E1 with the top's hold margin at 15 ps and the slice's clock gate latency
E3   6cc8b20     E2 at 4 threads in place of 6: the same layout to the last figure
E4   43ebf5e     E2 with the tree on a line of its own and plain leaf nets, placer's first draw
E5   43ebf5e     E4 on the placer's second draw (``tools/place_options_draw_2.txt``)
E6   43ebf5e     E4 on the placer's third draw, which commit 9708c78 makes the flow's own
==== =========== ============================================================================

Each run is ``make route-translator gds-translator views-slice-routed`` in an empty build folder,
at 4 to 6 threads. Figures are the flow's own, on its final extraction, unless a line says
otherwise. No run here had a whole sign-off. The release run R11 builds E6's flow and draw, with
the scan enable pass that commit da4f6ea adds to the top's ECO stage, and has one (*Release 1.1*).

Hold repair within the platform's lists
=======================================

The hold list now names the platform's hold cell, BUFx2 in RVT, and the HB cells stay barred, in
hold repair too. Hold repair takes the buffers that the lists allow. It added BUFx2 and BUFx4 in
RVT almost alone, and a few LVT and SLVT buffers at the slice. Synthesis no longer bars the hold list, and gives the same
netlists as before at both levels.

The hold cells, counted by ``make hold-cells`` (cells that hold repair added, by their names):

==========  ===========  ======  ======  ======  ======  ======  ======
Level       Stage        E0      E1      E2      E4      E5      E6
==========  ===========  ======  ======  ======  ======  ======  ======
slice       clock tree   650     1,145   1,173   1,173   1,513   1,234
slice       routed       1,224   1,685   1,754   1,754   2,321   2,029
top         clock tree   904     2,170   2,241   2,218   2,594   2,360
top         routed       3,704   6,920   2,912   2,891   3,323   3,351
==========  ===========  ======  ======  ======  ======  ======  ======

Every hold cell from E1 on is a BUFx2 or BUFx4, in RVT but for the few that the top's threshold
swap moved to LVT or SLVT; the slice of E6 has 732 BUFx4 among its 2,029.

E0's hold cells were HB1xp67 to HB4xp67 but for 57 buffers at the slice and 85 at the top. A buffer
delays a short path less than a delay cell does, so a path takes more of them. Where the top's hold
cells sit, by a walk from each hold cell back to its path's start and on to its end:

=================================  ======  ======
Path of a top hold cell            E0      E1
=================================  ======  ======
register to register               1,853   4,303
input port to register             1,206   2,113
other logic to register            224     344
to an output port                  177     40
input port to a slice pin          142     7
other                              102     113
=================================  ======  ======

Most endpoints near hold on the top are scan data pins, which are timed for hold in mode func too
(in E1 all 853 endpoints within 25 ps before the trim), and the input ports are the L2 fill ports, whose budgets allow no minimum input
delay above 0. Few hold cells stand on port paths into the slices, which carry their own.

E1 repaired the top's flop paths on global routes to 25 ps. That margin covered the hold that
paths between two taps lost from global route to extraction while the trunk was priced over M2
(below). With the trunk priced at its rule, no endpoint of E1 that stood within 35 ps of hold on
global routes lost more than 11.4 ps to the final extraction, so E2 repairs to 15 ps. That took the
top's hold repair on global routes from 3,885 cells to 653, and the trim's from 1,037 to 138, and
the routed top has fewer hold cells than with the delay cells (2,912 against 3,704).

The slice's hold cells grew by half and more (1,224 in E0, 1,754 to 2,321 from E2 on). Most sit on
its texture ports, whose -50 ps minimum delays keep the hold cells for the clock offset between the
levels inside the slice, and on the SRAMs' data inputs. With the top's registers now within 30 ps of
the slices' mean, a smaller bound on those ports would take cells out of the slice. It was not
tried, because the slice's constraints and its sign-off budgets would change with it.

Hold trim and shift repair
==========================

``flow/shift_hold.tcl`` and ``flow/translator_hold_trim.tcl`` passed their margin to the timer's
path search in seconds (5e-12 for 5 ps), where it takes ps, so they selected only endpoints that
already missed hold. They now pass ps, and each logs its endpoints within 0, 5, 10 and 25 ps of
hold at FF. The counts on the top of E0 and of E6, on global routes at FF in mode func (the
trim) and in mode shift (the shift repair):

=========================================  =================  =================
Step on the top, global routes             E0 (seconds)       E6 (ps)
=========================================  =================  =================
Endpoints the trim repairs                 163 (missing)      39 within 15 ps
Hold cells the trim takes out              797                148
Hold cells the trim puts back              664                140
Endpoints the shift repair repairs         7 (missing)        0 within 5 ps
=========================================  =================  =================

On E6, before the trim, no endpoint stood within 5 ps of hold in mode func and 4 within 10 ps, all on
scan paths, and 2,065 within 25 ps, 2,052 of them at scan data pins: a scan neighbour meets hold by
its own path alone, and the repair pads it only to the margin. The removal left 26 endpoints short
of hold, which the trim's repair took back above its margin. In mode shift no endpoint of E6 stood
within 5 ps before the shift repair, so it added nothing. E1 still repaired to 25 ps, and there the
trim selected 887 register endpoints and put 1,037 hold cells back.

Trunk estimate on global routes
===============================

The trunk's nets carry a rule of five times the minimum width. The global router leads long
pieces of them over M2: in E0 the net from the centre node had 239 um of its route on M2 and 40 um
on M6 and M7. The estimate prices those pieces at M2's narrow wire (8,398 ohm for that net, where
the extraction of the routed net gives 1,212), while the detailed router builds the net on M6 and
M7 at the rule's width. Where the route does lie on M6, the estimate does price the rule's width.
So the slices' registers' mean came 159 ps late on global routes:

=================================  ============  =============  ===============
E0 at SS                           Global route  Placement      Extraction
=================================  ============  =============  ===============
Slice clock pins (ps)              600 to 632    473 to 507     428 to 477
Slices' registers' mean (ps)       803.8         670.5          645.1
Taps against that mean (ps)        -17 to -1     -50 to +16     -46 to +10
=================================  ============  =============  ===============

On global routes the trunk's nets now keep their placement estimate and every other net takes its
global route's (``estimate_global_routing`` in ``flow/corners.tcl``). The tap balance, the hold
repair and the stage report on global routes all use it, and so does the stage margins check. On
E1 the mean on global routes was 661.4 ps against 628.7 ps extracted.

The balance still cannot see where the detailed router takes the trunk. In E2 it routed the net
from the quarter node west of the centre (``clock_tree_0_1_net``) on narrow wires, 5,767 ohm
against 810 ohm in E0, and slices 0 to 3 took their clock 90 ps late: the pins spread
over 126.7 ps, and the flow's final timing missed setup by 28.1 ps and hold by 71.7 ps. That net
ran back west along the trunk's own line, where two wide wires had no room, as in run K3
(*Top clock tree*). E4 moves the tree below the centre to a line of its own, midway between the
trunk and the leaves, reached by a riser above the centre node. The short nets from a leaf buffer
to its slice pin and tap keep the plain rule, since E4's first layout left spacing faults where a
wide wire met the slice's M5 clock pin on seven slices.

Skew shares on the flow's extraction, at SS and FF, from the slice clock pins and the top's
registers against the slices' mean (the pins' arrival plus each slice's register arrival from its
timing view):

===  =================  =================  ==============
Run  Between pins (ps)  Top against mean   Setup, hold
===  =================  =================  ==============
E0   49.9, 50.6         52.8, 42.8         +7.8, +10.0
E1   24.2, 19.1         17.7, 17.4         +31.0, +16.8
E2   126.7, 116.9       64.6, 62.2         -28.1, -71.7
E4   52.6, 53.4         43.3, 36.7         +16.9, -8.8
E5   17.5, 14.4         23.8, 20.1         +30.1, +15.9
E6   13.6, 14.2         25.3, 20.6         +45.1, +15.5
===  =================  =================  ==============

The tree's own line did not settle the routing. On E4 the router again left narrow pieces on the
wide nets below the centre (2,417 ohm on the west quarter node's net), slices 2 and 3 took their
clock 36 to 52 ps after slices 0 and 1, and the flow's final hold missed by 8.8 ps at FF. On the
placer's second and third draws (E5 and E6) it built every branch on its rule. The flow takes the
third draw (``tools/place_options.txt``), and the open list keeps the cause: the detailed router
builds the wide rule only where it finds room among the spine's wires, and no stage before it sees
where that fails. A repair of the leaf arrivals on the routed database, by delay buffers on the
early leaves, is the next step; it was not written.

Latencies before the tree
=========================

Before the tree, clocks are ideal. A slice's timing view counts its own insertion delay into every
arc at its pins, 188.3 ps at SS, so paths into a slice were optimistic and paths out of it
pessimistic by that much at the top's placement. Each slice pin now takes that delay back as a
negative latency. At the slice, the tree clocks each clock gate 74 to 93 ps before the registers'
mean at SS (E1), and placement times the gates at -85 ps. The SRAM clock pins came within 5 ps of
the registers' mean in E1, as the tree stage balances them, and keep no latency.

Stage margins
=============

The margins before the tree stood at 215 to 480 ps, since the pre-tree stages counted the slices'
insertion delay into paths at the top and timed clock gates at the registers' mean in the slice.
With the latencies above, the mean gap before the tree fell from about 225 ps to between -46 and
+40 ps at the top. What remains at the worst endpoints is the hold cells that later stages put on
the same paths: the L2 fill ports' paths into the fill port registers and the invalidate port's
into the broadcast register at the top, whose budgets allow no minimum input delay above 0, and the
SRAMs' inputs and the texture ports in the slice. No estimate before the tree sees those cells.

The margins are derived on E4 and E5 and tested on E6, whose flow and draw the release run R11
repeats (*Release 1.1* gives R11's figures).
Needed is the largest gap of a stage's slack over the extracted slack on the 200 worst endpoints,
and mean its mean (``make stage-margins``), both in ps:

===========  ===============  ==========  ===============  ==============  ==============  ======  ===============
Level        Stage            Old margin  E0 needed, mean  E4              E5              Margin  E6 (test)
===========  ===============  ==========  ===============  ==============  ==============  ======  ===============
slice        global place     260         248.1, 82.2      208.6, 83.2     301.9, 83.9     305     219.7, 108.3
slice        detailed place   215         330.7, 142.6     185.5, 118.1    269.7, 84.9     270     190.0, 112.6
slice        clock tree       95          49.2, -27.7      54.7, -10.8     54.4, 4.4       55      68.4, -3.2
slice        global route     0           -1.6, -23.1      12.8, -22.0     0.8, -16.7      15      -4.0, -14.4
top          global place     480         447.3, 223.1     343.0, -5.9     402.9, -46.2    405     230.9, -46.1
top          detailed place   455         418.1, 229.9     318.0, 39.8     378.2, 22.9     380     304.5, 14.6
top          clock tree       160         119.6, 17.5      79.9, 9.9       60.7, 3.0       80      55.1, 1.4
top          global route     0           27.8, -51.2      47.2, -21.5     -1.3, -45.9     50      0.5, -48.2
===========  ===============  ==========  ===============  ==============  ==============  ======  ===============

On E6 the slice's clock tree stage needs 68.4 ps against its margin of 55, so the test fails there,
and every other stage of both levels passes. The top's global route margin of 50 ps comes from E4,
whose routed tree was 36 to 52 ps late on two branches that the estimate could not see.

Not run
=======

- No whole sign-off of any E run. The skew shares above come from the flow's own extraction, with
  each slice's register arrival from its timing view, not from ``make clock-skew``, which needs
  sign-off's.
- Flat timing, layer RC and wire delay were not run on these layouts.
- E3 was run to see whether the thread count moves a layout. It does not, so the margins' second
  layout took another draw of the placer.
- The gate-level simulation of the changed bench ran on E6's slice (``signoff run
  signoff/slice.toml --only gatesim``, 24 of 24 items passed) before the release run, whose
  sign-off ran it at both levels.
