======================================
Cut resistances at both levels, run R9
======================================

Sign-off's extraction sets the platform's cut resistances into the database before it extracts:
17.2 ohm for V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and V7 and 6.3 for V8. The kit's LEF states
none, so an extraction of the database as the LEF leaves it gives each cut 0.4 to 0.6 ohm. Release
1.0 counted the platform's values in the top's flow alone (runs/translator_hold.rst). The slice's
flow, its timing views and the mean register clock arrival that the top's tree balances against
came from the smaller cuts, and the layer RC and stage margin checks extracted without them.

Change
======

Commit 4e111df keeps the platform's V1 to V8 in both levels' layer RC tables, in place of the
fitted ones, and drops the top's separate override. The layer RC and stage margin checks read the
layout from DEF and now set the platform's cut resistances before they extract, as sign-off does.

Run R9 is ``make signoff THREADS=8 SIGNOFF_JOBS=7`` on a clean checkout of 4e111df in an empty
build folder.

Slice
=====

The slice signed off whole: SIGNOFF PASS.

============================  ==============  ==============
Figure                        R8 (86e09de)    R9 (4e111df)
============================  ==============  ==============
Setup at SS, func             +20.0 ps        +37.1 ps
Hold at FF, func              +7.7 ps         +8.1 ps
Flow's final setup at SS      +15.2 ps        +23.7 ps
Power, workload at TT         22.04 mW        21.99 mW
Cell area                     5,060.3 um2     5,053.1 um2
Register clock arrival, SS    177.6 ps        188.3 ps
============================  ==============  ==============

The register clock arrival is the mean over the slice's registers in its routed timing view, which
the top's tree takes as the slices' depth. It is 10.7 ps later with the platform's cuts.

Top
===

The top's flow then met setup on global routes (+1.9 ps) and missed it after extraction by
30.2 ps, on fill port paths (``l2_fill_data[225]`` to ``u_fill_crossbar.port_beat[255]``) behind
three or more delay cells. The port budgets count from a register on tap 3, and the capture
registers hang on tap 5. Between global route and extraction the two taps moved 30 ps against
each other, since global route estimates the trunk's wide wires with the layer's plain values:
tap 3's leaf registers stood at 851.8 ps on global routes and 698.1 ps after extraction. R7d's top
(release 1.0) went the other way, from +1.8 ps on global routes to +23.3 ps. The top's sign-off of
this database was stopped before its timing reported.

Commit 9e4fe5e adds a scripted stage after fill (``flow/translator_eco.tcl``). It extracts the
filled database as the final stage does and moves each cell on a path within 25 ps of setup to its
faster threshold twin, RVT to LVT and LVT to SLVT where the cell lists allow it. The twins share
outline and pins and differ only in the threshold implant, so no wire moves. A swap that takes hold
below 10 ps at either corner is undone.

=================================  ==============  ==============
Flow's final figure                Before the swap After the swap
=================================  ==============  ==============
Setup at SS                        -30.2 ps        +7.8 ps
Hold at FF                         +10.0 ps        +10.0 ps
Cells swapped                                      722, none undone
=================================  ==============  ==============

The top was built again from its fill stage in R9's folder at 9e4fe5e, which changes no file of
the slice, and then ran its whole sign-off and the own checks (R9a).

R9a passed its whole sign-off: SIGNOFF PASS.

====================================  ====================  ====================
Figure                                Top, R8 (86e09de)     Top, R9a (9e4fe5e)
====================================  ====================  ====================
Setup at SS, func                     +11.4 ps              +35.6 ps
Hold at FF, func and shift            +12.0 ps              +4.9 ps
Static drop, worst rail               1.13%                 1.13%
Power, block, workload at TT          188.6 mW              188.2 mW
DRC beyond the stock rules            0                     0
Mutants, all and control              93.3%, 85%           93.3%, 85%
Logic cells, sign-off's count         21,652                21,545
Logic cells, own count (routed)       37,795                39,005
SLVT share, top routed                6.8%                  5.1%
====================================  ====================  ====================

Own checks on R9 and R9a:

==================  ===========================================  ===========================================
Check               R8                                           R9 and R9a
==================  ===========================================  ===========================================
Flat timing         fails, func SS -12.1 ps on 6 endpoints       passes, func SS +16.6 ps, FF hold +9.4 ps
Skew, hierarchy     76.6 ps SS, 55.6 ps FF                       84.5 ps SS, 65.7 ps FF
Skew shares, SS     25.8 slices, 35.7 pins, 43.4 top             21.8 slices, 41.4 pins, 56.1 top
Layer RC, slice     M6 +3.4%, wire delay -3.9%                   M6 +3.2%, wire delay -2.9%
Layer RC, top       M6 -4.3%, wire delay +3.1%                   M6 -2.6%, wire delay -3.0%
Stage margins       slice pass, top global route 5.6 ps over     fail at both levels, below
Floorplan, scan,    pass                                         pass
reset, counts
==================  ===========================================  ===========================================

R8's layer RC and stage margins ran without the platform's cuts in the reference extraction, R9's
with them. Flat timing passes in R9a, where its worst path has 16.6 ps to spare; the paths that
failed in R8 were not traced one by one in R9a. The skew shares between slice clock pins and
between the top's registers and the slices' mean grew, and both exceed their planned 30 ps while
the whole stays within 100 ps.
The hold margin at FF fell from 12.0 to 4.9 ps, since the swap used the flow's 10 ps floor and
sign-off's hold is a few ps below the flow's on the top.

Stage margins
=============

The stage margins of release 1.0 were derived against an extraction without the platform's cuts.
With them, on the slice:

==============  =========  ===================  ===================  ===================
Stage           Margin     Slice, R8            Slice, R9            Top, R9a
==============  =========  ===================  ===================  ===================
Global place    260, 480   210.5 ps             248.1 ps             447.3 ps
Detailed place  215, 455   213.7 ps             330.7 ps (fails)     418.1 ps
Clock tree      95, 160    103.7 ps (fails)     49.2 ps              119.6 ps
Global route    0, 0       3.2 ps (fails)       -1.6 ps              27.8 ps (fails)
==============  =========  ===================  ===================  ===================

The margin column gives the slice's and the top's. R8's slice is the same layout as R7's; its
column was measured with the new reference in a scratch folder, while R8's own run of the check,
at 86e09de, passed without the cuts. The slice's detailed placement gap in R9 comes from an SRAM
data pin (``u_metadata.u_tag_sram.u_macro/wd_in[5]``), whose clock is ideal before the tree, and
the top's global route gap from fill data registers on tap 3 (``u_fill_crossbar.fill_data[483]``),
the tap that extraction moved against global route's estimate. The margins must be derived again
on runs with the platform's cuts and tested on one more.

Finding
=======

``flow/shift_hold.tcl`` and ``flow/translator_hold_trim.tcl`` pass their margin to
``find_timing_paths -slack_max`` in seconds (5e-12 for 5 ps), where the timer takes the
constraints' unit, ps. They therefore select only the endpoints with negative hold, not those
within 5 or 25 ps of it. The repair that follows uses the margin as intended on the paths it
selects. The swap stage passes ps. The two scripts are left as they are, because their output is
part of the signed-off top, and the README lists them as open.
