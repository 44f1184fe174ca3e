========================================
Second placement of both levels
========================================

The second pass took the current netlists of both levels through detailed placement with repair,
at SS with scan flops, clock gates, OCV and uncertainty in, and ideal clocks. It set the slice
outline from the measured cell area, moved the core-side register file to the spine's centre, and
gave top synthesis the slice's SS timing view. Both levels now meet the placed-slack budget of
5% of the period (-59 ps) with room to spare.

The slice RTL changed twice during the pass, so the slice was placed on three netlists. The
figures below are from the last one, with 24 miss-table entries (26,141 cells from synthesis).
For a while the top's RTL still set its copy of the entry count to 32, and top synthesis stopped
on its assertion against the slice's 24. The final run used the RTL after that fix. The top's
constraints came from a copy with the scan list corrected (see below).

Results
=======

=============================  ================  ================
Figure                         slice             translator
=============================  ================  ================
Die (um)                       116.2 x 129.6     986.9 x 165.0
Aspect                         0.90 to 1         5.98 to 1
Utilisation (plan's)           53.1%             13.8% (no target)
Cells after detailed place     28,916            32,207
of them taps                   1,991             2,786
SLVT share                     3.6%              5.1%
WNS / TNS, global placement    +44 / 0 ps        -424 / -4,639 ps
WNS / TNS, detailed placement  +107 / 0 ps       +106 / 0 ps
Worst hold, detailed place     +22 ps            +42 ps
Layout runtime, 8 threads      24 s              36 s
=============================  ================  ================

The runtimes are from the floorplan to detailed placement. Synthesis took about a minute for
the slice and 31 s for the top. On the previous slice netlist (29,655 cells), the first outline
of this pass (118.4 x 133.9 um) gave 54.1% and +48 ps. The new netlist dropped to 48.5% in that
outline, so the outline was derived again.

Slice outline
=============

We take the placed cell area, taps and repair buffers included, and divide it by 0.53. The macros
and their halos cover 6,404 um2 of the core, which stays the same for any outline that keeps the
floorplan's arrangement. The slice then needs a core of about 14,800 um2. We chose the width and
height so that eight slices, seven channels of 8 um, the 4 um north strip and the 30 um spine
give a die of about 6 to 1. The width is a whole number of 0.432 um steps (sites and M5 tracks)
and the height of 2.16 um steps (rows and M4 tracks).

======================  ==========================  ==============  ===========
Netlist                 Placed cells (um2)          Die (um)        Utilisation
======================  ==========================  ==============  ===========
first round             4,882                       112.3 x 118.8   73.0%
29,655 cells            4,963                       118.4 x 133.9   54.1%
26,141 cells            4,449                       118.4 x 133.9   48.5%
26,141 cells            4,452                       116.2 x 129.6   53.1%
======================  ==========================  ==============  ===========

The floorplan check now holds the slice to 53% within 3 points and the top to an outline
between 5.5 and 6.5 to 1.

Top paths
=========

Before repair, the worst paths at global placement all ran on long unbuffered spine nets. From
``report_checks`` on ``3_global_place``::

    g_slice[7].u_spine_edge.slice_cfg_wdata[10]$_DFF_P_/D   1091.96 1569.19 -477.23 (VIOLATED)
    u_register_file.count_read[5]$_DFF_P_/D                 1085.83 1508.14 -422.31 (VIOLATED)
    u_spine_centre.req_data[43]$_DFF_P_/D                    848.37 1141.06 -292.69 (VIOLATED)
    u_fill_crossbar.fill_data[242]$_DFF_P_/D                1037.11 1211.11 -174.00 (VIOLATED)

These are single wires of 400 to 500 um with one inverter at the source, and repair_design
buffers them. After repair no group fails.

- The cfg broadcast in the first round started at the register file at the west end and missed
  slice 7's spine flop by 182 ps. The register file is now fenced at the spine's centre in a box
  of 60 x 10 um under the spine-edge bands. The register port and the request synchroniser are
  fenced at the west end in a box of 20 x 10 um, so that the synchroniser's two stages stay
  together by the register pins.
- The counter return from slice 7 to ``count_read`` now runs half the die.
- The crossing from ``u_register_port`` to ``u_register_file`` now spans about 480 um. It is
  bounded by the SDC's set_max_delay of 1,176 ps and meets it with 270 ps.

===============================================  ============  ============
Path at detailed placement                       first round   this pass
===============================================  ============  ============
cfg_wdata to slice 7's spine flop                -182 ps       +164 ps
cfg_wdata to slice 0's spine flop                not reported  +187 ps
slice 7's counter return to ``count_read``       not reported  +202 ps
request_wdata to the register file (max delay)   not reported  +270 ps
slice reset pipeline to slice 7                  not reported  +361 ps
worst of group clk                               -517 ps       +106 ps
worst of group reg_clk                           not reported  +4,579 ps
===============================================  ============  ============

The first-round figures come from an older netlist, with the scan ports still timed in
``func``. The worst path of ``clk`` now ends at a count flop of channel 3's fill buffer in the
crossbar, inside the centre logic.

Constraints and the stage checks
================================

- The top's SDC still lists 53 scan chains, with the ``reg_clk`` chain on bit 4, while the top
  has 56 scan ports with the ``reg_clk`` chain on bit 7. ``scan_in[53:55]`` and
  ``scan_out[53:55]`` get no port delay, so the floorplan stage stops, and chains 4 and 7 have
  each other's clocks. This pass used a copy with the list corrected. The committed SDC needs the
  same fix before the top can pass the flow or early sign-off.
- With the scan ports cut in ``func``, the slices' ``scan_in`` pins are endpoints that only the
  cut ports reach, and the reset synchronisers' first stages are reached only from ``rst_n`` and
  ``reg_rst_n``, which set_max_delay bounds without a port delay. check_setup calls both
  unconstrained. The stage check now writes out the constraints as the timer holds them, and
  passes a port that a set_max_delay bounds, and an endpoint reached only from ports that the
  exceptions cut or bound. It still stops on every other finding.

CI flow
=======

``make global-place-slice THREADS=8 BUILD=build/flow2/clean`` from an empty folder built the
technology set-up, synthesized the slice (29,655 cells) and placed it globally in 1 min 31 s.
Each planted fault stopped it:

==========================================  ============================  ==========================================
Fault                                       Where it stopped              Message
==========================================  ============================  ==========================================
texture outputs without set_output_delay    floorplan, through make       132 endpoints, clocks or loops are left unchecked
a set_false_path -to a port that is absent  synthesis, through make       SDC-002, exit 2 with cause input
the same SDC in the floorplan stage alone   floorplan                     reading the SDC gave messages
the tag SRAM moved onto the translation     global placement              1 macro placement faults
SRAM
a flop's VDD pin without a net, and no      global placement              1 supply pins are unconnected
supply rule
==========================================  ============================  ==========================================

The faulty SDCs and the database edits were made for this test in the build folder and are not
kept. The macro and supply cases ran the global placement script on an edited copy of the
scan-swapped database, since no setting of the flow can plant them.

Checks run on the final databases
=================================

- ``make check-floorplan-slice`` and ``check-floorplan-translator``: passed.
  ``make check-floorplan-bad``: failed on every planted fault, as it should.
- ``make equivalence-slice-placed``: equivalent, RTL to synthesis and synthesis to the placed netlist.
- ``signoff run signoff/slice.toml --early build/slice/pnr/5_detail_place.def``: SIGNOFF PARTIAL,
  5 of 5 passed.
- ``signoff run signoff/translator.toml --early build/translator/pnr/5_detail_place.def``:
  SIGNOFF FAIL on the committed SDC, in ``constrained`` alone::

      fail input_delay/func: 3 inputs have no set_input_delay: scan_in[53], scan_in[54], scan_in[55]
      fail endpoints/func: 3 endpoints are unconstrained: g_slice[7].u_slice/scan_in[3], ...
      fail crossings/func: clk to reg_clk: no bound on the paths to u_reset.u_register_sync.meta$_DFF_P_/SI;
           reg_clk to clk: no bound on the paths to u_register_file.descriptor[348]$_SDFFE_PP1P_/SI

  Every line follows from the stale scan list. The same run with the corrected copy of the SDC
  gave SIGNOFF PARTIAL, 5 of 5 passed.
- ``make images``: both pictures drawn again.

Not checked: clock trees, routing, hold at FF and the top's equivalence. The flow does not time
``rst_n`` and ``reg_rst_n`` against their set_max_delay, since they have no port delay, and
leaves them to sign-off. The top has not run on the committed SDC, whose scan list does not yet
agree with the ports.
