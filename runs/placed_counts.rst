=================================================
Placed cell counts, SLVT share and utilisation
=================================================

We counted the cells of both levels on the layout databases as they stood, with ``make
placed-counts``, and ran no layout stage for it. The inputs were the placed and the routed DEF
of each level, read with the merged technology LEF and the routed slice's abstract:

- slice, placed: ``build/slice/pnr/5_detail_place.def``
- slice, routed: ``build/slice/pnr/10_final.def``
- top, placed: ``build/translator/pnr/5_detail_place.def``
- top, routed: ``build/translator/pnr/10_final.def``

The routed cell areas match runs R3 (slice, 4,557 um2) and T1 (top, 5,685 um2) in the table of
runs. These databases will be rebuilt, so the figures below hold for these runs only, and the
target is run again on each new database.

Logic cells are every standard cell except taps, fill and decaps. The plan's cell counts are
read against them. The block is the top plus 8 times the slice at the same stage, and its macros
are the 40 SRAMs.

Cell counts
===========

=======  ======  =========  ============  ===========  ======  ======  =======
Level    Stage   All cells  Without taps  Logic cells  Taps    Macros  Plan
=======  ======  =========  ============  ===========  ======  ======  =======
slice    placed  30,910     28,919        28,919       1,991   5       27,000
slice    routed  166,259    164,268       30,821       1,991   5       27,000
top      placed  34,909     32,123        32,123       2,786   8       16,000
top      routed  1,010,376  1,007,590     47,257       2,786   8       16,000
block    placed  282,189    263,475       263,475      18,714  40      232,000
block    routed  2,340,448  2,321,734     293,825      18,714  40      232,000
=======  ======  =========  ============  ===========  ======  ======  =======

- The routed slice has 30,821 logic cells, 14% above the plan's 27,000. The stages after
  placement add 1,902 cells net, mostly delay cells and buffers.
- The top grows from 32,123 cells after placement to 33,530 after the clock tree and 47,257
  after global routing, where repair adds 4,308 delay cells and 9,419 buffers. That is about
  three times the plan's 16,000, and 743 cells under the 48,000 that sign-off's size check
  allows on the limits' planned size of 32,000.
- The routed block has 293,825 logic cells against about 232,000 planned.

SLVT share
==========

The plan limits SLVT cells to 28% of the cells at each level. We read that by count of logic
cells, at each level and for the block, and report the share by area beside it. Fill is left
out, since the routed slice alone holds 1,503 SLVT filler cells.

=======  ======  =======  ======  ======  ======  ========  =======  ========  ===========
Level    Stage   RVT      LVT     SLVT    SLVT %  RVT um2   LVT um2  SLVT um2  SLVT % area
=======  ======  =======  ======  ======  ======  ========  =======  ========  ===========
slice    placed  25,635   2,216   1,068   3.7     4,032.1   244.7    107.4     2.4
slice    routed  28,302   2,057   462     1.5     4,270.6   239.1    47.3      1.0
top      placed  29,037   2,091   995     3.1     4,306.1   182.1    93.7      2.0
top      routed  34,373   6,537   6,347   13.4    4,536.5   605.0    543.2     9.6
block    placed  234,117  19,819  9,539   3.6     36,563.3  2,139.9  952.5     2.4
block    routed  260,789  22,993  10,043  3.4     38,701.1  2,517.9  921.5     2.2
=======  ======  =======  ======  ======  ======  ========  =======  ========  ===========

Every row meets the limit by count and by area. The top's routed share comes almost entirely
from the repair after global routing, which takes the top's SLVT cells from 1,278 to 6,347.

Slice utilisation
=================

Utilisation is the logic cells and taps over the core less the macros and their 2 um halos,
clipped to the core, with fill left out. This is the floorplan check's definition.

=====  ======  ==================  =============  ===========  ====
Level  Stage   Cells and taps um2  Free core um2  Utilisation  Plan
=====  ======  ==================  =============  ===========  ====
slice  placed  4,442.3             8,392.2        52.9%        53%
slice  routed  4,615.0             8,392.2        55.0%        53%
top    placed  4,663.1             33,818.4       13.8%        none
top    routed  5,765.9             33,818.4       17.0%        none
=====  ======  ==================  =============  ===========  ====

The free core agrees with the floorplan check's on the placed slice and top (8,392 and 33,818
um2). That check read 53.1% on an earlier placement of the slice.

Failing inputs
==============

``make placed-counts-bad`` runs the script twice, and both runs must end with exit 1:

- With an SLVT limit of 1%, every row fails, for example
  ``placed counts: FAIL slice routed: SLVT share 1.5% of 30821 cells is over 1.0%``.
- With a routed DEF that does not exist, the session stops before it reads any database.

By hand, a truncated copy of the placed slice DEF and a file that is not DEF each ended with
``could not be read (ODB-0421)`` and exit 1. No input was made with a logic cell outside the
three Vt flavours, so that failure has not been seen.

Release run R7
==============

The tables below were written by ``make placed-counts`` (checks/placed_counts.tcl) on the build of
run R7, the slice of R7 and the top of R7d at commit 39ee977 (runs/release_1_0.rst), and are copied
here unchanged. Release 1.0's clean run R8 built the same layouts and gave the same tables. R6's tables, which they replace, gave the routed top 39,090 logic cells and the
block 312,730. The first figures above are R4's.

Logic cells are every standard cell but taps and fill, and the plan's counts are read against them.
Fill includes decaps. Macros are the SRAMs and, in the top, the slices.

