==============================
Top power grid and static drop
==============================

The release run R4 failed the top's static drop, 3.64% on VDD and 3.56% on VSS against the
top's 2.5% share. R5 doubled the M8 and M9 straps and left VSS at 2.69%, at a port buffer at the
east end of the port strip, about 15 um from a VSS bump. We built the committed flow's top, read
its drop maps, changed the grid and the strip's rows, and ran ``signoff run --only ir -j 4`` on
each layout. Each run took about 30 minutes, most of it in the workload's simulation.

================  ================================  ==========  ========  ========  ======================================
Run               Grid                              Slice (mW)  VDD       VSS       Worst point
================  ================================  ==========  ========  ========  ======================================
R4                M8 at 21.6 um, M9 at 43.2 um      29.4        3.64%     3.56%     VSS at ``output8882`` (976.1, 160.4)
R5                M8 at 10.8 um, M9 at 21.6 um      29.4        2.09%     2.69%     VSS at ``output8874`` (972.6, 160.4)
G1                R5's                              0           0.46%     2.40%     VSS at ``rebuffer2543`` (976.6, 160.4)
G2                new                               0           0.27%     0.25%     VDD at a clock buffer in the spine
G5                R5's                              29.43       2.09%     2.69%     VSS at ``output8874`` (972.6, 160.4)
G3                new                               29.43       1.51%     1.36%     VDD at slice 6 (804.0, 95.3)
G4                new, shortfall SRAM power         21.03       1.08%     0.98%     VDD at slice 6 (804.0, 95.3)
================  ================================  ==========  ========  ========  ======================================

The new grid has M8 straps at 5.4 um and M9 straps 2 um wide, and no row on the slices' north
edge. G3 and G5 count each SRAM at its view's power plus the stated figure, as R4 and R5 did. G4
counts only the views' shortfall (*Asahikawa-TLB specification*, section Routing layers and
power grid). The slice's own power and drop checks gave 0.23% (0.18% with the shortfall model),
so the two levels stay under 3% on both rails in every case.

Slice power in these runs
=========================

The top takes a slice's power from the slice's own sign-off report. R5 read R4's whole-run
report, but a report of ``signoff run signoff/slice.toml --only power,ir`` left every slice at
0 W in G1 and G2, which therefore show the top's own 12.1 mW alone. For G3 to G5 a trial copy of
the top's configuration, not committed, gave each slice its power by ``macro_mw``, equal to the
slice's power figure under each SRAM model (29.43 and 21.03 mW). The total came to 247 and
180 mW. G5 gave R5's figures to the last digit on the committed flow's top, so the trial copy
stands in for a whole slice report.

Cause
=====

G1 shows the strip's fault alone. With only the top's cells drawing current, VSS dropped 2.40%::

    pass drop/VDD: 0.45557 % (at most 2.5), 3.19 mV at clkbuf_15_7__f_clk (657.072, 14.85)
    pass drop/VSS: 2.4041 % (at most 2.5), 16.8 mV at rebuffer2543 (976.563, 160.38)

The strip's lowest row sat 0.06 um above the slices' north edge at 160.32 um, and its lower rail
was VSS at 160.38 um. Every other rail of the top has 456 via stacks to M5. This one had 14, two
in each channel between slices, because its M5 straps start at 160.9 um. A via at 160.38 um
would need M5 within 0.06 um of the slices' obstruction, closer than M5's spacing. Between
channels, and for about 110 um east of the last one, the port buffers on that row hung on an
18 nm M1 and M2 rail. In the map
the rail is a single line that peaks halfway between channels and at both ends of the die.

In G5, with the slices drawing their power, VSS still peaked on that rail at 18.8 mV, while VDD
peaked at slice 6 at 14.6 mV, which is the mesh between the bumps. In G3 the slices' supply
points dropped 5.8 to 10.6 mV on VDD, the end slices least, while the spine's rows stayed under
4.0 mV and the strip's under 4.5 mV. The via stacks from M9 down to the rails and the strip's M5
and M6 straps add little once every rail is fed. Each rail's bumps are 86.4 um apart along a row,
and the M8 and M9 straps at 0.4 ohm a square carry the current between them.

Fix
===

- The floorplan removes any row that starts less than one row height above a slice's top edge.
  The strip keeps 14 rows, and its port buffers move up by one row.
- M8 runs at 5.4 um instead of 10.8 um. The deck limits M8 and M9 to 2 um, and 5.4 um is the
  closest pitch at which a pair of 1.6 um straps keeps the 1 um wide-metal spacing.
- M9 is 2 um wide instead of 1.6 um, at the same pitch and on the same lines, so the bump sites
  are unchanged.

Before building, a resistive model of the M7, M8 and M9 straps alone, with the bumps as fixed
points and the slices' current spread over the M7 straps above them, gave 0.55 of R5's mesh drop
for this grid. G3 gave 0.72 of R5's VDD figure. Denser bumps were not tried, because a 16 um pad
every 43.2 um along a row is already close, and the grid alone left a margin of about 1 point.

The drop map of G3 is doc/images/translator_drop.png, and G1's, with the strip's rail, is
doc/images/translator_drop_strip.png. flow/drop_map.py draws them from a run's ``ir`` folder::

    python3 flow/drop_map.py --ir OUT/ir --die 986.904 164.970 --band 30.72 160.32 \
      --macro-width 116.208 --scale-mv 20 --out doc/images/translator_drop.png

The flow's own final report on the G3 layout gave setup +49.4 ps at SS and hold +8.1 ps at FF,
against +24.6 ps and +11.0 ps on the committed flow's top. The floorplan check passed on it.

Not run
=======

- The top's ir check with the committed configuration and a whole slice run's report. The
  committed slice configuration uses the shortfall model, so that run should give G4's figures.
- Whole sign-off of either level with the new grid or the new SRAM model, timing included. The
  record check will see lower power figures than runs/signoff.csv until the next ``--record``.
- DRC of the G3 layout. ``--only drc,lvs`` on it passed LVS (7 of 7 items, the GDS's metal and
  vias traced to the cells' pins, the slices not checked inside), and DRC had not ended when this
  record was written.
