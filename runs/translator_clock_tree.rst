===================================================
Top clock tree: trunk, slice tree and register taps
===================================================

Skew through the hierarchy failed on R4 at SS (118.6 ps against 100 ps). A slice's own tree
spread up to 63 ps, with the return register file's clock pin the latest, and the top's registers
lay about 50 ps from the slices' mean. The top's tree was the tree builder's, with delay buffers on
the slice clock pins, and its registers took their clock about 720 ps after the port at SS.

K0 is the committed flow, built again from the same sources as R4's release build. K1 to K6 are
the new trees. K0 and K1 were built from synthesis to the final stage at both levels, and the later
runs from the top's floorplan or tree stage on K1's slice. Skew is the figure of the skew check's
script on sign-off's extraction (``signoff run ... --only parasitics``), with one session a corner.

===  ======================================  =========  ========  ==========  ==========  =======  =======
Run  Tree                                    Setup      Hold      Hold cells  On port     Skew SS  Skew FF
                                             (ps)       (ps)                  paths       (ps)     (ps)
===  ======================================  =========  ========  ==========  ==========  =======  =======
K0   builder's tree, slice-pin delays        +24.6      +11.0     2,129       1,540       106.4    69.4
K1   trunk and binary tree, wide wires       +37.6      +3.9      1,589       1,458       113.7    82.3
K2   K1, tree on M6 and M7                   +21.3      +8.6      1,980       1,823       89.0     47.9
K3   K2, no balance at global route          -6.0       +8.6      2,332       2,064       114.9    92.6
K4   K3, wide rule priced by the estimate    -10.1      +1.4      2,663       2,406       130.2    107.0
K6   K2, tree on a line of its own           -29.9      +9.7      2,566       2,181       93.5     51.8
===  ======================================  =========  ========  ==========  ==========  =======  =======

Setup is at SS and hold at FF, the flow's own at the final stage with OCV. At the top they rest on
the slice's timing views and are estimates. Skew by share:

===  ==========  =============  ============  ==========  ===========  ===========  ===========
Run  Corner      Slices' mean   Within        Between     Top against  Latest       Earliest
                 (ps)           slices (ps)   pins (ps)   mean (ps)    (ps)         (ps)
===  ==========  =============  ============  ==========  ===========  ===========  ===========
K0   SS          686.7          63.0          17.7        41.5         751.6        645.1
K0   FF          445.8          38.5          15.1        30.6         484.6        415.2
K1   SS          651.9          28.4          57.6        59.4         706.1        592.4
K1   FF          441.3          14.8          51.7        43.3         480.4        398.1
K2   SS          644.3          28.4          27.3        55.6         677.6        588.6
K2   FF          432.0          14.8          18.3        32.8         447.1        399.2
===  ==========  =============  ============  ==========  ===========  ===========  ===========

The slices' mean is the insertion delay of the slices' registers from the clk port. The top's
registers lie within the share given of the same figure.

The slice
=========

The slice's tree builder leaves the SRAM clock pins out, and each SRAM then takes a clock buffer
beside its pin, driven from the net of its nearest register's leaf buffer. That buffer was a copy
of the leaf buffer (a BUFx4), but an SRAM clock pin loads it with 25 fF, and the return register
file's two pins with 50 fF, against about 10 fF for a leaf cluster. In K0 the stage then took 64 to
90 ps where a leaf took 47 ps::

    u_return_u_regfile_u_macro_clock_buffer/Y (BUFx4_ASAP7_75t_L)   cap 50.5   slew 161.4   delay 89.9

Each SRAM buffer now tries every buffer of the clock list and keeps the one whose SRAM pins come
nearest the registers' mean arrival at SS. In K1 the tree stage reported every SRAM within 6 ps of
that mean at SS and within 10 ps at FF, with sizes from BUFx6f to BUFx24. On the routed slice the
spread of all sinks fell from 60.2 to 29.7 ps at SS and from 34.3 to 14.2 ps at FF (the stage's
own extraction), and the slice's registers' mean stayed at 197 ps at SS. The routed slice met
setup by 14.8 ps and hold by 8.5 ps, against 16.2 and 8.8 ps in K0.

The top
=======

K1 built the planned tree. The trunk runs from the clk port at y = 12.8 um to the midpoint of the
slice 3 and slice 4 pins, and the binary tree splits on the same line. Repeaters stand at most
125 um apart, so every slice pin lies 9 BUFx16f from the port. Each leaf feeds a tap beside it,
and the taps took 178, 242, 982, 1,521, 1,752, 1,535, 240 and 238 registers (slice 0 to 7). The
tree builder's trees under the taps took 65 to 127 ps, and the slice's own tree 197 ps, so the
taps got 3 to 5 delay buffers each. No slice pin needed a delay buffer.

At minimum width the trunk's wires priced each 125 um run at about 60 ps, half of it in the wire.
The trunk nets therefore take a rule of five times the minimum width from M4 up, which the width
tables allow, and the placement estimate at one slice pin fell from 499 to 349 ps. The estimate
takes the rule's factor from M1, which keeps the minimum width here, as M2 and M3 do for pin
access, so the stage reports still show the narrow wires. The extracted top did take its
clock earlier: the slices' registers' mean on sign-off's extraction fell from 686.7 ps (K0) to
651.9 ps (K1) at SS.

