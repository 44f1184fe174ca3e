=============
Table of runs
=============

Each row is one layout run that decided something. Slack is at SS with scan flops, clock gates,
OCV and uncertainty in, and hold at FF from the clock tree on. Before the clock tree, clocks are
ideal. Overflow and DRC count are given once a run reaches global and detailed routing. Area is
the standard-cell area, of the top's own cells at the top.

====  ==========  ===============  ========  ========  =========  ==========  ===  ==========  ==========================
Run   Level       Stage            WNS (ps)  TNS (ps)  Hold (ps)  Overflow    DRC  Area (um2)  Record
====  ==========  ===============  ========  ========  =========  ==========  ===  ==========  ==========================
P1    slice       detailed place   +64       0                                     4,882       placement_first.rst
P1    translator  detailed place   -517      -15,974                                           placement_first.rst
P2a   slice       detailed place   +48       0                                     4,963       placement_second.rst
P2b   slice       global place     +44       0                                                 placement_second.rst
P2b   slice       detailed place   +107      0         +22                         4,452       placement_second.rst
P2b   translator  global place     -424      -4,639                                            placement_second.rst
P2b   translator  detailed place   +106      0         +42                                     placement_second.rst
R1    slice       clock tree       +12       0         +10                         4,481       slice_route_first.rst
R1    slice       global route     +24       0         +10        0                4,536       slice_route_first.rst
R1    slice       detailed route   +32       0         +9                     0    4,536       slice_route_first.rst
R1    slice       sign-off, func   +33       0         +8                     0    4,536       slice_route_first.rst
R2    slice       sign-off, worst  +37.7     0         +10.5                  0    4,557       slice_signoff_second.rst
R3    slice       sign-off, PASS   +37.7     0         +10.5                  0    4,557       slice_signoff_pass.rst
T1    translator  detailed place   -55       -88                                   4,582       translator_route_first.rst
T1    translator  clock tree       -62       -157      +1.4                        4,729       translator_route_first.rst
T1    translator  global route     -56       -1,014    +1.1       1,884 [#]_       5,685       translator_route_first.rst
T1    translator  sign-off, func   -17.8     -47       +9.9                   0    5,685       translator_route_first.rst
S1    slice       final            +2.5      0         +6.9                   0                translator_route_second.rst
S1    slice       sign-off timing  +6.4      0         +6.9                   0                translator_route_second.rst
S2    slice       final            +17.7     0         +8.6                   0                translator_route_second.rst
T2    translator  global route     -65.7     -486      +11.1                                   translator_route_second.rst
T3    translator  global route     -14.1                                                       translator_route_second.rst
T4    translator  global route     -0.3      -0.4      +11.7      1,566                        translator_route_second.rst
T4    translator  final            +1.1      0         +11.8                  0    5,687       translator_route_second.rst
T4    translator  sign-off timing  +5.7      0         +9.1                   0    5,687       translator_route_second.rst
T5    translator  final            +26.2     0         +9.4                   0                translator_route_second.rst
R4    slice       sign-off, PASS   +21.5     0         +4.6                   0    4,595       signoff_release.rst
R4    translator  sign-off, FAIL   +26.9     0         +4.9                   0    5,767       signoff_release.rst
R5    translator  ir check                                                                     signoff_release.rst
K0    translator  final            +24.6     0         +11.0                  0                translator_clock_tree.rst
K1    slice       final            +14.8     0         +8.5                   0                translator_clock_tree.rst
K1    translator  final            +37.6     0         +3.9                   0                translator_clock_tree.rst
K2    translator  final            +21.3     0         +8.6                   0                translator_clock_tree.rst
K3    translator  final            -6.0      -23       +8.6                   0                translator_clock_tree.rst
K4    translator  final            -10.1     -148      +1.4                   0                translator_clock_tree.rst
K6    translator  final            -29.9     -2,506    +9.7                   0                translator_clock_tree.rst
G1    translator  ir check                                                                     translator_grid.rst
G2    translator  ir check                                                                     translator_grid.rst
G3    translator  ir check                                                                     translator_grid.rst
G4    translator  ir check                                                                     translator_grid.rst
G5    translator  ir check                                                                     translator_grid.rst
N1    translator  final            +35.3     0         +11.2                  0                translator_repair_growth.rst
I1    slice       final            +22.4     0         +10.2                  0                rc_correlation.rst
I1    translator  final            +45.2     0         +10.4                  0                rc_correlation.rst
R6    slice       sign-off, PASS   +20.0     0         +7.7                   0    5,060       release_1_0.rst
R6a   translator  global route                                                                 release_1_0.rst
R6b   translator  final            +29.5     0         -0.7                   0                release_1_0.rst
R6c   translator  final            +29.8     0         +3.5                   0                release_1_0.rst
R6c   translator  sign-off, stop   +8.1      0         -3.4 [#]_                   5,164       release_1_0.rst
H0    translator  final            +29.2     0         +4.0                   0                translator_hold.rst
H1    translator  final            +48.7     0         +4.2                   0                translator_hold.rst
R7    slice       sign-off, PASS   +20.0     0         +7.7                   0    5,060       release_1_0.rst
R7a   translator  sign-off, stop   +30.7     0         +3.0                   0                release_1_0.rst
R7b   translator  sign-off, FAIL   +21.4     0         -12.2                  0    5,027       release_1_0.rst
V1    translator  final [#]_       +24.5     0         +13.3                  0                translator_hold.rst
R7c   translator  final            -65.1               +12.7                  0                release_1_0.rst
R7d   translator  final            +23.3     0         +10.1                  0                release_1_0.rst
R7d   translator  sign-off, PASS   +11.4     0         +12.0                  0    4,968       release_1_0.rst
R8    slice       sign-off, PASS   +20.0     0         +7.7                   0    5,060       release_1_0.rst
R8    translator  sign-off, PASS   +11.4     0         +12.0                  0    4,968       release_1_0.rst
R9    slice       final            +23.7     0         +9.8                   0                slice_cut_resistance.rst
R9    slice       sign-off, PASS   +37.1     0         +8.1                   0    5,053       slice_cut_resistance.rst
R9    translator  final            -30.2               +10.0                  0                slice_cut_resistance.rst
R9a   translator  final            +7.8      0         +10.0                  0                slice_cut_resistance.rst
R9a   translator  sign-off, PASS   +35.6     0         +4.9                   0    5,046       slice_cut_resistance.rst
E0    slice       final            +23.7     0         +9.8                   0                clock_estimates.rst
E0    translator  final            +7.8      0         +10.0                  0                clock_estimates.rst
E1    slice       final            +16.7     0         +9.3                   0                clock_estimates.rst
E1    translator  final            +31.0     0         +16.8                  0                clock_estimates.rst
E2    slice       final            +11.4     0         +9.6                   0                clock_estimates.rst
E2    translator  final            -28.1               -71.7                  0                clock_estimates.rst
E4    translator  detailed route                                                   14          clock_estimates.rst
E4    translator  final            +16.9     0         -8.8                   0                clock_estimates.rst
E5    slice       final            +14.1     0         +9.2                   0                clock_estimates.rst
E5    translator  final            +30.1     0         +15.9                  0                clock_estimates.rst
E6    slice       final            +11.9     0         +6.6                   0                clock_estimates.rst
E6    translator  final            +45.1     0         +15.5                  0                clock_estimates.rst
R10   slice       sign-off, PASS   +12.8     0         +6.6                   0    5,160       release_1_1.rst
R10   translator  sign-off, stop                       +13.5                                    release_1_1.rst
R11   slice       sign-off, PASS   +12.8     0         +6.6                   0    5,160       release_1_1.rst
R11   translator  sign-off, PASS   +38.1     0         +13.5                  0    5,049       release_1_1.rst
R12a  translator  final            +30.4               -12.0                                   release_1_2.rst
R12b  translator  final                                -2.3                                    release_1_2.rst
R12c  translator  final                                -15.9                                   release_1_2.rst
R12d  translator  final            +37.6               +14.9                                   release_1_2.rst
R12d  translator  sign-off, PASS   +36.4     0         +9.1                   0    5,009       release_1_2.rst
R12e  translator  final            +33.9               +14.9                                   release_1_2.rst
R13   slice       sign-off, PASS   +32.0     0         +9.8                   0    5,154       release_1_2.rst
R13   translator  sign-off, PASS   +28.0     0         +9.1                   0    5,009       release_1_2.rst
====  ==========  ===============  ========  ========  =========  ==========  ===  ==========  ==========================

.. [#] Tracks above the capacity we set, which is the router's less 25%, on 1,750 gcell edges.
   Every such edge still had free tracks, and detailed routing ended with no violation.
.. [#] In mode shift at FF, from the timing report of a sign-off that was stopped before its DRC
   check ended. Mode func holds by +0.9 ps at FF.
.. [#] Timed in the router on the parasitics of sign-off's own extraction of V1's layout.

Other records: trial_synthesis.rst (cell count and ``MISS_ENTRIES``), bench_first.rst (first
bench run on the RTL), mutants_first.rst (the first mutant runs), murphi.rst (protocol models),
flat_first.rst (flat timing and skew through the hierarchy), translator_clock_tree.rst (the top's
designed clock tree, with the skew of each K run), translator_grid.rst (the top's power grid and
static drop, runs G1 to G5), translator_repair_growth.rst (the top's cells by stage, B0 and N1),
fill_credit_loop.rst (the fill credit loops and what limits the sustained rate). B0 in
translator_repair_growth.rst is the same build as K0. I1 is an integration build of the new
waiter path, clock tree and grid, on which the top's layer RC table was fitted again (run C2).
The figures of the last whole sign-off of each level are in signoff.csv, from run R13, the clean
build of release 1.2 at commit 5abb04b (release_1_2.rst). R12a to R12e built the repaired RTL stage
by stage in one build folder while the top's clock trunk was mended, and R12d's sign-off ran at
commit b1e1248. R11 was the clean build of release 1.1 at commit da4f6ea (release_1_1.rst). R10, at 1d60df0, failed the top's
electrical check and was stopped in its DRC check; its top row gives the hold that had reported. R9 and R9a built the commits after the release that give both levels the
platform's cut resistances and add the top's threshold swap (slice_cut_resistance.rst). translator_hold.rst records H0, H1
and V1, the top's hold repair and cut resistances. E0 to E6 (clock_estimates.rst) take the delay
cells out of hold repair, price the clock as it is built in the estimates and derive the stage
margins again; E3 repeated E2 at another thread count to the last figure, and E4's first layout
of the top stopped at detailed routing with 14 faults at the slice clock pins. bench_mutant_tests.rst
records the bench's mutant tests and its compile time, and allocator_order.rst the check of a
channel's grant order that came after R13, with run R14, a clean sign-off at commit 7f4261e that
repeats R13's recorded figures. R6 was the earlier release candidate. R4, the earlier release build at commit 856f660, is recorded in
signoff_release.rst.
