=========================================
The top's hold repair on global routes
=========================================

Release run R6 left two timing misses at the top, each traced here to the hold repair of the
global route stage:

- hold in mode ``shift`` at FF, 3.4 ps short from ``scan_in[10]`` to slice 0's ``scan_in[2]`` in
  the top's sign-off (R6c);
- setup in flat timing, mode ``func`` at SS, 7.5 ps short from ``tex_rsp_ready[6]`` to slice 6's
  invalidate count.

Both were worked on R6c's own tree database (``6_cts.odb`` of R6c's build), routed again from
there in a scratch folder with the changed steps. The slice is R6's. Runs H0 and H1 below are
those layouts; their flat timing was taken on the sign-off's own parasitics
(``signoff run signoff/translator.toml --only parasitics`` on each layout), as the flat timing
check reads them.

Shift hold
==========

The shift mode's hold repair ran only after the tree. The global route stage then moves the
taps and the slices' clocks by delay cells, and with them the register from which the scan
inputs' budget counts. On R6c's global routes, with the shift constraints loaded, two scan inputs
into slice 0 were short of hold at FF::

    g_slice[0].u_slice/scan_in[2]   -18.6 ps   from scan_in[10]
    g_slice[0].u_slice/scan_in[1]   -13.1 ps   from scan_in[9]

A second shift repair now follows the global route stage (``flow/shift_hold.tcl``). Run on the
whole design with global route parasitics, the repair put delay cells on hundreds of fill port
paths that already met the margin:

=================  =====================  ===========  ======================
Margin (ps)        Endpoints it reported  Cells added  Worst shift hold after
=================  =====================  ===========  ======================
25                 352                    706          +23.0 ps
10                 3                      677          +18.5 ps
5                  2                      661          +18.5 ps
5, confined        2                      2            +9.4 ps
=================  =====================  ===========  ======================

With placement parasitics, as on the tree's database, the same repair saw no scan input short
at all, so the stage keeps global route parasitics and confines the repair: the cells and nets of
the short paths are free and all others are held untouched for the repair. The margin is 5 ps,
since the global route estimate was 15 ps pessimistic on these paths against the sign-off
(-18.6 against -3.4 ps).

Flat timing
===========

The path that failed flat timing entered slice 6 through the top's port buffer for
``tex_rsp_ready[6]``. That buffer was a ``BUFx2`` after the tree and an ``HB1`` delay cell after
global route: the stage's 25 ps hold pass had taken it, which cost 25 ps of setup on the port.
The 25 ps margin is there for paths between two clock taps, which lose up to 15 ps of hold from
global to detailed routes. The slices carry their own hold cells on their port pins (the slice's
constraints take inputs 50 ps before its mean clock arrival), so the buffers that meet a slice pin
now take only the 5 ps pass, and the 25 ps pass holds them untouched. That is run H0.

H0's flat timing still failed, by 4.5 ps, now on ports to the top's own fill port registers::

    l2_fill_data[211] -> u_fill_crossbar.port_beat[241]   six delay cells, 360 ps at SS
                          on global routes: hold +56.2 ps, setup +29.2 ps

Four of the six cells came from the tree stage's hold repair, on clocks that the global route
stage then moved; setup repair does not take out delay cells, so they stayed. On the flow's own
extraction this path held by 117.6 ps at FF. A new step after global route
(``flow/translator_hold_trim.tcl``) removes every delay cell on paths with more than 25 ps of
hold and less than 60 ps of setup slack, then repairs only the paths left short: 5 ps at slice
pins and the stage's 25 ps at registers. That is run H1.

Results
=======

All figures in ps; flow figures are from the final stage on the flow's extraction, flat timing
on the sign-off's parasitics.

=====================================  =========  =========  =========
Figure                                 R6c        H0         H1
=====================================  =========  =========  =========
Delay cells added on global routes     3,104      2,470      2,876
Delay cells removed on global routes   0          0          798
Shift hold cells on global routes      0          2          2
Top setup at SS, flow                  +29.8      +29.2      +48.7
Top hold at FF, flow                   +3.5       +4.0       +4.2
Flat timing, func SS                   -7.5       -4.5       +15.7
Flat timing, func FF hold              pass       +1.9       +3.0
Flat timing, shift FF hold             pass       +1.9       +3.0
=====================================  =========  =========  =========

The delay cells added on global routes are 7 that the setup repair put in, and then at R6c 3,097
of the one 25 ps pass; at H0 913 of the 5 ps pass and 1,550 of the 25 ps pass; at H1 those and
406 put back after the removal. R6c's flat timing at FF passed, and its hold figure was not kept.
H1's flat timing passes in both modes at SS and FF; its worst setup is a port path into slice 1 at
+15.7 ps, and the next are slice-internal paths. The top's sign-off of these steps is first seen
in the release run R7, which builds the top with them (runs.rst).

