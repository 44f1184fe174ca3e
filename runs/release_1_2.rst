===========
Release 1.2
===========

Release 1.2 is commit 5abb04b: two RTL repairs, the tests that show them, the scan shift on both
levels' final netlists, and a clock trunk that the router keeps on M6 and M7. Its build is run
R13, one ``make signoff THREADS=8 SIGNOFF_JOBS=12`` on a clean checkout of 5abb04b in an empty
build folder, with ``--record``. Only documents changed after 5abb04b.

RTL repairs
===========

- The miss table no longer forwards an allocation that takes an invalidate's mark (commit
  f36c2bf). A request that matched a page's entries before the mark could overflow them into a
  third entry, which takes the mark, and the forwarding handed that entry to the requests in T1,
  T2 and M1 behind it, which then got the old PPN after the invalidate was done. The slice's
  ``invalidate_overflow`` run and the rows of the top's ``invalidate`` run fail on the RTL before
  the repair (13 and 14 old values in the slice at the two table sizes, 30 at the top) and pass
  after it. The sector rows cannot fail on the RTL before the repair: the only request that the
  metadata forwarding reached entered T1 before the invalidate passed M2, so it is answered before
  ``inv_done``.
- The register port keeps both sides in step across a core reset (commit b0399bc). The request
  falls with the reply, and the core side's ready flag makes the register side withdraw a request
  held across the reset and raise it again. An acknowledge already crossing when the core enters
  its reset can still come at the first three ``reg_clk`` edges after ``rst_n`` falls, with the
  value from before the reset, and *Asahikawa-TLB interface*, section Resets, now says so. The run
  ``register_reset`` sweeps 147 phases of ``reg_clk`` for each case:

  ====  ==========================================  ==========================================
  Case  Before the repair (f3acbb6)                 After
  ====  ==========================================  ==========================================
  a     fails at every phase: the read is started    passes
        again after its ``reg_ack``; the ports
        show nothing, as ``reg_ack`` comes at the
        2nd edge, inside the window
  b     fails at every phase: ``read_data``          passes
        changes within 0.6 ns of the load, and at
        75 phases the ports see the wrong word
  c     20 cycles: fails at every phase, started     passes
        again; 30 cycles: cannot fail, since the
        request is seen low before the reset ends
  d     fails at every phase at the ports: the      passes
        write is done twice, DESC2 reads
        0x0123ABCD
  ====  ==========================================  ==========================================

  The internal checks (started again, changing word) come from a probe bound into the RTL by the
  bench alone, so netlist simulation never sees it.

Layouts on the way
==================

R12 built the repaired RTL in one build folder, stage by stage, at the commits below. The slice's
layout came out at +27.6 ps setup and +10.0 ps hold in the flow and did not change again.

=====  ========  ==========================================  ==========================
Run    Commit    Top, flow's final stage                     Cause
=====  ========  ==========================================  ==========================
R12a   b0399bc   hold -12.0 ps at FF, 5 endpoints            a half's wire on M3 and M4
R12b   5b53125   hold -2.3 ps                                tree levels one line off
R12c   580f8e2   hold -15.9 ps                               11 of 18 trunk nets on M2
R12d   c70ea54   setup +37.6 ps, hold +14.9 ps               trunk held to M6 and M7
R12e   d050559   setup +33.9 ps, hold +14.9 ps               taps balanced after routing
=====  ========  ==========================================  ==========================

- R12a. Each half's repeater stood on the node of its western quarter, on the one tree line, so
  three wide nets met at one spot, and the router took the eastern half's wire along M4 with M3
  steps for 30 um. Slices 4 to 7 and their taps took the clock about 40 ps late.
- R12b and R12c put each level of the tree on a line of its own (R12b had the levels one line
  off). The hold miss moved, not away: on R12c the wire from a quarter node to slice 2 ran 57 um
  on M4 broken by M2 and M3 steps, and slice 2 took its clock 41 ps after its tap.
- The cause was the same in all three. The global route left 11 of the trunk's 18 wide nets on M2
  to M4 for up to 200 um, since the clock layer range does not bind them, and the detailed router
  followed. With the nets named in the router's per-net layer setting (``tools/pnr_trunk.tcl``,
  kept in the database from the tree stage on), R12d routed 16 of them wholly on M6 and M7 and the
  other two within 1.5 um of their pins.
- R12d's sign-off (at commit b1e1248) passed at both levels, but the top's registers stood up to
  35.1 ps ahead of the slices' registers' mean at SS, against the share of 30 ps: taps 2 and 3
  came out 23 to 25 ps early, 12 ps further than on global routes, where a delay buffer moves a
  tap by tens of picoseconds. R12e's ECO stage moves each early tap's clock buffers to their
  slower threshold twin a tree level at a time, which keeps every wire. On R12e's sign-off
  extraction the share was 17.8 ps at SS and 16.2 ps at FF, and the top again passed sign-off.

Sign-off
========

=========================  ========================  ==========================================
Figure                     Slice (R13)               Top (R13)
=========================  ========================  ==========================================
Setup at SS, func          +32.0 ps                  +28.0 ps
Hold at FF, func           +9.8 ps                   +12.7 ps
Hold at FF, shift          +9.8 ps                   +9.1 ps
Static drop                0.25% VDD, 0.26% VSS      1.13% VDD, 1.02% VSS
Power, workload at TT      22.03 mW                  188.6 mW for the block
DRC                        0 beyond stock rules      0 beyond stock rules, 337 of 1,683 windows
LVS                        pass                      pass
Equivalence                pass, 6,242 registers     pass, 6,770 registers
Crossings                  pass                      pass
Electrical                 pass                      pass, 13 of 13 items
Mutants                    96.7% all, 100% control   96.7% all, 100% control
Coverage                   100% lines, branches      99.8% lines, 99.8% branches
Logic cells (sign-off)     29,374                    21,729; 256,721 for the block
Logic cells (own count)    35,068                    38,372; 318,916 for the block
Die                        116.208 x 129.600 um      986.904 x 164.970 um
=========================  ========================  ==========================================

