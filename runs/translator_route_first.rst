====================================
First routed top and its sign-off
====================================

We took the top from a new placement through the clock tree, global and detailed routing and
fill, and wrote the routed DEF, the routed netlist, the parasitics and the GDS. The top is now
laid out around the routed slice: its floorplan, placement and every later stage read the
slice's abstract and timing views from the routed slice, and the GDS takes the routed slice's
own GDS for each of the eight instances. The top's RTL had changed with the shared package, so
make synthesized it again (20,784 cells with the slices, 6,467 of them registers) against the
slice's placed SS view, as CI does, before the layout ran. From the clock tree on, every stage
loads the SS and FF libraries together, with the slice's view of each corner, and repairs setup
at SS and hold at FF. One whole sign-off run followed on the routed layout.

Results
=======

Slack is the flow's own, with OCV and uncertainty, and the last flow row is on extracted
parasitics. The sign-off row is mode ``func`` at SS for setup and FF for hold. Area is the top's
own standard cells, without taps, fill and the slices.

==================  ========  ========  =========  =========  ==========  ========
Stage               WNS (ps)  TNS (ps)  Hold (ps)  Overflow   Violations  Area um2
==================  ========  ========  =========  =========  ==========  ========
detailed place      -55       -88                                         4,582
clock tree          -62       -157      +1.4                              4,729
global route        -56       -1,014    +1.1       1,884                  5,685
detailed route                                                0           5,685
final, extracted    -30       -126      +9.4                  0           5,685
sign-off            -17.8     -47.4     +9.9                  0           5,685
==================  ========  ========  =========  =========  ==========  ========

==================================  ==============================================
Figure                              Value
==================================  ==============================================
Cells of the top                    47,257, of them 5,546 delay cells
SLVT share                          13.4% (6,347 of 47,257 cells)
Clock tree of ``clk``               379 buffers, 10 to 18 levels, 6,396 sinks
Clock tree of ``reg_clk``           5 buffers, 2 levels, 79 sinks, 1.2 ps of skew
Slice clock pins at SS              466 to 509 ps
Slice clock pins at FF              277 to 318 ps
Clock at sign-off, SS               620 ps mean latency, 39 ps skew, 22 ps port skew
Largest clock slew, sign-off        29 ps
Power, sign-off workload            247 mW, each slice at its own run's 29.5 mW
Wire length, global route           803,957 um on M2 to M7
Layout runtime, 8 threads           about 6 minutes from the tree to the GDS
==================================  ==============================================

Clock tree
==========

The planned tree was not built. We used the tree builder's tree, held to 30 ps with
``-max_skew``, from the ``clk`` pin on the west edge. The builder reads each slice's insertion
delay from the slice's timing view (238 ps at SS by its ``max_clock_tree_path``) and reaches the
slice clock pins that much ahead of the top's registers. It does not run one trunk along the
spine to the die's centre with a balanced tree from there, and the top's registers are not on
taps at the depth of the slice pins. Paths from the root are 10 to 18 buffers deep, and the
latency at the top's registers is about 650 to 720 ps at SS. The eight slice pins spread over
43 ps at SS, against the plan's 30 ps, and the ratio of slice pin to register latency is not the
same at SS and FF, since the two branches are built of different depths and wire. ``reg_clk``
has its own small tree at the west end, as planned.

Global route
============

The first routes ended 2,191 tracks above the reduced capacity that we set, on 2,126 gcell
edges, and 1,884 tracks on 1,750 edges after repair. Every such edge still had free tracks, and
the tightest place, at the L2 channel pins on the south edge near x = 401 um, stood at 105% of
what detailed routing can fill. M2, M4 and M6 carry 31 to 38% of their capacity, and M5 and M7
6% and 1%. We judged that detailed routing could finish and routed on. It did, in 20 seconds,
with no violation.

Repair on global routes resized 6,643 cells and added 9,240 buffers on 8,434 nets, most of them
nets into or over the slices whose edges had to be sharpened, and hold repair then added 4,233
delay cells on 1,703 endpoints. Setup before repair read -67 ps, and -368 ps on 1,038 endpoints
after the buffers, before setup repair brought it to -56 ps. The clock tree stage ended at 4,729 um2, so these cells cost 956 um2 of the
top's 5,685 um2, with the delay cells.

Timing
======

Two groups of paths miss at SS, in the flow and at sign-off alike.