Port buffers
============

The first release build with the trim, R7a, met setup and hold at the top's sign-off in both
modes (hold +3.0 ps at FF in each), but failed its port buffer check::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: l2_fill_valid[3]

Hold repair had made that port's own buffer a delay cell, and the trim took it out with the rest.
The trim now leaves a delay cell on a port's net unless the net on its other side meets only plain
buffers, which it never removes, and it stops the stage if any port meets a cell other than a
buffer after the removal. With R7a's rule the stop fires on R6c's tree database
(``port l2_fill_data[128] meets u_fill_crossbar.port_beat[148] with no buffer``). On the same
database the trim then removes 710 cells where H1 removed 798, puts back 407, and the worst setup
on global routes stays at +30.1 ps. R7b is the release build with this rule (runs.rst).

R7b: hold misses again, and why
===============================

R7b met setup (+21.4 ps at SS in mode func) but missed hold at FF by 12.2 ps in both modes, on
23 endpoints in func and 27 in shift: ports ``l2_req_credit[1]`` into the allocator's credit
counters, and ``tex_req_valid[3]`` and ``tex_rsp_ready[3]`` into slice 3. The flow's own final
timing on its own extraction met hold everywhere, by +4.1 ps at worst, and this path by +18.6 ps.

Timing the same routed database in the router with each set of parasitics shows where they part::

    l2_req_credit[1] -> u_allocator.credit[7], hold at FF
                                  reference register (tap 4)   capture clock (tap 3)   slack
    flow's extraction             316.4 ps                     377.3 ps                +18.6 ps
    sign-off's extraction         384.2 ps                     484.4 ps                -16.0 ps

The taps' buffers switch 65 to 103 ps later in the sign-off's parasitics, and unequally so between the
taps. Its nets carry about 5.5 times the flow's resistance there (``clock_tree_2_net``: 1,620
against 294 ohm summed over its resistors) and about half the capacitance. The sign-off's
extraction first sets the platform's cut resistances into the database (17.2 ohm for V1 to V3,
11.8 for V4 and V5, 8.2 for V6 and V7, 6.3 for V8), where the flow extracts the database as the
kit's LEF leaves it, which states no cut resistance, and the extraction gives each cut 0.4 to
0.6 ohm. The flow's layer RC table was fitted to that extraction (runs/rc_correlation.rst), so its
vias carry the same. The trunk's wide wires
make the vias the larger part of its resistance, so every stage of the top, the tap balance and
the hold repair among them, sees a trunk that the sign-off does not. The same cause is the likely
reason, not yet tested, why the top's registers sit 57.7 ps from the slices' mean in R6's
extracted skew when the tap balance put them within 7.5 ps, and why the top's tree stage needs
the largest stage margin.

Run V1: the platform's cut resistances
======================================

The table's cut resistances also go into the database, from which the flow's final extraction
takes them. V1 routed R7b's placement again from the tree stage, in a scratch folder, with the
top's table carrying the platform's cut resistances (read from the platform's ``setRC.tcl``) in
place of the fitted ones. Its layout was timed in the router on sign-off's own parasitics
(``signoff run signoff/translator.toml --only parasitics`` on V1's layout), beside R7b's in the
same session:

=====================================  =========  =========
Figure, sign-off's parasitics          R7b        V1
=====================================  =========  =========
Setup at SS, func                      +39.6      +24.5
Hold at FF, func                       -16.1      +13.3
Core skew at SS (own check)            128.6      87.7
Skew between slice clock pins          64.0       31.6
Top registers against slices' mean     80.9       51.0
=====================================  =========  =========

The router's session is about 4 ps more pessimistic than sign-off's own timing on R7b's worst hold
path (-16.1 against -12.2 ps). The top now reads the generated table and then the platform's cut
resistances (``flow/translator_layer_rc.tcl``), at every stage from the floorplan on, and R7c was
the release build with it. R7c built the top that way from its floorplan and was stopped before
its sign-off reported: the shift repair on global routes found ``tex_rsp_ready[0]`` into slice 0
1.3 ps short of hold in shift beside six scan inputs, put about 120 ps of delay cells on it, and
the flow's final timing showed func setup at -65 ps on that port. The shift repair on global
routes now works on scan paths alone, those that start at a scan input or end at a scan data pin,
and R7d is the release build with both changes. The slice keeps the fitted cuts: its tree has no wide wires and it
signs off with 20 ps to spare, but it is not yet timed the same way. The top's layer RC check
still compares the fitted table against the kit's extraction without the platform's cuts.

Open points
===========

- The global route estimate of the trunk differs from extraction by tens of ps in either
  direction: the same port path held by 56 ps on global routes and by 118 ps extracted, while
  paths between taps lose up to 15 ps. The margins cover it; the estimate itself is not mended.
- The 60 ps and 25 ps thresholds of the trim were set on this one database.
