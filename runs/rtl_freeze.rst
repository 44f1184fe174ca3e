==========
RTL freeze
==========

The RTL is frozen at commit 97eee5c. After it, an RTL change needs a reason from a report, a
review or a failing test, and goes through this record. The last changes before the freeze came
from the second review and the routed top:

- invalidate completion, from the review's case on the invalidate port;
- the return path's third output register, from the slice's ``tex_rsp_ready`` path at the top
  (runs/translator_route_second.rst);
- the L2 fill port registers, from ``l2_fill_valid[3]`` at the first routed top;
- the marked overflow entry, from the review run's section 3.

Outline
=======

The plan fixes the slice's outline at RTL freeze from the measured cell area, at 53% utilisation
as the plan defines it (standard cells and taps over the core less the macros and their halos).
We measured the slice placed from the frozen RTL in the release build (``make signoff`` at commit
856f660, checks/placed_counts.tcl on ``5_detail_place.def``).

==========================================  ======================
Figure                                      Value
==========================================  ======================
Standard cells and taps, placed             4,496.8 um2
Free core (core less macros and halos)      8,392.2 um2
Utilisation in the present outline          53.6%
Free core at exactly 53%                    8,484.5 um2
Slice outline at exactly 53%                about 116.6 x 130.0 um
Slice outline kept                          116.208 x 129.600 um
==========================================  ======================

The outline at exactly 53% is 0.4 um wider and 0.4 um taller than the present one. The return
path's output register and the invalidate counters added about 45 um2 of cells and taps since the
second placement (4,452 um2). We keep the present outline, which places at 53.6%, within the
floorplan check's tolerance of 3 points, rather than move every pin and strap by less than two
rows.

The die follows from the slice: eight slices and seven 8 um channels across, and the port strip,
the slice and the 30 um spine down.

==========================================  ======================
Figure                                      Value
==========================================  ======================
Die outline                                 986.904 x 164.970 um
Die area                                    162,809 um2 (0.163 mm2)
Aspect ratio                                5.98 to 1
==========================================  ======================
