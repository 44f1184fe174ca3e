=========================
First mutant runs
=========================

The bench passed all twelve runs on the RTL, so sign-off's mutant check joined the function
checks (``signoff run signoff/translator.toml --only lock,design,bench,mutants``).

Baseline failed on the RTL as Yosys reads it
============================================

The first two runs drew no mutant. With no mutant on, the smoke run failed on the RTL as the
mutant check reads it::

    error run: with no mutant on, run test=smoke of texture_translator_tb does not pass on the
    RTL as Yosys reads it: BENCH FAIL, after: ERROR cycle 1498: unit 0 tag 00017: hit answered
    after 35 cycles, limit 11

The responses were right but every repeated request missed. Random start values and the clock
gates were ruled out: the RTL passed from random starts in Verilator, and the failure stayed with
a flop-based model of the clock gate cell. The cause was two part-selects written at a variable
offset, the way merge of the translation cache install and of the metadata tag install
(``write_data[64*victim +: 64]``). Yosys writes each as a shifted select of a 256-bit word from a
64-bit source, and Verilator reads that form differently, so every install stored the wrong word.
A copy of the netlist with those 16 lines rewritten passed. The RTL now selects the way by a
loop over constant indices, which changes nothing in its behaviour.

First draw
==========

With that fixed, the check ran in 13 minutes (782 s for the mutants themselves) and drew:

==============  ======  =====  ==========  =========
Draw            Caught  Drawn  Rate        Bar
==============  ======  =====  ==========  =========
all modules     22      30     73%         85%
control logic   15      20     75%         70%
==============  ======  =====  ==========  =========

Survivors in the draw over all modules, with the behaviour at the ports that they change:

- ``slice_translation``, the PPN select of way 3 stuck off: a hit in way 3 of a full set.
- ``slice_miss_table``, bit 3 of an entry's waiter count in the free test: an entry with exactly 8
  waiters.
- ``top_register_port``, the request flop's set value: a register access after a dropped one.
- ``slice_intake``, descriptor 14's write select inverted in slice 4, and descriptor 12's clock
  gate enable inverted in slice 3: a format other than the ones the bench rewrites.
- ``slice_metadata``, the replacement pointer's reset value: which way the fifth sector of a set
  evicts.
- ``slice_counters``, bit 0 of the translation-hit counter: exact counter values.
- ``slice_miss_table``, the overflow entry's fill: a ninth request to a missing page in slice 6.

Most of them sit in one slice instance, while the bench's directed phases ran on one or two
texture units. The answer is to run the directed phases on every unit and to check exact values
where the bench can know them. The bench work that follows is in the next records.
