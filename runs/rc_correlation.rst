========================================
Layer RC correlation, runs C1, C2 and R6
========================================

We held the flow's wire estimate against the OpenRCX extraction on the routed layouts of both
levels: the slice's final DEF of R3, the layout that signed off (``build/slice/pnr/10_final.def``),
and the top's of T1 (``build/translator/pnr/10_final.def``). The platform's layer table missed the
capacitance target on three layers at each level and overstated the wire delay of the worst paths
by 65% at the slice and 79% at the top. We fitted one table for each level from the extraction, and both levels then pass.

Method
======

The check is ``make rc-correlation`` (``LEVEL=translator`` for the top), which runs
``checks/rc_correlation.tcl`` in OpenROAD.

- The extraction uses the kit's rules with merging off, so that every resistor stands for one wire
  segment or one via and its capacitance belongs to that segment's layer. Coupling counts in full to
  ground, as the timer takes it when it reads a SPEF.
- The estimate of a segment is the table's capacitance and resistance per um times its centre-line
  length, and a via gets the table's resistance. The estimated SPEF keeps the extracted network and
  replaces its values, so the two differ in values alone.
- The error of a layer is the mean per-net signed relative error, estimate over extraction less
  one, over the nets with 5 um or more of wire on that layer. Shorter pieces are mostly pin stubs
  and via landings, which the estimate never sees on route guides and Steiner trees. On M2 the
  pieces under 0.2 um carry 0.22 to 0.23 fF/um, against 0.16 to 0.20 fF/um for runs of 2 to 10 um.
  The ratio of sums over all wire of the layer, stubs included, is listed beside it.
- The wire delay is taken on the 200 endpoints of worst setup slack at SS in mode ``func``. On each
  path, every wire arc counts with its load's late arrival less its driver's, in both parasitic sets.
  Arcs from input ports are left out, since their delay holds the modelled outside driver. The error
  is that of the summed wire delay of the 200 paths.

Before: the platform's table
============================

============  ===============  ===============  ===============  ===============
Layer         Slice error      Slice, all wire  Top error        Top, all wire
============  ===============  ===============  ===============  ===============
M2            +5.4% (miss)     +2.0%            -0.3%            -3.1%
M3            +0.8%            -3.2%            +4.3%            +1.6%
M4            +12.1% (miss)    +8.5%            -3.3%            -5.2%
M5            +1.9%            -5.4%            +12.4% (miss)    +10.3%
M6            +7.5% (miss)     +2.2%            -18.4% (miss)    -19.7%
M7            not routed                        +8.3% (miss)     +18.0%
Wire delay    +64.7% (miss)                     +78.5% (miss)
============  ===============  ===============  ===============  ===============

The delay error came mostly from resistance. The extraction gives each via 0.38 to 0.56 ohm, where
the table has 8 to 17 ohm, and M2 has 31 ohm/um in the extraction against 46 in the table::

    M2        1600    37810.7    0.1845    0.1752      5.4       2.0     46.23     31.07     48.8  FAIL
    V1      121015 vias, table 17.20 ohm, extraction 0.563 ohm
    wire delay on 200 paths: extraction 1176.7 ps, estimate 1938.1 ps, error +64.7%, worst path +182.2%

The two levels also differ from each other. The top's wires carry 0.216 fF/um on M6 and the
slice's 0.164, and on M4 0.196 against 0.169, so no single table holds both within 5%.

Fit
===

The fitted capacitance of a layer is the value that makes its mean per-net error zero, and the
fitted resistance is the extraction's total over the total length of the same pieces. Vias take the
extraction's mean resistance. ``checks/rc_correlation.tcl`` writes these values to
``fitted_rc.tcl`` in its output folder, and ``flow/tech/build_tech.tcl`` holds them, rounded to four
digits, as ``layer_rc_slice.tcl`` and ``layer_rc_translator.tcl``. The slice routes no M7 and no V6,
so its table takes the top's. The technology set-up's notes list the values.

After: the fitted tables
========================

============  ===============  ===============  ===============  ===============
Layer         Slice error      Slice, all wire  Top error        Top, all wire
============  ===============  ===============  ===============  ===============
M2            0.0%             -3.1%            0.0%             -2.8%
M3            0.0%             -4.0%            0.0%             -2.6%
M4            0.0%             -3.2%            0.0%             -2.0%
M5            0.0%             -7.2%            0.0%             -1.9%
M6            0.0%             -4.9%            0.0%             -1.6%
M7            not routed                        0.0%             +9.0%
Wire delay    -2.3%                             -0.3%
============  ===============  ===============  ===============  ===============

::

    wire delay on 200 paths: extraction 1176.7 ps, estimate 1149.9 ps, error -2.3%, worst path -23.6%, 12 paths over 10.0% alone
    RC CORRELATION PASSED on slice
    wire delay on 200 paths: extraction 571.6 ps, estimate 569.7 ps, error -0.3%, worst path -26.0%, 46 paths over 10.0% alone
    RC CORRELATION PASSED on translator