- Texture inputs into the slices. ``tex_rsp_ready[2]`` reaches the slice 470 ps after the
  registers' mean clock arrival (655 ps), through a hold buffer and a port buffer that hold
  repair made an HB2 delay cell (87 ps in all). The slice's pin takes its clock at 378 ps and
  asks for 334 ps of setup, which counts the slice's own tree and its 560 ps budget. The slice's
  registers are clocked about 37 ps before the top's mean, and that and the buffers spend more
  than the 90 ps that the two budgets leave between them.
- ``l2_fill_valid[3]`` into the write enables of channel 3's fill buffer, 590 ps after the
  clock at the port. It fans out to every entry of the buffer, and the worst entry is 30 ps short
  in the flow and 17.5 ps at sign-off.

Hold at FF is +9.4 ps in the flow.

Sign-off
========

The slice's own whole run had been recorded before ours (build/slice_signoff/report.json,
SIGNOFF FAIL, failing only its mutant check). ``signoff run signoff/translator.toml --out
build/translator_signoff`` then ran once, whole, on the routed DEF and GDS, in 88 minutes.
It gave SIGNOFF FAIL. Equivalence, the RTL check, mutants, the netlist simulations, placement,
grid, routing, DRC (337 of 1,683 windows), LVS, parasitics, corners, clocks, electrical limits,
the constraint checks, power and the macro views pass. The check of levels stays open on the
slice's run. The lines that
fail::

    FAIL  bench      fail run/test=invalidate: BENCH FAIL, after: ERROR cycle 3099: slice 0 sent
          27 L2 requests of kind 1, expected 28
    ERROR coverage   error run: run test=invalidate of texture_translator_tb does not pass
    FAIL  crossings  fail unlisted/func: 48 crossings with no [[crossing]] entry: scan_in[55]
          (asynchronous) to g_slice[7].u_slice.scan_in[5] (clk)
    FAIL  slack      fail setup/func/SS: -0.017804 ns (at least 0), tex_rsp_ready[2] to
          g_slice[2].u_slice/tex_rsp_ready; 3 of 14886 endpoints miss, by 0.04739 ns in all
    FAIL  slack      fail hold/shift/TT: -0.0029 ns (at least 0), scan_in[7] to
          u_reset.u_register_sync.meta$_DFF_P_/SI
    FAIL  slack      fail hold/shift/FF: -0.006334 ns (at least 0), scan_in[7] to
          u_reset.u_register_sync.meta$_DFF_P_/SI
    ERROR ir         error drop/VDD: power.sources: ['M9', 8.54, 9.69] lies on no wire of VDD
    ERROR ir         error drop/VSS: power.sources: ['M9', 54.94, 9.69] lies on no wire of VSS

- The bench's ``invalidate`` test failed, and the coverage run with it. The testbench was being
  edited in the working tree while the run read it, so this run says nothing certain of the
  design. The next run must show whether it stands.
- Eight slices take their scan chains straight from the top's ``scan_in[8]`` to ``scan_in[55]``.
  Mode ``func`` cuts those inputs, and the crossings check takes them as asynchronous inputs
  without a listed scheme. The configuration now lists them as static in ``func``, with the
  reason, and the next run must confirm it.
- Chain 7, the ``reg_clk`` chain, begins at the register-reset synchroniser's first stage, whose
  scan input misses hold in ``shift`` by 6 ps at FF and 3 ps at TT. The flow repairs hold in
  ``func`` alone. The chain must begin elsewhere, or hold repair must see ``shift``.
- Static drop did not run, because the bump sites were written with VDD and VSS the wrong way
  round, so that no source lay on a strap of its rail. The configuration now has them right,
  and every source lies on an M9 strap of its own rail by the routed DEF. The drop against the
  top's 2.5% share is still unknown.
- The run was made without ``--record``, so the record check finds no row for the top in
  runs/signoff.csv.
- The pending rows for clocks, parasitics, routing, DRC and LVS covered checks that now pass,
  and are gone.

Not run
=======

- The planned clock tree (trunk to the centre, balanced tree, register taps at the slices'
  depth).
- Flat timing of the top with the routed slices' netlists and parasitics. The top is timed by
  the slice's views, so its slack leaves out paths inside the slices.
- Timing repair in mode ``shift``.
- Static drop, with bump sites on the right rails.
- A second whole sign-off after these findings.
- Synthesis of the top against the routed slice's SS view, which CI cannot build.
