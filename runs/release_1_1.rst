===========
Release 1.1
===========

Release 1.1 is commit da4f6ea: the second RTL freeze (commit afce4bc) with the flow, bench and
checks of that commit, after which only documents changed. Its build is run R11, one ``make
signoff THREADS=8 SIGNOFF_JOBS=12`` on a clean checkout of da4f6ea in an empty build folder, with
``--record``.

The block is not signed off by the specification's rule. Both levels pass their whole sign-off in
R11 (SIGNOFF PASS), each with every check of its configuration run, and every own check passes but
the stage margins, which are exceeded at the slice's clock tree stage.

How the release runs went
=========================

R10 was the same command on a clean checkout of commit 1d60df0. Its slice signed off whole
(SIGNOFF PASS). Its top failed sign-off's electrical check at SS in both modes: eight scan enable
pins of the fill crossbar saw up to 342.5 ps of slew against the cells' limit of 320 ps::

    FAIL  electrical   11 of 13 items passed, 915 s
            fail slew/func/SS: 8 pins over; worst u_fill_crossbar.fill_data[54]$_DFF_P_/SE 0.3425 ns (at most 0.32)

Case analysis holds ``scan_en`` constant in both modes, so the flow's stage reports saw no slew on
its tree at all. Commit da4f6ea adds to the routed database's ECO stage a pass that frees the
enable and moves each driver of a scan enable net within 10% of the limit to its faster threshold
twin, which keeps outline and pins, so no wire moves. On E6, the same layout as R10's, it moved 12
drivers in three rounds and took the worst slew in the flow's timer from 364.4 to 302.1 ps, and
sign-off's electrical check then passed (``signoff run --only electrical``, 13 of 13 items).

R10's top sign-off was then stopped in its DRC check, by the process ids of its make command and
its children, since R11 builds the same layout but for those drivers. Before that it had passed
every other check that had reported: setup and hold in both modes, IR drop, power, LVS, the bench,
gate-level simulation, coverage and equivalence. Flat timing and skew through the hierarchy ran
on R10's sign-off extraction and passed (below). R11's layouts equal R10's except for the twelve
swapped drivers, and the slice's DEF equals R10's byte for byte.

Sign-off
========

=========================  ========================  ==========================================
Figure                     Slice (R11)               Top (R11)
=========================  ========================  ==========================================
Setup at SS, func          +12.8 ps                  +38.1 ps
Hold at FF, func           +6.6 ps                   +13.5 ps
Hold at FF, shift          +6.6 ps                   +13.5 ps
Static drop                0.23% VDD, 0.28% VSS      1.13% VDD, 1.03% VSS
Power, workload at TT      22.11 mW                  189.2 mW for the block
DRC                        0 beyond stock rules      0 beyond stock rules, 337 of 1,683 windows
LVS                        pass                      pass
Equivalence                pass, 6,242 registers     pass, 6,767 registers
Crossings                  pass                      pass
Electrical                 pass                      pass, 13 of 13 items
Mutants                    96.7% all, 100% control   100% all, 95% control
Coverage                   100% lines, branches      100% lines, branches
Logic cells (sign-off)     29,182                    22,260; 255,716 for the block
Logic cells (own count)    35,022                    39,133; 319,309 for the block
Die                        116.208 x 129.600 um      986.904 x 164.970 um
=========================  ========================  ==========================================

The block's power is the top's own cells and eight slices at the slice's own run's power, as the
check counts them. ``runs/signoff.csv`` holds the figures that R11 recorded. Power and drop are
estimates, because the SRAMs have typical views only.

Own checks
==========

==================  ========  =============================================================
Check               Result    Figure
==================  ========  =============================================================
Floorplan           pass      slice 59.1% placed, 7 chains of 890 to 892 flops; top pass
Scan shift          pass      7 chains, 6,242 flops, no pattern bit wrong
Four-state reset    pass      no unknown control output after either reset
Flat timing         pass      setup +25.3 ps func SS, +284.7 func FF, +196.6 shift SS,
                              +662.5 shift FF; hold +13.5 ps at SS, +6.6 at FF, both modes
