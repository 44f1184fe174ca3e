===========
Release 1.0
===========

Release 1.0 is commit 46adc1f: the second RTL freeze (commit afce4bc) with the flow as committed
there. Its build is run R7, whose top was built at 39ee977; 46adc1f only names the top's layer RC
file from the settings' own folder, the same file, after the layer RC check could not read it.
The slice signs off whole in R7 and the top in R7d: SIGNOFF PASS at both levels in one build,
each with every check of its configuration run. The top was not built from a clean checkout of
one commit, so one clean ``make signoff`` at the release commit is still to be run. Of the
project's own checks, flat timing fails, and the top's global route stage exceeds its stage
margin.

How R7 ran
==========

- ``make signoff THREADS=8 SIGNOFF_JOBS=10`` started on a clean checkout of commit 52f45aa in an
  empty build folder, and built and signed off the slice: SIGNOFF PASS, with the same figures as
  R6.
- Before the top's stages began, the checkout was moved to commit ab18ff7, which adds the top's
  hold trim after global route and changes no file that the slice's stages read. The top's first
  sign-off, R7a, met setup and hold but failed its port buffer check, and was stopped.
- Each later fix changed only the top's own files, and the top was built again in the same
  folder, from the stage that the change touched. R7b and R7d ran the top's whole sign-off with
  ``--record`` and then every own check (the same steps as the ``signoff`` target after the
  slice); R7a's sign-off was stopped after it reported its failing check, and R7c was stopped
  before its sign-off reported, on the flow's own final timing:

  ====  =======  ====================================================  ==========================
  Run   Commit   Change                                                Result
  ====  =======  ====================================================  ==========================
  R7a   ab18ff7  hold trim after global route                          port buffer check fails
  R7b   8688501  the trim keeps each port's buffer                     hold -12.2 ps at FF
  R7c   bc49747  the platform's cut resistances at the top             stopped, flow setup -65 ps
  R7d   39ee977  shift repair on global routes for scan paths only     SIGNOFF PASS
  ====  =======  ====================================================  ==========================

  The top's layer RC check first stopped on R7d's build, since it reads the top's settings on
  its own and they named a folder variable of the flow; it was run again, and passed, once
  46adc1f named the file from the settings' own folder. runs/translator_hold.rst traces each
  change to its cause. The slice's files, and so its sign-off, stand unchanged for every one of
  them.

Sign-off
========

=========================  ========================  ==========================================
Figure                     Slice (R7, SIGNOFF PASS)  Top (R7d, SIGNOFF PASS)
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
as the check counts them.

Power and drop are estimates, because the SRAMs have typical views only; the SRAM power adds
only what each view falls short of its stated power (doc/spec.rst, "Routing layers and power
grid"). ``runs/signoff.csv`` holds the figures recorded by the slice's R7 run and the top's R7d
run.

Own checks on R7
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

Each row of the README's targets table was read against the report or log that it names: the
slice's rows against its R7 report, the top's against R7d's report and timing reports, the own
checks' rows against their outputs in R7d's build, and the rate rows against the workload run's
figures in both reports.

Not run or not finished
=======================

- ``--release`` was not run at either level, since items are open (signoff/pending).
- ``make handoff`` was not run on R7's build. After 46adc1f the top's settings hash differs, so
  make began to rebuild the top from its floorplan, and that rebuild was stopped at its second
  stage; R7d's databases from global placement on were left as they were. The hand-off views and
  manifest were last made on R6 (doc/integration.rst).
- The slice's flow still estimates and extracts with the fitted cut resistances of about 0.5 ohm,
  where sign-off's extraction takes the platform's 8 to 17 ohm. The slice signs off with 20 ps of
  setup to spare, but its flow's figures are not yet timed the same way.
- The layer RC check compares the fitted table against the kit's extraction without the
  platform's cut resistances, so it does not see the cut resistance that sign-off counts.
- The surviving mutants that the top's and the slice's sign-off list (two and three at the top,
  four and four at the slice, in the all and control sets) have no better test yet.