K1 failed at SS with 113.7 ps. The slice's share had fallen to 28.4 ps, but the slice pins spread
over 57.6 ps. The router had put the west half of the net ``clock_tree_0_node`` on M4 in short
pieces and every other branch on M6, and on sign-off's extraction the stage into the west node
took 86.7 ps against 43.6 ps on the east::

    PIN 0 512.2   PIN 1 514.8   PIN 2 475.4   PIN 3 478.8
    PIN 4 463.4   PIN 5 462.7   PIN 6 452.8   PIN 7 454.4

The taps of slices 0 and 1 came late with their slices, and the tap of slice 5 early, so the top's
registers lay up to 59.4 ps from the slices' mean.

K2 routed the trunk and the tree's upper levels on M6 and M7 alone, and met the limit at both
corners, 89.0 ps at SS and 47.9 ps at FF. The global-route stage had balanced the taps again on
its own estimate and took two delay buffers from each of two taps and put one on the clock pin of
slice 7. That estimate prices the wide wires at the minimum width and put the slices' registers' mean
at 785 ps, where sign-off's extraction gave 644 ps, so the top's registers still lay 55.6 ps from the
slices' mean at SS.

K3 left the balance of the tree stage alone at global route, and K4 also gave M1 the wide rule,
so that the placement estimate prices the trunk as wide (M1 carries no signal wire). Both missed
setup in the flow's final timing (-6.0 and -10.1 ps), took 2,064 and 2,406 hold cells on the port
paths, and failed the skew limit at SS (114.9 and 130.2 ps). The slice pins spread over 75.7 and
90.8 ps, and again the west pins came latest. The routed top of K3 showed the cause. The net that
drives the west half of the tree (``clock_tree_0_node``) runs back west along the same line as the
trunk, and the router found no room for a second wide wire there. It took that net down to M2, M3
and M4 in 236 pieces with 243 vias, where the same net on the east half has 32 pieces on M4 to M7::

    PIN 0 523.0   PIN 1 526.1   PIN 2 484.2   PIN 3 484.2
    PIN 4 452.8   PIN 5 451.2   PIN 6 444.8   PIN 7 445.4

The flow's own extraction saw less of it (22 ps over the pins in K1), so no balance in the flow
could correct it.

K2 is the committed tree. Its flow was run again in the build folder from the committed scripts
(K5), and the routed top came out the same as K2's, with the same DEF. The flow's own final
timing met setup by 21.3 ps at SS and hold by 8.6 ps at FF, and the router left no violation.

K6 tried the tree on a line of its own, halfway between the trunk and the leaves, so that the west
branches no longer run back along the trunk. On sign-off's extraction the slice pins spread over
30.9 ps at SS and the skew was 93.5 ps (51.8 ps at FF), but on global routes its estimate spread
the pins over 75 ps, the balance there moved four taps and two slice pins on it, and the routed
top missed setup by 29.9 ps (TNS -2,506 ps) in the flow's own timing. It was not taken further.

Hold cells on the port paths
============================

The input and output budgets count from the registers' mean clock arrival, and with 5% derates
the early and late arrivals of that path differ by a tenth of it. We counted the hold cells of the
routed top and those on the combinational paths from its data inputs and to its outputs, by a
walk of the database that stops at registers and slices.

===  ================  ==============  ==================  =============
Run  After the tree    Shift repair    On global routes    On port paths
                                                           (routed)
===  ================  ==============  ==================  =============
K0   909               53              1,168               1,540
K1   861               10              720                 1,458
K2   861               10              1,111               1,823
===  ================  ==============  ==================  =============

K1 put fewer hold cells on the port paths than K0, and K2 more. Hold is repaired on the estimates,
which price the wide trunk at the minimum width, so the repair saw an insertion delay of about
745 ps on global routes in K1 and 785 ps in K2 (772 ps in K0), where the extracted top of K2 has
644 ps. The count follows the estimate, not the built tree.

What was not run
================

- No whole sign-off of either level, and no ``signoff run --only timing`` on any K run. Setup and
  hold are the flow's own at the final stage (SS and FF, with OCV).
- ``make clock-skew`` in its own timer ran on K0 only (106.4 ps at SS and 69.4 ps at FF). The
  other figures come from the same script, ``checks/clock_skew.tcl``, run in the router's timer on
  sign-off's extraction, which gave K0 within 0.2 ps of those figures.
- Flat timing, the correlation checks and the stage margins were not run on the new trees.
- The hold cells on the port paths were counted by a walk of the routed database that is not part
  of the project.
- The slice was built once for these runs (K1), and built again from global route on with the
  same result before K2 and K5.

Open points
===========

- The trunk's routing decides the spread of the slice pins (17.7 to 90.8 ps over these runs), and
  the flow's estimates do not see it. Where a branch shares the trunk's line, the router can take
  it down to M2 to M4 even with the clock nets kept to M6 and M7 (K3).
- The estimates price the wide rule at the minimum width, so the tap balance on global routes and
  the hold repair work on an insertion delay about 140 ps longer than the extracted one.
- K2 passes at SS by 11 ps. The top's share, 55.6 ps against the slices' mean, is nearly twice
  the planned 30 ps.