=======================  ======  =========  ============  =====================  =====  ======  ======
Level                    Stage   All cells  Without taps  Without taps and fill  Taps   Macros  Plan
=======================  ======  =========  ============  =====================  =====  ======  ======
slice                    placed  34466      32475         32475                  1991   5       27000
slice                    routed  152853     150862        34205                  1991   5       27000
top                      placed  34274      31509         31509                  2765   8       16000
top                      routed  1015401    1012636       37795                  2765   8       16000
block (top + 8 x slice)  placed  310002     291309        291309                 18693  40      232000
block (top + 8 x slice)  routed  2238225    2219532       311435                 18693  40      232000
=======================  ======  =========  ============  =====================  =====  ======  ======

The SLVT share is read by count of logic cells and must not exceed 28.0%.

=======================  ======  ======  =====  ====  ======  =======  =======  ========  ===========  ======
Level                    Stage   RVT     LVT    SLVT  SLVT %  RVT um2  LVT um2  SLVT um2  SLVT % area  Result
=======================  ======  ======  =====  ====  ======  =======  =======  ========  ===========  ======
slice                    placed  31427   800    248   0.8     4753.0   108.1    32.2      0.7          pass
slice                    routed  32981   1089   135   0.4     4869.6   169.0    21.7      0.4          pass
top                      placed  27969   2383   1157  3.7     4317.2   276.5    105.4     2.2          pass
top                      routed  32400   2808   2587  6.8     4429.6   324.2    214.2     4.3          pass
block (top + 8 x slice)  placed  279385  8783   3141  1.1     42341.4  1141.0   363.1     0.8          pass
block (top + 8 x slice)  routed  296248  11520  3667  1.2     43386.6  1676.0   387.6     0.9          pass
=======================  ======  ======  =====  ====  ======  =======  =======  ========  ===========  ======

Utilisation is logic cells and taps over the core less the macros and their halos, without fill.

=====  ======  ==================  =============  =============  ======
Level  Stage   Cells and taps um2  Free core um2  Utilisation %  Plan %
=====  ======  ==================  =============  =============  ======
slice  placed  4951.3              8392.2         59.0           53
slice  routed  5118.3              8392.2         61.0           53
top    placed  4779.8              33818.4        14.1           none
top    routed  5048.7              33818.4        14.9           none
=====  ======  ==================  =============  =============  ======

Inputs
------

- slice placed: translator_slice from build/slice/pnr/5_detail_place.def
- slice routed: translator_slice from build/slice/pnr/10_final.def
- top placed: texture_translator from build/translator/pnr/5_detail_place.def
- top routed: texture_translator from build/translator/pnr/10_final.def

Run R9
======

The tables below were written by ``make placed-counts`` on the build of run R9, the slice of R9
at commit 4e111df and the top of R9a at 9e4fe5e (runs/slice_cut_resistance.rst), and are copied
here unchanged. The top's threshold swap moved 722 cells to a faster flavour.

Logic cells are every standard cell but taps and fill, and the plan's counts are read against them.
Fill includes decaps. Macros are the SRAMs and, in the top, the slices.

=======================  ======  =========  ============  =====================  =====  ======  ======
Level                    Stage   All cells  Without taps  Without taps and fill  Taps   Macros  Plan
=======================  ======  =========  ============  =====================  =====  ======  ======
slice                    placed  34411      32420         32420                  1991   5       27000
slice                    routed  152996     151005        34146                  1991   5       27000
top                      placed  37226      34461         34461                  2765   8       16000
top                      routed  1014234    1011469       39005                  2765   8       16000
block (top + 8 x slice)  placed  312514     293821        293821                 18693  40      232000
block (top + 8 x slice)  routed  2238202    2219509       312173                 18693  40      232000
=======================  ======  =========  ============  =====================  =====  ======  ======

The SLVT share is read by count of logic cells and must not exceed 28.0%.

=======================  ======  ======  =====  =====  ======  =======  =======  ========  ===========  ======
Level                    Stage   RVT     LVT    SLVT   SLVT %  RVT um2  LVT um2  SLVT um2  SLVT % area  Result
=======================  ======  ======  =====  =====  ======  =======  =======  ========  ===========  ======
slice                    placed  28763   2417   1240   3.8     4486.7   289.6    125.7     2.6          pass
slice                    routed  32604   1349   193    0.6     4841.1   185.0    27.0      0.5          pass
top                      placed  29539   3144   1778   5.2     4268.7   260.9    130.3     2.8          pass
top                      routed  32225   4800   1980   5.1     4425.3   474.5    145.8     2.9          pass
block (top + 8 x slice)  placed  259643  22480  11698  4.0     40162.2  2578.1   1136.0    2.6          pass
block (top + 8 x slice)  routed  293057  15592  3524   1.1     43154.1  1954.5   362.2     0.8          pass
=======================  ======  ======  =====  =====  ======  =======  =======  ========  ===========  ======

Utilisation is logic cells and taps over the core less the macros and their halos, without fill.

=====  ======  ==================  =============  =============  ======
Level  Stage   Cells and taps um2  Free core um2  Utilisation %  Plan %
=====  ======  ==================  =============  =============  ======
slice  placed  4960.1              8392.2         59.1           53
slice  routed  5111.2              8392.2         60.9           53
top    placed  4740.5              33818.4        14.0           none
top    routed  5126.3              33818.4        15.2           none
=====  ======  ==================  =============  =============  ======
