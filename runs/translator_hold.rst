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

=================  ====================  ===========  ======================
Margin (ps)        Endpoints it reported  Cells added  Worst shift hold after
=================  ====================  ===========  ======================
25                 352                   706          +23.0 ps
10                 3                     677          +18.5 ps
5                  2                     661          +18.5 ps
5, confined        2                     2            +9.4 ps
=================  ====================  ===========  ======================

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

Open points
===========

- The global route estimate of the trunk differs from extraction by tens of ps in either
  direction: the same port path held by 56 ps on global routes and by 118 ps extracted, while
  paths between taps lose up to 15 ps. The margins cover it; the estimate itself is not mended.
- The 60 ps and 25 ps thresholds of the trim were set on this one database.
