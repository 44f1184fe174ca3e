=====================================
Release build and whole sign-off, R4
=====================================

``make signoff THREADS=8`` ran once on a clean checkout of commit 856f660, which holds the frozen
RTL. It built the slice from synthesis to GDS and routed views, ran the slice's whole sign-off,
built the top around the routed slice to GDS, ran the top's whole sign-off, and then the own
checks. Both sign-off runs had ``--record``, and their figures are runs/signoff.csv. The slice's
run took about 50 minutes and the top's about 90.

Results
=======

=========================  ======================  ======================
Figure                     Slice                   Top
=========================  ======================  ======================
Verdict                    SIGNOFF PASS            SIGNOFF FAIL, ir alone
Checks passed              27                      28
Setup slack, worst         +21.5 ps                +26.9 ps
Hold slack, worst          +4.6 ps                 +4.9 ps
Clock skew, port skew      26 ps, 13 ps            61 ps, 33 ps
Clock latency, mean        213 ps                  652 ps
Power, typical             29.4 mW (estimate)      247.5 mW (estimate)
Static drop                0.23% (estimate)        3.64% VDD, 3.56% VSS
Mutants, control mutants   86.7%, 80.0%            86.7%, 85.0%
Placed cells               30,737                  45,499
Die                        116.2 x 129.6 um        986.9 x 165.0 um
=========================  ======================  ======================

Sign-off counts 232,495 cells for the whole block, its own and the eight slices'. Equivalence,
crossings, the netlist simulations, placement, grid, routing, DRC, LVS, the electrical limits,
the constraint checks and the check of levels pass at both levels. Power and drop rest on the
SRAMs' typical views and count each SRAM twice, once from its view and once from the stated
1.5 or 2.5 mW.

The top's one failing check::

    FAIL  ir           0 of 2 items passed, 3162 s
            fail drop/VDD: 3.6423 % (at most 2.5), 25.5 mV at g_slice[3].u_slice (431.352, 95.284)
            fail drop/VSS: 3.5557 % (at most 2.5), 24.9 mV at output8882 (976.131, 160.38)
    SIGNOFF FAIL translator (not signed off): 28 passed; failed: ir; not applicable: frozen,
            antenna, rebuilt, faults, record

The block draws 247 mW on 0.163 mm2, or 1.5 W/mm2, and the bump sites give each rail one bump
every 86 um along a row. The M9 straps are 1.6 um wide at a 43.2 um pitch and M9's sheet
resistance is 0.4 ohm, so the current spreads over too little metal between bumps. The worst
points lie inside slice 3 near the middle row, and at the east end of the port strip, the
furthest from a VSS bump.

Own checks
==========

``make signoff`` ran the own checks after both sign-off runs. The correlation and margin checks
also ran by hand on the same layouts while the skew check was still going.
The skew at SS spans 614.0 ps (a fill crossbar flop of the top) to 732.6 ps (the return register
file's clock in slice 4). Within a slice the spread is up to 63.0 ps, between the slice clock pins
16.2 ps, and the top's own registers lie 50.8 ps from the slices' mean.

=====================  ============  =================================================
Check                  Result on R4  Figures
=====================  ============  =================================================
check-floorplan        pass          slice 53.6% placed, chains, pins, layers
scan-sim               pass          every chain of the placed slice flushed
xcheck                 pass          no unknown control output after either reset
flat-timing            pass          setup +14.1 ps (func SS), hold +0.4 ps (shift FF)
clock-skew             fail at SS    118.6 ps at SS, 76.0 ps at FF, against 100 ps
placed-counts          pass          SLVT 2.9% slice, 11.5% top, 4.2% block, routed
rc-correlation, slice  pass          worst layer M5 -2.1%, wire delay +3.3%
rc-correlation, top    fail          M7 -5.9%, wire delay -7.5%
stage-margins, slice   fail          global place 12 and global route 14 of 200 over
stage-margins, top     fail          placement 63, clock tree 5 of 200 over
=====================  ============  =================================================

Flat timing by session, from ``build/flat/flat_timing.txt``::

    mode   corner   setup_ps    hold_ps  endpoints  violating  result
    func   SS           14.1       23.5     111528          0  PASS
    func   FF          283.0        9.7     111528          0  PASS
    shift  SS          198.2       30.3     111528          0  PASS
    shift  FF          654.2        0.4     111528          0  PASS

The stage margins came from run C1's layouts, and R4's stages needed more: at the slice 256 ps
at global placement and -5 ps at global route, at the top 478 ps and 453 ps at global and
detailed placement and 138 ps after the tree. At the top the largest gaps are the L2 fill port
flops, whose hold cells arrive only after the tree. The margins now take the larger of the two
runs' needs. The top's M7 carries only 742 nets over 5 um, and its fitted capacitance is 6% under
R4's extraction there.

Grid trial, R5
==============

We then doubled the M8 and M9 straps (pitches of 10.8 and 21.6 um, widths and bump sites
unchanged) and ran the top's flow and ``signoff run --only ir`` alone on the result, in a scratch
build with R4's slice report::

    PASS  drop/VDD: 2.09 % (at most 2.5), 14.6 mV at g_slice[6].u_slice (804.024, 95.284)
    FAIL  ir           1 of 2 items passed, 1671 s
            fail drop/VSS: 2.6926 % (at most 2.5), 18.8 mV at output8874 (972.567, 160.38)

The flow now has the doubled straps, so the committed flow no longer builds exactly R4's top.
No other check ran on R5, DRC and LVS among them, and the top is not signed off until a whole run
with the new grid passes. The VSS drop still peaks at the east end of the port strip, which lies
furthest from a VSS bump. We have not yet read the drop map to tell whether a bump site nearer
that corner or more metal in the strip is the better fix.

Not run
=======

- Sign-off of the top with the planned clock tree, which is not built.
