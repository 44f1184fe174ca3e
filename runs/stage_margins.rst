=======================
Stage margins, run C1
=======================

Each stage of the flow reports setup slack on its own estimate of the wires and the clock. The
margin of a stage is the amount by which that slack may exceed the slack of the routed layout with
extracted parasitics, on the 200 endpoints of worst extracted slack. We derived the margins on the
layouts of run C1, the slice's final DEF of R3 (``build/slice/pnr/10_final.def``) and the top's of
T1 (``build/translator/pnr/10_final.def``), with their stage databases in the same folders.

Method
======

``make stage-margins`` (``LEVEL=translator`` for the top) runs ``checks/stage_margins.tcl`` in
three steps.

- The extracted slack comes from OpenROAD on the final DEF, extracted afresh with the kit's rules,
  with the SPEF read before the constraints and again after them. The 200 endpoints of worst setup
  slack at SS in mode ``func`` are kept.
- Each stage's slack on those endpoints comes from the router, which loads the stage's database and
  estimates it as the flow did when it wrote the stage's reports. Global and detailed placement are
  timed with ideal clocks on placement parasitics, the clock tree stage with the propagated tree on
  placement parasitics, and the global route stage on the global routes.
- A stage passes when its slack less its margin is at most the extracted slack on every endpoint.
  A missing endpoint, file or unparsed line fails the check.

Timed with the platform's table, as the flow ran, the reloaded stages give the flow's own figures
exactly at the slice's placements and at both levels' clock trees. After global routing they differ
by up to 0.6 ps at the slice and 3.5 ps at the top, where the flow reported from the routes still in
memory::

    u_intake.skid[1][77]$_DFFE_PP_/D    flow 21.29   reloaded 20.67
    g_slice[2].u_slice/tex_rsp_ready    flow -37.00  reloaded -33.54

Results
=======

The stage databases were built with the platform's layer table. We timed them with the fitted
tables as well, since the flow uses those from now on, and took the margins from that run, rounded
up to 5 ps. Needed is the largest excess of a stage's slack over the extracted slack, and mean is
its mean over the 200 endpoints. All figures are in ps.

==========  ===============  =======  ======  ================  ================  ======
Level       Stage            Needed   Mean    Needed, platform  Mean, platform    Margin
==========  ===============  =======  ======  ================  ================  ======
slice       global place     168.5    33.5    168.0             32.8              170
slice       detailed place   204.0    72.9    203.5             72.0              205
slice       clock tree       82.9     18.0    83.5              17.8              85
slice       global route     -12.1    -16.7   -15.4             -21.9             -10
top         global place     302.3    238.3   301.7             237.8             305
top         detailed place   300.9    233.9   300.5             233.4             305
top         clock tree       123.7    33.1    122.2             30.8              125
top         global route     -2.5     -17.0   -6.2              -20.4             0
==========  ===============  =======  ======  ================  ================  ======

The worst extracted slack is +40.4 ps at the slice and -13.0 ps at the top. The margins stand in
``checks/correlation.mk``, and ``make stage-margins`` passes on both levels with them::

    stage            margin_ps needed_ps   mean_ps  over result  endpoint of the largest gap
    3_global_place       170.0     168.5      33.5     0   pass  u_return.u_regfile.u_macro/waddr_in[2]
    5_detail_place       205.0     204.0      72.9     0   pass  u_return.u_regfile.u_macro/waddr_in[2]
    6_cts                 85.0      82.9      18.0     0   pass  u_return.u_regfile.u_macro/wdata_in[20]
    7_global_route       -10.0     -12.1     -16.7     0   pass  u_request_queues.occupancy[2][2]$_SDFF_PP0_/D
    STAGE MARGINS PASSED

``make stage-margins-bad`` sets each margin 1 ps short of what its stage needs on the same layouts,
and every stage then fails.

Diagnosis
=========

Before the clock tree the clocks are ideal, and that is where the large margins come from. At the
slice the worst gaps are the return register file's address and data inputs, which lose about
120 ps when the tree is built and another 100 ps on the global routes::

    u_return.u_regfile.u_macro/waddr_in[2]   placed 269.9  tree 144.1  global route 44.0  extracted 65.9

At the top every one of the 200 endpoints is optimistic before the tree, by 238 ps on average. The
worst are the fill crossbar's buffers, which lose about 260 ps when the tree is built, so the gap
comes from the clock and not from the wire estimate::

    u_fill_crossbar.g_channel[0].u_buffer.entry[137]$_DFFE_PP_/D
                                             placed 325.8  tree 63.9  global route 11.2  extracted 26.3

The global route stage is pessimistic on every endpoint at both levels, so its margin is negative
at the slice and zero at the top. The fitted tables narrow that pessimism by 3 to 5 ps.

