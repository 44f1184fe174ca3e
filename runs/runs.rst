=============
Table of runs
=============

Each row is one layout run that decided something. Slack is at SS with scan flops, clock gates,
OCV and uncertainty in; before the clock tree, clocks are ideal. Overflow and DRC count stay
empty until a run reaches global and detailed routing. Area is the standard-cell area with taps.

=====  ==========  =================  ========  ========  ========  ========  =====  ========  =========================
Run    Level       Stage              WNS (ps)  TNS (ps)  Hold (ps) Overflow  DRC    Area um2  Record
=====  ==========  =================  ========  ========  ========  ========  =====  ========  =========================
P1     slice       detailed place     +64       0                                    4,882     placement_first.rst
P1     translator  detailed place     -517      -15,974                                        placement_first.rst
P2a    slice       detailed place     +48       0                                    4,963     placement_second.rst
P2b    slice       detailed place     +107      0         +22                        4,452     placement_second.rst
P2b    slice       global place       +44       0                                            placement_second.rst
P2b    translator  global place       -424      -4,639                                         placement_second.rst
P2b    translator  detailed place     +106      0         +42                                  placement_second.rst
=====  ==========  =================  ========  ========  ========  ========  =====  ========  =========================

Other records: trial_synthesis.rst (cell count and ``MISS_ENTRIES``), bench_first.rst (first
bench run on the RTL), murphi.rst (protocol models).
