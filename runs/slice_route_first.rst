=====================================
First routed slice and its sign-off
=====================================

We took the slice from detailed placement through the clock tree, global and detailed routing
and fill, and wrote the routed DEF, the routed netlist, the GDS and the slice's abstract and
timing views from the routed database. The slice's RTL had changed since the second placement,
so make synthesized it again (26,136 cells) and placed it anew before the new stages ran. From
the clock tree on, every stage loads the SS and FF libraries together and repairs setup at SS
and hold at FF. The slice was placed once more during the pass, from the same RTL, and the new
stages were rebuilt on that placement. Every figure below comes from that last build. One whole
sign-off run followed on the routed layout.

Results
=======

Slack is the flow's own, with OCV and uncertainty. The last row is the sign-off run's, on
extracted parasitics in mode ``func``. Area is the standard cells without taps and fill.

==================  ========  ========  =========  =========  ==========  ========
Stage               WNS (ps)  TNS (ps)  Hold (ps)  Overflow   Violations  Area um2
==================  ========  ========  =========  =========  ==========  ========
detailed place      +107      0                                           4,394
clock tree          +12       0         +10                               4,481
global route        +24       0         +10        0                      4,536
detailed route      +32       0         +9                    0           4,536
sign-off            +33       0         +8                    0           4,536
==================  ========  ========  =========  =========  ==========  ========

==================================  =======================================
Figure                              Value
==================================  =======================================
Clock tree                          422 buffers, 6 levels, 24.9 ps of skew
Clock latency, sign-off mean         203 ps
Clock skew, sign-off                28.5 ps (port registers 15.2 ps)
Largest clock slew at a register    31 ps
Hold buffers                        1,179 delay cells
Utilisation (plan's)                54.7%
SLVT share                          1.2% (366 of 30,431 cells)
Wire length                         236,748 um on M2 to M6, 351,509 vias
Layout runtime, 8 threads           about 5 minutes from the tree to the views
==================================  =======================================

Clock tree and SRAM clocks
==========================

The six SRAM clock pins leave the clock net before the tree is built. Each SRAM then gets a
buffer of its own beside its clock pin, driven from the same net as the leaf buffer of its
nearest register. Their clocks arrive at 205 to 260 ps at SS, against a register mean of
205 ps. Without this, on the first try, the sector SRAM's clock came 160 ps after the registers
and hold repair placed 961 delay cells at the tree stage. With it, the tree stage placed 463.
The tree is held to 30 ps of skew.

Global route
============

The first routes overflowed on 3,402 gcell edges, and six rounds of rip-up cleared them all.
Two edges end above the reduced capacity that we set, with free tracks still left. M3 carries
47% of its capacity and the other layers 20 to 35%. Setup was -0.9 ps before repair on global
routes and +24 ps after it, so we judged the run as converging and routed it in detail.

Detailed route
==============

The first detailed route stopped after four rounds with 356 violations, all at the west edge of
the return register file.

==============================  =====
Violation                       Count
==============================  =====
metal spacing, M4 and M5        173
short, M4 and M5                79
end-of-line keep-out, M4, M5    84
end-of-line spacing, M4, M5     13
corner and cut spacing          7
==============================  =====

The register file's M4 supply strips end 24 nm from its signal pins, and the router reached
most pins with a via from M5. Each via's M4 enclosure then touched or crowded a strip. An M5
routing blockage along the pin edge, from 0.2 um outside the macro to 0.4 um inside, makes the
router enter every pin along M4 from outside. The next route ended with no violation, and the
SRAMs' pins had none before or after.

Sign-off
========

A run of the slack, clocks and electrical checks alone came first and showed the shift failure
below. ``signoff run signoff/slice.toml --out build/slice_signoff`` then ran once, whole, on the
routed DEF and GDS, in 16 minutes. It gave SIGNOFF FAIL. Routing, DRC, LVS, parasitics, clocks, equivalence, the
RTL check, electrical limits, the constraint checks and every corner of ``func`` pass. The
lines that fail::

    FAIL  structure  fail unread_input: 6 unread inputs not listed under [[allow]] what =
          "unread_input": cfg_wdata[26], cfg_wdata[27], cfg_wdata[28], cfg_wdata[29], ...
    ERROR power      error run: the bench does not build: %Error: rtl/texture_translator.sv:207:32:
          Can't find definition of 'MISS_ENTRIES' in dotted variable/method: ...
    ERROR ir         (the same)
    ERROR gatesim    (the same, for the synthesized and the final netlist)
    ERROR mutants    (the same)
    FAIL  slack      fail output_setup/shift/SS: -0.5325 ns (at least 0), rst_n to fill_credit;
          6 of 157 endpoints miss, by 2.399 ns in all
    ERROR record     error run: runs/signoff.csv has no row for slice

The other failures were rows of the pending list under which nothing failed any more, and those
rows are gone.

- In mode ``shift`` every port has half the period, so a path from an input to an output gets
  no time at all. ``rst_n`` gates ``fill_credit``, ``inv_done``, ``alloc_enq_valid``,
  ``alloc_req_valid``, ``tex_req_ready`` and one more output through logic alone. The layout
  cannot mend this. The RTL or the shift mode's constraints must change.
- The top's RTL asserts that the slice's ``MISS_ENTRIES`` equals its own copy by a hierarchical
  name. A netlist has no parameters, so the bench builds on the RTL alone. Power, static drop,
  gate-level simulation and mutants therefore did not run, and the slice's drop against its
  0.5% share is unknown.
- The slice never stores the descriptor's reserved bits, so six bits of ``cfg_wdata`` are
  unread. They need an entry with a reason under the configuration's allowed list.

Hold at FF is +8 ps at sign-off, against +9 ps in the flow. Flat timing with the top was not run,
and a block's hold has read 4 to 6 ps worse there than alone on this kit. The SRAM views are
typical only, so every path into or out of an SRAM is an estimate.

Not run
=======

- Flat timing of the slice inside the top, and the top with the routed slice views.
- Power and static drop (see above).
- A second sign-off run after these findings.
- The placed-database views of ``views-slice`` were not rebuilt for the new netlist.