``make rc-correlation-bad`` runs the check on a copy of the slice's table with M3's capacitance 10%
high and every resistance half again, and the check fails on M3 and on the wire delay, as planted.

Open points
===========

- Each table is judged on the layout that it was fitted on, so the errors after the fit are zero by
  construction. The next build of both levels with these tables is the first test on new layouts,
  and ``make rc-correlation`` must be run on it.
- Single paths stray further than the sum. On 12 of the slice's 200 paths and 46 of the top's, the
  path's own wire delay is more than 10% off, by up to -23.6% and -26.0%. A net's own neighbours move
  its capacitance by a third either way, which a table per layer cannot follow.
- The ratio of sums over all wire lies 2% to 7% under the extraction on M2 to M6, because the fit
  leaves the pin stubs out. M7 at the top lies 9% over it, where its longest runs, over the slices'
  abstracts, carry 0.10 fF/um.
- M1 is not judged, as no routed wire runs on it. The top is extracted with the slices as
  abstracts, so coupling to the slices' own wires is not seen.
- The wire delays are at SS with the SRAMs' typical views, and are estimates for that reason.

Run C2: the top on its final grid
=================================

The release run R4 tested C1's tables on new layouts. The slice passed, and the top failed on M7
(-5.9%) and on the wire delay (-7.5%). Its grid then changed: the M8 straps over M7 went from
21.6 um to 5.4 um apart (runs/translator_grid.rst), which adds coupling to every M7 wire. We ran
the check on an integration build of the top with the final grid and the designed clock tree
(I1, the top's ``10_final.def`` at commit ef0a30b) and took its fitted values for all of the top's
layers, M7's capacitance going from 0.1358 to 0.1442 fF/um::

    M7         558    12103.2    0.1358    0.1442     -5.8      -1.9     12.56     12.61     -0.4  FAIL

The same run showed a fault of the check itself. Three of the 200 paths passed a pin below its
latest arrival, because common-path pessimism made another startpoint's path the endpoint's worst,
and no arrival at the pin matched the path's own. The check now reads each path's points at once,
keeps every arrival of a clock edge and transition, and where none matches takes the one whose
wire delay equals the path's own arc. With the new table, I1 passed with a wire delay error of
-6.0%.

Release run R6: both levels on layouts they were not fitted on
==============================================================

R6 is the release build (runs/release_1_0.rst). The slice's table comes from C1 and the top's from
C2, and neither was fitted on R6's layouts.

============  ===============  ===============  ===============  ===============
Layer         Slice error      Slice, all wire  Top error        Top, all wire
============  ===============  ===============  ===============  ===============
M2            -2.1%            -4.6%            +0.6%            -1.7%
M3            -1.1%            -4.1%            -0.4%            -2.6%
M4            -0.4%            -3.9%            -0.0%            -1.6%
M5            +0.8%            -6.0%            +1.1%            +1.7%
M6            +3.4%            -0.8%            -0.8%            -1.6%
M7            not routed                        -0.3%            +4.5%
Wire delay    -3.9%                             -1.1%
============  ===============  ===============  ===============  ===============

::

    wire delay on 200 paths: extraction 2009.2 ps, estimate 1930.2 ps, error -3.9%, worst path -21.9%, 22 paths over 10.0% alone
    RC CORRELATION PASSED on slice
    wire delay on 200 paths: extraction 155.2 ps, estimate 153.4 ps, error -1.1%, worst path +34.8%, 24 paths over 10.0% alone
    RC CORRELATION PASSED on translator

Both levels pass on R6, every layer within 3.4% and the wire delay within 3.9%. Single paths still
stray by up to a third, as before. ``make rc-correlation-bad`` was not run again after the
check's change to path matching.

Release run R7
==============

``make rc-correlation`` on both levels of R7's build (the slice of R7, the top of R7d), with the
tables of runs C1 and C2 unchanged:

======  ===========================  ===================  =======
Level   Worst layer, capacitance     Wire delay, 200      Result
======  ===========================  ===================  =======
slice   M6 +3.4%                     -3.9%                pass
top     M6 -4.3%                     +3.1%                pass
======  ===========================  ===================  =======

Both compare the table with the kit's extraction as the LEF leaves it, about 0.5 ohm a cut. The
top's flow now counts the platform's cut resistances over the table's (runs/translator_hold.rst),
which sign-off's extraction also counts, and this check does not see them yet.

Run R9 (commit 4e111df) is the first whose tables and whose check both count the platform's cut
resistances; the check now sets them into the database before it extracts. The fitted layers are
unchanged:

======  ===========================  ===================  =======
Level   Worst layer, capacitance     Wire delay, 200      Result
======  ===========================  ===================  =======
slice   M6 +3.2%                     -2.9%                pass
top     M6 -2.6%                     -3.0%                pass
======  ===========================  ===================  =======

The top's figures are those of R9a. The check was also run on R7's slice with the new table and
reference before R9, and gave -3.0% wire delay with the same capacitance errors.
