===========
Release 1.0
===========

Release 1.0 is commit 86e09de: the second RTL freeze (commit afce4bc) with the flow of commit
46adc1f, after which only documents changed. Its build is run R8, one ``make signoff THREADS=8
SIGNOFF_JOBS=7`` on a clean checkout of 86e09de in an empty build folder. Both levels pass their
whole sign-off in R8 (SIGNOFF PASS), each with every check of its configuration run and with
``--record``. Of the project's own checks, flat timing fails, and the top's global route stage
exceeds its stage margin.

How R8 ran
==========

- The slice was synthesised, laid out and signed off in one pass: SIGNOFF PASS.
- The top was laid out and its sign-off began. After 25 minutes a stop command meant for another
  build's sign-off matched this one's command line too and ended it. The top's sign-off and the
  own checks were run again in the same folder, with no file changed, by the steps of the
  ``signoff`` target that follow the slice (``make signoff-translator`` and each own check). make
  rebuilt nothing, since every stage's inputs were unchanged.
- ``make handoff`` then wrote the hand-off views of both levels from R8's databases, and its
  manifest records that the slice's views are those that the top's sign-off read.

R8 gives every sign-off figure of R7 and R7d to the digit, and the same routed layouts (the
slice's DEF has the same checksum). R7 built the same files in one folder in steps: the slice
from a clean checkout of 52f45aa, then the top after each fix to the top's own hold repair and
layer RC:

====  =======  ====================================================  ==========================
Run   Commit   Change                                                Result
====  =======  ====================================================  ==========================
R7a   ab18ff7  hold trim after global route                          port buffer check fails
R7b   8688501  the trim keeps each port's buffer                     hold -12.2 ps at FF
R7c   bc49747  the platform's cut resistances at the top             stopped, flow setup -65 ps
R7d   39ee977  shift repair on global routes for scan paths only     SIGNOFF PASS
====  =======  ====================================================  ==========================

runs/translator_hold.rst traces each change to its cause.

Sign-off
========

=========================  ========================  ==========================================
Figure                     Slice (R8, SIGNOFF PASS)  Top (R8, SIGNOFF PASS)
=========================  ========================  ==========================================
Setup at SS, func          +20.0 ps                  +11.4 ps
Hold at FF, func           +7.7 ps                   +12.0 ps
Hold at FF, shift          +7.7 ps                   +12.0 ps
Static drop                0.23% VDD, 0.27% VSS      1.13% VDD, 1.02% VSS
Power, workload at TT      22.0 mW                   188.6 mW for the block
DRC                        0 beyond stock rules      0 beyond stock rules, 337 of 1,683 windows
LVS                        pass                      pass
Equivalence                pass                      pass
Crossings                  pass                      pass
Design, size, structure    pass                      pass
Mutants                    86.7% all, 80% control    93.3% all, 85% control
Coverage                   100% lines, branches      100% lines, branches
Logic cells (sign-off)     29,182                    21,652; 255,108 for the block
Logic cells (own count)    34,205                    37,795; 311,435 for the block
Die                        116.208 x 129.600 um      986.904 x 164.970 um
=========================  ========================  ==========================================

The block's power is the top's own cells and eight slices at the 22.04 mW of the slice's own run,
as the check counts them. ``runs/signoff.csv`` holds the figures that R8 recorded, which equal
R7's and R7d's.

Power and drop are estimates, because the SRAMs have typical views only; the SRAM power adds
only what each view falls short of its stated power (doc/spec.rst, "Routing layers and power
grid").

Own checks on R8
================

==================  ========  =========================================================
Check               Result    Figure
==================  ========  =========================================================
Floorplan           pass      slice 59.0% placed, 7 chains of 890 to 892 flops; top pass
Scan shift          pass      7 chains, 6,242 flops, no pattern bit wrong
Four-state reset    pass      no unknown control output after either reset
Flat timing         fails     func SS -12.1 ps on 6 endpoints; func FF, shift SS, FF pass
Skew, hierarchy     pass      76.6 ps at SS, 55.6 ps at FF, against 100 ps
Placed counts       pass      SLVT 0.4% slice, 6.8% top, 1.2% block (routed)
Layer RC            pass      worst layer 3.4% slice, 4.3% top; wire delay -3.9%, +3.1%
Stage margins       fails     slice pass; top global route needs 5.6 ps, margin 0
==================  ========  =========================================================

The flat timing misses are port paths: ``tex_rsp_ready[1]`` into slice 1's invalidate count
(-12.1 ps), ``tex_req_data[73]`` into slice 0's intake (-10.4 ps), ``inv_valid`` into the top's
broadcast register (-8.0 ps) and three more into slices 0 and 1. Each meets the hierarchical
sign-off. The flat view counts the budgets from the mean arrival of all registers, and the top's
registers sit up to 43.4 ps from the slices' mean at SS against a 30 ps share.

Skew through the hierarchy by share, at SS: 25.8 ps within the slices, 35.7 ps between slice clock
pins and 43.4 ps between the top's registers and the slices' mean (30 ps planned each for the
last two). R6 had 29.5 and 57.7 ps.

Against the README
==================

Each row of the README's targets table under release 1.0 was read against R8's report or log: the
sign-off rows against both levels' report.json, the own checks' rows against their outputs in
R8's build, and the rate rows against the workload run's figures in both reports. The hand-off
manifest was read against the top's sign-off report of R8.

Not run or not finished
=======================

- ``--release`` was not run at either level, since items are open (signoff/pending).
- R8's own layer RC and stage margin checks, at 86e09de, extract without the platform's cut
  resistances. With them, R8's slice needs more than its margin at the tree and global route
  stages (runs/slice_cut_resistance.rst).
- The surviving mutants of R8's mutant check (two and three at the top, four and four at the
  slice, in the all and control sets) have no better test in the bench. Tests that catch ten of
  the thirteen against the release's mutated netlists were written after the release (commit
  7ef3566), but they made the bench too slow to compile for the test command and were taken out
  again by the next commit (README).
