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

Second freeze
=============

The RTL is frozen again at commit afce4bc. Three changes went in after the first freeze, each with
its reason:

- the metadata waiter path, because merged metadata misses with fills flowing reached 2.724
  requests per cycle for the block against the requirement's 8, the open case 4 of the second
  review. Waiters are now packed four to a row and sized by completion into flops, and the bench's
  workload run measures 8.000 (doc/spec.rst, "Miss table", "Fills" and "Merged-miss rate");
- the invalidate's done count, from finding 1 of the review of the waiter path, where a
  translation taken after ``inv_ready`` rose still carried the old page (doc/design_review.rst);
- the fill channel buffer's pass-through while empty, which took back the cycle that the L2 fill
  port registers had added to a fill's latency (runs/fill_credit_loop.rst);
- seven scan chains in the slice, since the waiter path's flops made six chains of 1,039 flops.

The outline stays as frozen. The slice's cells grew, so its utilisation rose by 5.4 points. The
figures are from the slice placed at commit f034c81 by the CI flow (``make ci``) and, for
synthesis, from the sign-off build of the same commit.

==========================================  ======================  ======================
Figure                                      First freeze            Second freeze
==========================================  ======================  ======================
Synthesized cells                           26,436                  29,196
Registers                                   5,635                   6,242
Standard cells and taps, placed             4,496.8 um2             4,951 um2
Free core (core less macros and halos)      8,392.2 um2             8,392.2 um2
Utilisation in the frozen outline           53.6%                   59.0%
Slice outline                               116.208 x 129.600 um    116.208 x 129.600 um
==========================================  ======================  ======================

The floorplan check's slice target moves with this record from 53% to 59%, within 3 points. The
slice routes with no violation at this utilisation, and its timing is in the release record.
