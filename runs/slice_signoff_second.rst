=====================================
Second whole sign-off of the slice
=====================================

The first whole run (see the first routed slice's record) failed on three causes that lay in
the RTL and the configuration, not in the layout. We fixed them and rebuilt the slice from
synthesis to GDS and routed views with ``make route-slice gds-slice views-slice-routed`` at 8
threads, which took 4 minutes. Then ``signoff run signoff/slice.toml --record`` ran once, whole,
in 21 minutes.

=====================================  ==============================================================
Cause in the first run                 Fix
=====================================  ==============================================================
``slack``, mode ``shift``, -0.533 ns   The six control outputs were ANDed with ``rst_n``, a path from
                                       an input to outputs that half-period budgets at both ends
                                       can't take. They now come from their registers alone.
``gatesim``, ``mutants``, ``power``,   The top asserted on the slice's ``MISS_ENTRIES`` by
``ir``: the bench did not build on a   hierarchical name. Both levels now take the count from
netlist                                ``translator_pkg``.
``structure``, 6 unread inputs         The reserved descriptor bits on the configuration bus are
                                       listed under ``[[allow]]`` with their reason.
=====================================  ==============================================================

Result
======

From the run's report::

    PASS  slack        36 of 36 items passed, 240 s
    PASS  clocks       10 of 10 items passed, 677 s
    PASS  drc          3 of 3 items passed, 1052 s
    PASS  lvs          7 of 7 items passed, 351 s
    PASS  gatesim      24 of 24 items passed, 1053 s
    PASS  coverage     5 of 5 items passed, 918 s
    FAIL  mutants      1 of 2 items passed, 1112 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    PASS  power        3 of 3 items passed, 1177 s
    SIGNOFF FAIL slice (not signed off): 26 passed; failed: mutants; not applicable: frozen,
    antenna, rebuilt, levels, goals, faults, record

======================================  ==========================================
Figure                                  Value
======================================  ==========================================
Setup slack, worst mode and corner      +37.7 ps
Hold slack, worst mode and corner       +10.5 ps
Static IR drop, VDD and VSS             0.228% and 0.229% (limit 0.5%)
Power, workload at TT                   29.46 mW (estimate: SRAMs by the stated mW)
Cells in the synthesized netlist        26,162
Cell area, core area, die area          4,557, 14,796 and 15,061 um2
Wire length                             251,259 um on M2 to M6
Coverage                                434 points, 2 excluded with reasons
======================================  ==========================================

The slice's own mutant draw differs from the top's, because it draws only inside the slice's
modules. Its survivors are bits stored in the SRAMs and counters that the bench does not yet
look at closely (a waiter's va bit 4, a padding bit of a tag way, the translation-miss counter,
an entry's key bit, the return register file's write clock, and two control terms). The row
``slice:mutants:all`` in signoff/pending stands until the bench catches enough of them.

The power and IR figures rest on the SRAMs' typical-only views and the stated 1.5 mW and
2.5 mW, and are estimates. DRC ran on 36 of the die's 156 windows, as the command samples them.
``runs/signoff.csv`` holds this run's figures.
