==========================
Top repair growth (B0, N1)
==========================

On the release build R4 the top grew from 33,292 placed logic cells to 45,499 after repair on
global routes. We rebuilt the committed flow (commit 1f7bba2) on this machine as run B0 and read
where the cells come from, then ran N1 with the one cause we found at global routing removed.
Both runs take the same slice and the same netlist up to the top's floorplan. Counts come from
each stage's DEF. Logic cells are every standard cell but taps and fill, and gates are the cells
that are neither buffers, delay cells nor clock cells. Inverters are counted with the gates,
since synthesis leaves 6,098 of them.

Cause at global routing
=======================

The repair after global routing in B0 reported::

    [INFO RSZ-9972] Found 9539 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 9951 buffers in 9635 nets.

This is the router's cure against crosstalk on nets that run into or over a hardened block. No
limit of ours asks for it and sign-off judges no crosstalk, but it buffered nearly every net that
crosses a slice and turned 4,052 cells to SLVT. The router's settings file for the top
(tools/) now turns those cures off from the floorplan on. Slew, load, setup and hold repair are
unchanged. In N1 the same step reported 40 buffers in 40 nets.

Cells by stage
==============

===============  =====  ===========  ======  =======  =====  =====  ====
Stage            Run    Logic cells  Gates   Buffers  Delay  Clock  SLVT
===============  =====  ===========  ======  =======  =====  =====  ====
global place     B0     27,275       21,127  6,148    0      0      447
detailed place   B0     33,292       21,150  12,142   0      0      1,190
clock tree       B0     35,122       21,180  12,874   1,068  0      1,218
global route     B0     46,289       21,189  22,925   2,175  0      5,270
global place     N1     27,904       27,002  831      0      71     428
detailed place   N1     34,804       29,447  5,348    0      9      2,127
clock tree       N1     36,015       29,323  5,727    893    72     1,473
global route     N1     37,224       29,443  5,699    2,038  44     1,994
detailed place   R6c    34,656       29,389  5,246    0      21     2,199
global route     R6c    39,090       29,255  5,248    4,568  19     2,634
===============  =====  ===========  ======  =======  =====  =====  ====

With the cures off, placement's repeaters come out as inverter pairs rather than buffers, which
is why N1's gate count is higher at the same netlist. The routed top of N1 has 9,065 fewer logic
cells and 3,276 fewer SLVT cells than B0, with setup at +35.3 ps (B0 +24.6 ps) and hold at FF
+11.2 ps (B0 +11.0 ps) in the final stage's report.

Where the repeaters go
======================

Each inverter, buffer and delay cell of N1's routed top was traced back through other repeaters
to the cell, port or slice pin that drives it. The inverters include synthesis's own.

================================================  ======  =========  =======  =====
Source                                            Cells   Inverters  Buffers  Delay
================================================  ======  =========  =======  =====
spine, allocator, request crossbar, invalidate    6,260   5,170      1,009    81
fill crossbar to the eight slices                 4,790   4,130      410      250
register block and its broadcast                  2,367   1,747      620      0
scan chains and scan enable                       1,625   985        640      0
L2 fill ports (hold)                              1,349   0          0        1,349
texture-unit ports (port buffers)                 1,280   0          1,280    0
clock ports                                       429     0          429      0
================================================  ======  =========  =======  =====

- The fill crossbar drives every beat of the four channels to all eight slices along the 987 um
  spine, and the register block broadcasts its writes the same way. Their repeaters follow from
  wire length: at roughly one repeater every 100 um, a bit that spans half the die takes four or
  five.
- The L2 fill ports' 1,349 delay cells are hold repair. The ports' minimum input delay counts
  from the clock's source, and the registers behind them sit at the end of a long tree, so OCV on
  that insertion delay puts hold on those paths. A shorter, designed tree is the cure.
- Each texture-unit port has its own port buffer by design.

The release build R6c (runs/release_1_0.rst) has the designed clock tree, and its repair on global
routes keeps 25 ps of hold margin, because paths between two of the tree's taps lost up to 15 ps
of hold from global to detailed routes. That margin added about 2,200 delay cells over N1.

Not done in these runs: no sign-off and no check of crosstalk by any tool. The attribution script
was run by hand and is not part of the flow.
