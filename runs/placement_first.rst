=======================================
First placement of both levels
=======================================

The first pass took an early netlist of each level through floorplan, scan swap, global
placement, scan stitch and detailed placement with repair, at SS with ideal clocks.
It decided the slice outline, the top's chain count and two constraint and floorplan changes.
The netlists were synthesized from RTL that was still being finished, so the cell counts below
are not the final ones.

Results
=======

========================  ==============  ==============
Figure                    slice           translator
========================  ==============  ==============
Cells, flops              29,528, 5,936   20,853, 6,487
Die (um)                  112.3 x 118.8   956 x 154
Utilisation (plan's)      73.0%           14.3%
WNS / TNS at SS (ps)      +64 / 0         -517 / -15,974
Scan chains               6 x 990         4 x 1,602 on clk, 1 x 79 on reg_clk
Runtime, 8 threads        46 s            55 s
========================  ==============  ==============

Diagnosis and what followed
===========================

- The slice's cells take 73% of the core less the macros and halos, against 53%.
  The plan's outline rested on an estimated 3,650 um2 of cells, and synthesis gives about
  4,150 um2 before repair. The outline is now derived from the measured cell area (see the
  second placement record), and it is fixed at RTL freeze.
- The top's worst paths were its scan ports in mode ``func``, which run about 900 um from a
  slice to the west edge (``scan_out[52]`` at -517 ps, slice 7's ``scan_in[5]`` at -402 ps).
  They carry nothing while ``scan_en`` is low, so the functional SDC takes them out with a
  written reason, and mode ``shift`` still times them.
- The next group started at the core-side register file at the west end and ended at slice 7's
  spine flops on the configuration bus (-182 ps). The register file now sits at the spine's
  centre, and only the ``reg_clk`` side and the synchronisers stay at the west end.
- The top holds about 6,400 core flops, so 4 chains would hold about 1,600 each, against the
  limit of about 1,000. The top now has 7 core chains and one ``reg_clk`` chain, and its scan
  ports are 56 bits wide.
- The top's constraints gave ``rst_n`` and ``reg_rst_n`` no bound, and the floorplan stage
  stopped on check_setup, as it is meant to. The SDC now bounds both.

Not checked in this pass: clock trees, routing, IR drop and hold.
