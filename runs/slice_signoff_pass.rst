==============================
Slice signed off
==============================

After the bench's third round, which reaches the slice's own mutant draw, the slice's whole
sign-off ran once more on the same layout and GDS, with ``--record``. It took 36 minutes, with
the top's whole run and CI running beside it. The result::

    PASS  slack        36 of 36 items passed, 485 s
    PASS  mutants      2 of 2 items passed, 2102 s
            all 86.667 % (at least 85), 26 of 30 caught
            control 80 % (at least 70), 16 of 20 caught
    PASS  ir           2 of 2 items passed, 2289 s
    SIGNOFF PASS slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
    faults, record

=====================================  =========================================
Figure                                 Value
=====================================  =========================================
Setup slack, worst mode and corner     +37.7 ps
Hold slack, worst mode and corner      +10.5 ps
Clock skew                             23.1 ps
Static IR drop                         0.23% (limit 0.5%, estimate)
Power, workload at TT                  29.46 mW (estimate)
Cells in the synthesized netlist       26,162
Cell area and die area                 4,557 and 15,061 um2
=====================================  =========================================

The mutants that the bench still misses at this level are a padding bit of a tag way and the
return register file's write clock, which no port can show, a replay that retries sooner than it
must, and one key bit of entry 7 that only a full entry matched after its fill would use. The
power and drop figures rest on the SRAMs' typical-only views and the stated 1.5 mW and 2.5 mW.
``runs/signoff.csv`` holds the figures of this run.
