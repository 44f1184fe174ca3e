===========
Release 1.0
===========

Release 1.0 is the second RTL freeze (commit afce4bc) with the flow as committed at 90728a7. Its
build is run R6, and the block is not signed off: the slice passes its whole sign-off, and the
top's whole sign-off did not finish in the run and has one known timing miss.

How R6 ran
==========

- ``make signoff THREADS=8`` started on a clean checkout of commit f034c81 in an empty build
  folder. It built the slice and ran its whole sign-off with ``--record``: SIGNOFF PASS.
- The top's flow then stopped at global routing (R6a)::

      FLOW STOP: the registers of clock_tap_5 stay -20.2 ps from the slices' mean

  One delay cell moves a tap by more than the 15 ps limit that the balance held itself to. The
  limit became the 30 ps share of the skew between the top's registers and the slices' mean
  (commit dd3924c). The same commit let the floorplan check follow scan inputs through clock-cell
  repeaters, since one scan input had a CKINV repeater and failed it.
- The top was built again in the same folder (R6b). Its flow reported hold 0.7 ps short at FF on
  the fill crossbar's paths to slice 4's spine flops, and its sign-off refused the netlist in the
  equivalence check, because the designed trunk named each net after its buffer. We stopped that
  sign-off, named the nets apart and raised the top's hold margin on global routes to 25 ps
  (commit 5fd3a52).
- R6c rebuilt the top from its floorplan at commit 5fd3a52 and started its whole sign-off with
  ``--record``. None of the three commits changes a file that the slice's stages read. Make redid
  the slice's global route and later stages for the changed global route script, and the slice's
  routed DEF, GDS, abstract and three timing views came out byte for byte as before (sha256
  compared), so the slice's sign-off stands for R6c.
- The top's sign-off had not finished when the session had to end. Its DRC check reads a fifth of
  the die in 10 um windows (337 windows), and at the pace of the run it needed about two more hours.
  We stopped it after the checks listed below had passed or been read from their reports.
- The project's own checks were run target by target in the same build, on the R6c top. The
  scan shift simulation ran with the bench of commit baf2bd4, which shifts all seven slice chains;
  the bench of f034c81 shifted six of them and did not notice the seventh.

Sign-off
========

=========================  ========================  ==========================================
Figure                     Slice (R6, SIGNOFF PASS)  Top (R6c, not finished)
=========================  ========================  ==========================================
Setup at SS, func          +20.0 ps                  +8.1 ps
Hold at FF, func           +7.7 ps                   +0.9 ps
Hold at FF, shift          +7.7 ps                   -3.4 ps, scan_in[10] to slice 0 (fails)
Static drop                0.23% VDD, 0.27% VSS      1.13% VDD, 1.02% VSS (pass)
Power, workload at TT      22.0 mW                   188.7 mW for the block (pass)
DRC                        0 beyond stock blocks     not finished
LVS                        pass                      pass
Equivalence                pass                      pass
Crossings                  pass                      pass
Design, size, structure    pass                      pass
Mutants                    86.7% all, 80% control    not reached
Coverage                   100% lines, branches      pass
Logic cells (own count)    34,205                    39,090
Die                        116.208 x 129.600 um      986.904 x 164.970 um
=========================  ========================  ==========================================

The block's power is the top's own cells (12.4 mW, from the power check's instances.tsv) and eight
slices at the 22.04 mW of the slice's own run, as the check counts them. Power and drop are
estimates, because the SRAMs have typical views only. The SRAM power adds
only what each view falls short of its stated power (doc/spec.rst, "Routing layers and power
grid"). ``runs/signoff.csv`` holds the slice's recorded figures from R6, and still the top's from
R4, since the top's run did not reach its record.

Own checks on R6
================

==================  ========  =========================================================
Check               Result    Figure
==================  ========  =========================================================
Floorplan           pass      slice 59.0% placed, 7 chains of 890 to 892 flops; top pass
Scan shift          pass      7 chains, 6,242 flops, no pattern bit wrong
Four-state reset    pass      no unknown control output after either reset
Flat timing         fails     func SS -7.5 ps on 4 endpoints; func FF, shift SS, FF pass
Skew, hierarchy     pass      85.1 ps at SS, 51.5 ps at FF, against 100 ps
Placed counts       pass      SLVT 0.4% slice, 6.7% top, 1.2% block (routed)
Layer RC            pass      worst layer 3.4% slice, 1.1% top; wire delay -3.9%, -1.1%
Stage margins       fails     4 stages over by 2 to 19 ps (runs/stage_margins.rst)
==================  ========  =========================================================

The flat timing miss is a port path: ``tex_rsp_ready[6]`` into slice 6's invalidate count, which
the review of the waiter path lengthened. The port's budget counts from slice 0's latest register,
and slice 6's registers are clocked 114 ps earlier at SS with OCV, so the path meets each level's
own budget and misses only in the flat view.

Skew through the hierarchy by share, at SS: 25.7 ps within the slices, 29.5 ps between slice clock
pins and 57.7 ps between the top's registers and the slices' mean (30 ps planned).

Against the README
==================

Each row of the README's targets table was read against the reports and records it names. The
slice's rows agree with its R6 report.json, the top's timing rows with the timing reports of its
unfinished sign-off (``timing/func`` and ``timing/shift`` under its output folder), the own-check
rows with the logs of their targets, the rate rows with the workload run's figures in both
reports, and the drop row of the top with run G4's record. The sign-off count of the block's
cells, which R4 gave, was not reached for the top in R6, so the table gives our own count.

Not run or not finished
=======================

- The top's DRC, and with it the DRC of the new power grid, did not finish. The grid passed LVS in
  R6c. A DRC run on an earlier build of the same grid was stopped after 60 of its 337 windows.
- The top's mutant, routing and record checks and the checks that come after DRC did not report
  before the run was stopped. Every other check of the top reported: lock, size, structure,
  design, crossings, equivalence, LVS, placement, RTL, coverage, bench, grid, power, macros,
  parasitics, electrical, corners, gate-level simulation and ir pass, and slack fails on the one
  endpoint above.
- ``--release`` was not run at either level, since items are open.
- The top's hold miss in mode shift and the flat timing miss are not fixed. Both want a scripted
  ECO on the routed top, which was not written.
- ``make handoff`` ran on R6's build in 1 minute and wrote the 26 views with their manifest. The
  manifest ties the slice's abstract and three timing views by checksum to the files that the top's
  sign-off read.