Skew, hierarchy     pass      38.4 ps at SS, 31.4 ps at FF, against 100 ps
Placed counts       pass      SLVT 2.0% slice, 4.6% top, 2.3% block (routed)
Layer RC, slice     pass      worst layer M6 +4.9%, wire delay +4.6%
Layer RC, top       pass      worst layer M5 +3.6%, wire delay -7.2%
Stage margins       fails     slice clock tree 68.4 ps against 55; every other stage passes
==================  ========  =============================================================

Skew through the hierarchy by share (``make clock-skew``), against the specification's 40, 30 and
30 ps:

======  ================  =========================  ==========================  ======
Corner  Within slices     Between slice clock pins   Top against slices' mean    Total
======  ================  =========================  ==========================  ======
SS      18.2 ps           9.6 ps                     24.4 ps                     38.4
FF      19.5 ps           8.5 ps                     18.9 ps                     31.4
======  ================  =========================  ==========================  ======

Release 1.0's R8 gave 25.8, 35.7 and 43.4 ps at SS, and R9a 41.4 ps between the pins and 56.1 ps
between the top's registers and the slices' mean.

Stage margins, derived on runs E4 and E5 (*Clock estimates and hold repair*) and tested here:

===========  ===============  ======  ======  =====  ======
Level        Stage            Margin  Needed  Mean   Result
===========  ===============  ======  ======  =====  ======
slice        global place     305     219.7   111.0  pass
slice        detailed place   270     190.0   115.3  pass
slice        clock tree       55      68.4    -3.2   fails
slice        global route     15      -4.0    -14.4  pass
top          global place     405     230.9   -46.1  pass
top          detailed place   380     304.5   14.6   pass
top          clock tree       80      55.1    1.4    pass
top          global route     50      0.5     -48.2  pass
===========  ===============  ======  ======  =====  ======

The slice's clock tree stage exceeds its margin on one of the 200 endpoints,
``u_invalidate.outstanding[3]``, by 13.4 ps. Its margin is the larger of E4's 54.7 and E5's 54.4 ps,
rounded up. The margins have now been derived four times, on C1, on C1 and R4, on C1, R4 and R6,
and on E4 and E5, and each set has failed a later run somewhere, so the item stays pending with
this figure.

Hold cells
==========

Hold cells that hold repair added, by ``make hold-cells`` on R11's build, against release 1.0's
flow as rebuilt in run E0:

==========  ===========  ======================  =========================
Level       Stage        E0 (delay cells)        R11 (BUFx2 and BUFx4)
==========  ===========  ======================  =========================
slice       clock tree   650                     1,234
slice       routed       1,224                   2,029
top         clock tree   904                     2,360
top         routed       3,704                   3,351
==========  ===========  ======================  =========================

No HB cell is left at either level.

Against the README
==================

Each row of the README's targets table and each figure of its lists was read against R11's
outputs: the sign-off rows against both levels' ``report.json``, the own checks' rows against their
outputs in R11's build (``build/flat``, ``build/counts``, ``build/correlation``, the floorplan and
scan logs), the hold cells against ``make hold-cells`` on R11's build, and the rates against the
bench figures in both sign-off reports and against ``make bench-listed`` at da4f6ea, which gave
5.818 and 2.641 again. The hand-off manifest names da4f6ea with one local change, the
``runs/signoff.csv`` that ``--record`` wrote.

Not run or not finished
=======================

- R10's top sign-off was stopped in its DRC check, and R10's own checks were not run by its
  ``make signoff``. Flat timing, skew and layer RC were run by hand on R10's build, with the
  figures that R11 then gave.
- ``--release`` ran on the slice's configuration after R11, on R11's build (``signoff run
  signoff/slice.toml --release -D build=build -j 8 --out build/slice_release``). It said SIGNOFF
  PASS, 29 checks passed, the record check among them with 21 of 21 figures within 2% of
  ``runs/signoff.csv``. It was not run on the top's configuration, whose whole sign-off takes about
  70 minutes, within this release's time.
- ``make handoff`` ran on R11's build and wrote the views of both levels with their manifest.
- The stage margins were tested on R11 alone, whose layouts equal E6's but for the twelve swapped
  drivers.