The block's power is the top's own cells and eight slices at the slice's own run's power, as the
check counts them. ``runs/signoff.csv`` holds the figures that R13 recorded. Power and drop are
estimates, because the SRAMs have typical views only.

The top's one uncovered line is the core side's end of an access whose request falls before its
acknowledge. Before the repair the old RTL reached it when it started a read again after a core
reset and the master then lowered ``reg_req``. The register side now lowers the request only at
the reply, after a core reset or in its own reset, and holds it for at least one ``reg_clk``
period, longer than the core side's access, so the branch is not reached. It is left in the RTL
and listed. The top's surviving mutant (line 61 of ``rtl/top_register_port.sv``) turns the
request into a pulse that starts an access again before its ``reg_ack``, and no port-visible rule
was found that it breaks.

Own checks
==========

==================  ========  =============================================================
Check               Result    Figure
==================  ========  =============================================================
Floorplan           pass      slice 59.1% placed, 7 chains of 890 to 892 flops; top pass
Scan shift, final   pass      slice 7 chains, 6,242 flops; top 64 chains, 56,706 flops;
                              no pattern bit wrong; the four planted faults fail
Four-state reset    pass      no unknown control output after either reset
Flat timing         pass      setup +22.2 ps func SS, +267.5 func FF, +224.4 shift SS,
                              +662.6 shift FF; hold +24.9 ps at SS, +9.8 func FF,
                              +9.1 shift FF
Skew, hierarchy     pass      37.3 ps at SS, 32.7 ps at FF, against 100 ps
Placed counts       pass      SLVT 1.7% slice, 4.9% top, 2.1% block (routed)
Layer RC, slice     pass      worst layer M6 +3.6%, wire delay -0.6%
Layer RC, top       pass      worst layer M6 +3.3%, wire delay -5.5%
Stage margins       fails     clock tree stage of both levels, below
==================  ========  =============================================================

Skew through the hierarchy by share (``make clock-skew``), against the specification's 40, 30 and
30 ps:

======  ================  =========================  ==========================  ======
Corner  Within slices     Between slice clock pins   Top against slices' mean    Total
======  ================  =========================  ==========================  ======
SS      24.7 ps           12.6 ps                    17.8 ps                     37.3
FF      22.6 ps           10.1 ps                    16.2 ps                     32.7
======  ================  =========================  ==========================  ======

R12d, the same layout before the taps were balanced, gave 35.1 ps for the top against the slices'
mean at SS.

Stage margins, derived on runs E4 and E5 (*Clock estimates and hold repair*) and tested here:

===========  ===============  ======  ======  =====  ======
Level        Stage            Margin  Needed  Mean   Result
===========  ===============  ======  ======  =====  ======
slice        global place     305     215.1   83.6   pass
slice        detailed place   270     212.0   91.7   pass
slice        clock tree       55      69.2    20.8   fails
slice        global route     15      -4.6    -16.5  pass
top          global place     405     248.9   -16.6  pass
top          detailed place   380     255.1   28.0   pass
top          clock tree       80      93.1    7.6    fails
top          global route     50      11.4    -37.0  pass
===========  ===============  ======  ======  =====  ======

The slice's clock tree stage exceeds its margin on 47 of the 200 endpoints, the worst
``u_miss_table.entry_done[20][3]``, and the top's on one, ``u_invalidate.broadcast_addr[17]``.
The margins were derived before the repaired RTL changed the slice's netlist and before the
trunk's layers and the tap balance changed the top's routed clock, and were not derived again.

Hold cells
==========

Hold cells that hold repair added, by ``make hold-cells`` on R13's build:

==========  ===========  ======================  =========================
Level       Stage        R11                     R13
==========  ===========  ======================  =========================
slice       clock tree   1,234                   1,421
slice       routed       2,029                   2,072
top         clock tree   2,360                   2,310
top         routed       3,351                   2,885
==========  ===========  ======================  =========================

No HB cell is left at either level. The routed top has 7 hold cells in LVT, which the ECO's
threshold swap moved.

``--release`` ran on both levels' configurations after R13, on R13's build (``signoff run
signoff/slice.toml --release -D build=build -j 12 --out build/slice_release``, and the same for
``signoff/translator.toml``). The slice gave SIGNOFF PASS with 29 checks passed, the record check
among them with 21 of 21 figures within 2% of ``runs/signoff.csv``, and the top SIGNOFF PASS with
30 checks passed, 22 of 22 in its record check.

``make handoff`` ran on R13's build and wrote the views of both levels with their manifest, which
names 5abb04b with local changes: the ``runs/signoff.csv`` that ``--record`` wrote and the layout
pictures that ``make images`` drew.

Not run or not finished
=======================

- The stage margins were not derived again for this release's flow.
- The sector rows of the invalidate tests cannot fail on the RTL before the repair, and case c of
  the register tests with a 30-cycle reset cannot either: the request is seen low before that
  reset ends, so the old RTL never ran the read again. Both stay in as sound tests.
- Gate-level simulation of the new bench runs: sign-off's bench lists hold twelve runs at each
  level and do not include ``register_reset`` or the slice's ``invalidate_overflow``, which run
  on the RTL alone (the register sweep needs a probe bound into the RTL).
