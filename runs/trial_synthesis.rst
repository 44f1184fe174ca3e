=================================
Trial synthesis and entry count
=================================

The first synthesis of the full RTL counted both levels at SS with ``MISS_ENTRIES`` at the
plan's 32. It decided the entry count, which the plan allows from 16 to 48, so that the slice
comes nearest 27,000 placed cells.

First synthesis
===============

======================  =======  =========  ===========  ======  ==========  ======
Level                   Cells    Registers  Clock gates  Macros  Area (um2)  SLVT
======================  =======  =========  ===========  ======  ==========  ======
slice (32 entries)      28,840   5,932      60           5       4,146.6     1.7%
translator              20,766   6,467      0            0       3,153.1     1.0%
translator + 8 slices   251,486  53,923     480          40      36,325.5    1.7%
======================  =======  =========  ===========  ======  ==========  ======

Entry count
===========

Each entry costs about 360 cells up to 32 entries, mostly its key flops and match logic.
Above 32 the waiter rows come from a pool with linked lists, and 48 entries gave 39,278 cells.
After the second RTL round (deadlock and merge fixes, pipelined completion and replay) we
synthesized again at the counts near the answer.

=================  ===================  =====================
``MISS_ENTRIES``   first RTL, cells     second RTL, cells
=================  ===================  =====================
16                 22,991
24                 25,787               26,141
26                                      28,489
28                                      27,866
32                 28,775               27,692 (earlier RTL)
48                                      39,278 (earlier RTL)
=================  ===================  =====================

The counts move by a few hundred cells between nearby settings (26 gave more than 28), so we
took the placed count as the measure. At 24 entries the placed slice has 28,916 cells, of
which 1,991 are taps, so 26,925 without taps, against 27,000. ``MISS_ENTRIES`` is 24.

The top
=======

The top synthesizes to 20,766 cells and places at 32,207, against the plan's estimate of
16,000. Its flops set the count: two spine flops per slice on every spine signal and the four
8-beat channel fill buffers come to about 6,400 flops. Placement adds about 4,000 repair
buffers on the spine wires, 1,992 port buffers and 2,786 taps. The whole block then has about
263,500 placed cells against the plan's 232,000. Signoff's size check allows 1.5 times the
limits' planned 32,000 and 54,000 cells, which both levels meet.