Open points
===========

- The margins rest on layouts built with the platform's table. The next build with the fitted
  tables must run ``make stage-margins`` on both levels, and the needed figures it prints replace
  these where they differ.
- The extracted slack of this session is +40.4 ps at the slice's worst endpoint, where the slice's
  sign-off reported +37.7 ps on the same layout. The port budgets take a different reference
  register in the two sessions, so the port paths' slack differs by a few ps.
- Only mode ``func`` at SS is compared, since the stages report nothing else. Hold is not covered.
- The SRAMs have typical views only, so the figures at their pins are estimates.

Test on release run R6
======================

The margins in ``checks/correlation.mk`` were derived from runs C1 and R4 and are the larger need of
the two. R6 (runs/release_1_0.rst) is the first whole run that they were not derived from, on a new
RTL freeze and, at the top, a designed clock tree. We ran ``make stage-margins`` on both levels of
R6's build.

=====  ==============  ===========  =================  ====  =======
Level  Stage           Margin (ps)  Needed on R6 (ps)  Over  Result
=====  ==============  ===========  =================  ====  =======
slice  global place    260          217.2              0     pass
slice  detail place    205          211.4              2     fails
slice  clock tree      85           93.3               1     fails
slice  global route    -5           -2.8               3     fails
top    global place    480          474.6              0     pass
top    detail place    455          450.0              0     pass
top    clock tree      140          158.6              6     fails
top    global route    0            -3.1               0     pass
=====  ==============  ===========  =================  ====  =======

The margins fail on R6 at four stages, each on 1 to 6 of the 200 endpoints and by 2 to 19 ps. At
the slice the largest gaps moved to the miss table's new clock gates and the waiter SRAM's data
pins, which the new waiter path added. At the top the clock tree stage's estimate misses the
trunk's wide wires, which the global route stage's estimate also leaves out, so the fill
crossbar's port registers lose up to 159 ps from the tree to extraction. These margins are left as
they are and the miss stands in ``signoff/pending``. Widening them to R6's needs would again make
them hold by construction on the runs that set them.

Third derivation, tested on R7
==============================

The margins now stand at the largest that runs C1, R4 and R6 needed, rounded up to 5 ps
(``checks/correlation.mk``). Release run R7 is the first whole run that they were not derived
from; its top (R7d) is also the first built with the platform's cut resistances and the hold trim
after global route (runs/translator_hold.rst).

=====  ==============  ===========  =================  ====  =======
Level  Stage           Margin (ps)  Needed on R7 (ps)  Over  Result
=====  ==============  ===========  =================  ====  =======
slice  global place    260          217.2              0     pass
slice  detail place    215          211.4              0     pass
slice  clock tree      95           93.3               0     pass
slice  global route    0            -2.8               0     pass
top    global place    480          453.3              0     pass
top    detail place    455          425.0              0     pass
top    clock tree      160          119.2              0     pass
top    global route    0            5.6                14    fails
=====  ==============  ===========  =================  ====  =======

The slice passes, but its layout is the same as R6's, one of the runs the margins came from, so
the slice's test is not an independent one. At the top, the global route stage is no longer
pessimistic on every endpoint: its worst is ``g_slice[0].u_slice/tex_req_valid``, 5.6 ps more
optimistic than extraction. The top's clock tree stage needs 119.2 ps where R6 needed 158.6; the
tree stage now counts the trunk's cut resistances, which is the likely reason, not tested apart. The top's global route margin is the third
attempt's miss and stays in ``signoff/pending``.

Release run R8 gave the same table, on the same layouts. From commit 4e111df the check's
reference extraction sets the platform's cut resistances, as sign-off's does, so the margins
above were derived against a different reference. On run R9, the first built and checked with
the cuts, they fail at both levels:

=====  ==============  ===========  =================  ====  =======
Level  Stage           Margin (ps)  Needed on R9 (ps)  Over  Result
=====  ==============  ===========  =================  ====  =======
slice  global place    260          248.1              0     pass
slice  detail place    215          330.7              41    fails
slice  clock tree      95           49.2               0     pass
slice  global route    0            -1.6               0     pass
top    global place    480          447.3              0     pass
top    detail place    455          418.1              0     pass
top    clock tree      160          119.6              0     pass
top    global route    0            27.8               9     fails
=====  ==============  ===========  =================  ====  =======

The top's figures are those of R9a, built again from its fill stage with the threshold swap.
The slice's detailed placement gap comes from an SRAM data pin whose clock is ideal before the
tree, the top's global route gap from fill data registers on the tap that extraction moved
against global route's estimate (runs/slice_cut_resistance.rst). New margins need runs with the
cuts to derive them from and one more to test them on.
