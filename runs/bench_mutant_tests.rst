==============================
Mutant tests back in the bench
==============================

Thirteen mutants survived R8's mutant checks, five at the top and eight at the slice. Commit
7ef3566 added bench checks that catch ten of them, and 36728f5 took them out again because the
bench then took more than 41 minutes to compile. We traced the compile time to the shape of the
C++ that Verilator writes for the bench, changed that shape, put the ten checks back as rows of a
case table and added a cycle-exact count of refused requests, which catches slice mutant 19. The
mutant checks of both levels now leave only slice 12 and top 102, which no legal stimulus reaches.

Cause
=====

Verilator compiles every task and function of the bench into its caller, and the bench ran all of
its tests from one initial block. That block became one C++ coroutine of 148,201 lines in a 12 MB
file, and the C++ compiler's time grows much faster than the length of a function. Two things made
the function long:

- Each call site holds a whole copy of the task that it calls and of all below it. The failure
  report (``finish_failed`` with the list of outstanding requests) was copied into 139 places,
  ``check`` into 254 and ``drain`` into 82.
- A loop without a delay in it is unrolled, so a loop over the 8 units or the 64 sets holds one
  copy of its body, with every function inlined, for each turn.

The checks of 7ef3566 went into the same initial block and took the file to 18 MB.

Fix
===

- Each test runs in an initial block of its own, which waits for the reset, so each test becomes
  a C++ function of its own and the functions build in parallel (485cbac).
- A failing step prints its error and raises an event, and one process prints the outstanding
  requests and BENCH FAIL (485cbac).
- The ten checks of 7ef3566 are kinds of case in a table, ``CASES`` (6ccb614). A row names the
  run, the kind, the values that the case is swept over and its pages. A run calls ``run_cases``
  where its cases belong, and each kind runs in one process of its own, so its steps are compiled
  once however many rounds its rows give it. The earlier table_full loop over a full entry's fill
  is the first of three rows of its kind and keeps its four rounds. The two rows of 7ef3566's
  wider sweep take pages of their own, since that commit had changed the loop in place.
- The set read of a metadata fill is one more kind, in the fill_race run (e24cf05).

The after runs below were made before one comment of the set read case was reworded in e24cf05,
on the same code.

Every earlier run keeps its stimulus and checks. The bench still has twelve runs, and
designs/translator.json is unchanged.

Compile time
============

The function sizes come from ``verilator --cc`` on the bench. The build times are the command of
``make bench`` (``verilator --binary --timing -j 4`` with its options, as tb/bench.mk gives it) from
an empty folder, timed with ``/usr/bin/time``. Before is 36728f5's bench and after is e24cf05's.
Each pair was started together, so that both saw the same load from the other layout runs on the
machine.

======================================  ==============  ==============
Figure                                  Before          After
======================================  ==============  ==============
Largest C++ function of the bench       148,201 lines   55,012 lines
C++ of the bench module                 16.9 MB         19.4 MB
Largest C++ file                        11.9 MB         4.4 MB
Build, first pair (load 13 to 15)       24 min 44 s     2 min 48 s
Build, second pair (load 4 to 11)       26 min 26 s     2 min 9 s
``make bench THREADS=4``, with runs     21 min 35 s     2 min 21 s
======================================  ==============  ==============

The two ``make bench`` figures ran at different times, before under a load of 8 to 15 and after
under 5 to 7. The largest functions after the change are the review run (55,012 lines), the
replacement order case (44,272) and the table_full run (17,588).

Sign-off's bench check builds with its own options (``-O1``, ``--output-groups 4``,
``--output-split-cfuncs 1000``). With those options, the bench of e24cf05 built in 1 min 57 s. A
build with ``--unroll-count 1``, which keeps every loop rolled, took 1 min 12 s. We did not take
this further, since sign-off's options are not the project's and the bench would need a
Verilator comment at each loop.

Sign-off time
=============

``signoff run signoff/translator.toml --only lock,design,bench,coverage,mutants -j 4`` and the same
for signoff/slice.toml, before (36728f5's bench, build/fn_translator_base and build/fn_slice_base)
and after (e24cf05, build/fn_translator and build/fn_slice). The checks run side by side, so each
figure is the time from the start of the run to the end of that check, as report.json gives it.
CPU is user and system time of the whole run from ``/usr/bin/time``. The two before runs ran
side by side with each other, with the trial compiles of this change and with other builds'
layout runs, at a load of 8 to 15. The after runs saw a load of 5 to 11, so the wall times differ
more than the work does, and the CPU times are the better comparison.

=====================  ==============  ==============  ==============  ==============
Check                  Top, before     Top, after      Slice, before   Slice, after
=====================  ==============  ==============  ==============  ==============
lock                   0 s             0 s             0 s             0 s
design                 10 s            13 s            11 s            9 s
bench                  2,233 s         272 s           3,360 s         369 s
coverage               2,243 s         281 s           3,364 s         371 s
mutants                4,173 s         1,056 s         3,637 s         506 s
whole run, wall        69 min 34 s     17 min 39 s     60 min 39 s     8 min 28 s
whole run, CPU         7,016 s         3,446 s         4,586 s         1,643 s
Lines, branches        100%, 100%      100%, 100%      100%, 100%      100%, 100%
Mutants, all           93.3%           100%            86.7%           96.7%
Mutants, control       85%             95%             80%             100%
Runs' simulation time  7.3 s           10.6 s          6.6 s           10.0 s
=====================  ==============  ==============  ==============  ==============

The longest run is now invalidate, at 16,339 cycles against the bench's 20,000-cycle watchdog.

Mutants
=======

Each mutant below survived the before run and, except slice 12 and top 102, failed the after run.
The failing line is from the after run's log, ``mutants/runs/NUMBER.log``, and
``mutants/runs/NUMBER.log.cmd`` beside it repeats that run on the mutant.

=====  ======  =======  ==================================  ================  ==================================
Level  Number  Draw     Change                              Case, run         After run
=====  ======  =======  ==================================  ================  ==================================
top    2       all      register port's ``request`` not     slow master,      fails: reg_ack fell while reg_req
                        held while ``reg_req`` stays high   descriptor        was held high
top    15      all      replacement pointer's reset value   replacement       fails: the fifth sector of set 13
                        stuck at 1, slice 7                 order, fill_race  was fetched 2 times
top    97      control  replacement pointer held in         replacement       fails: the fifth sector of set 30
                        reset, slice 1                      order, fill_race  was fetched 2 times
top    105     control  metadata install ignores a          sector fills,     fails: a response with a sector
                        travelling invalidate, slice 3      invalidate        size that is no longer valid
top    102     control  ``start`` ignores ``reg_ack``       none              survives (below)
slice  19      all      set read taken out of               set read,         fails: the free cycle saved 5
                        FILL_M_BEAT1                        fill_race         refused requests, expected 6
slice  23      all      ``free_now != '0`` stuck at 1 in    stalled replay,   fails: 40 requests outside their
                        ``replay_stalled``                  table_full        extent took 47 cycles
slice  24      all      bit 6 of entry 7's key stuck at 0   full entry,       fails: a page answered with a
                        in the target key                   table_full        frame that differs in bit 6
slice  90      control  ``back_hold`` ignored in the load   blocked           fails: a response with a frame
                        of ``m1_t_ways``                    invalidate,       that is no longer valid
                                                            credit_withhold
slice  92      control  uncompressed requests counted as    uncompressed      fails: a metadata miss answered
                        hits on a sector row                row, fill_race    after 105 cycles
slice  99      control  ``m1_known_miss`` term inverted     sparse hits,      fails: a cached sector was
                                                            fill_race         fetched 2 times
slice  106     control  a fill's group takes entries that   reused primary,   fails: A's waiters answered with
                        are already filled                  table_full        another page's frame
slice  12      all      return register file written on     none              survives (below)
                        the falling edge
=====  ======  =======  ==================================  ================  ==================================

Every other mutant of both draws is caught before and after. The top's draw sets aside mutants 23
and 25 (a RAM's idle pins) and redraws them, before and after alike.

The set read
============

*Asahikawa-TLB specification*, section Fills, lets a fill read its set from the cycle after its
first beat in any cycle in which the pipeline needs no tag read, and a fill that reaches its tag
write without the set takes one cycle for the read first. Unit 0 hits a cached sector in every
cycle while a fill of another sector of the page lands. One request of the stream goes to format
0, which the fill_race run keeps uncompressed, so it needs neither a tag read nor a sector read.
The refused requests of the 48-request stream are counted from the acceptance edges (the span
less 48), once for each position of the free request from 0 to 23:

==========  ===============================================================================
Bench       Refused requests by position of the free request
==========  ===============================================================================
RTL         3 3 3 3 3 3 2 1 2 2 2 3 3 3 3 3 3 3 3 3 3 3 3 3
Mutant 19   3 3 3 3 3 3 3 1 2 2 2 3 3 3 3 3 3 3 3 3 3 3 3 3
==========  ===============================================================================

Without the free request the fill costs three, for its set read, its sector write and its tag
write. The free request saves the set read when it enters M1 in one of the four cycles from the
cycle after the first beat to the sector write (positions 6 to 9), and it saves one more refusal
at two positions where it meets the writes (7 and 10), so the sweep must save exactly six. A trace
of the fill engine's states in a scratch copy of the slice (not committed) showed the set read in
the free request's cycle at positions 6 to 9, and at position 10 the tag write passing with no
refusal. Mutant 19 saves five, because the cycle after the first beat is lost. The profile was
first seen on a copy of the miss table with the set read of FILL_M_BEAT1 removed by hand (not
committed), and sign-off's own mutant 19 gives the same line in its log of the after run.

Mutants that no legal stimulus reaches
======================================

Top 102 drops ``!reg_ack`` from the register port's ``start``. A new request then starts while
``reg_ack`` is still high, which needs ``reg_req`` high in the cycle after ``request`` fell and
before ``reg_ack`` falls. *Asahikawa-TLB interface*, section Register port, lets the master start
a new access only after ``reg_ack`` is low and leaves the block's behaviour open otherwise. We
tried, on a copy of the port with the term removed by hand and a copy of the bench's register
master (neither committed):

- all twelve runs, which include the slow master case, and the random run with seeds 3 to 40:
  every run passes;
- a master that raises the next request in the cycle in which it first sees ``reg_ack`` low, one
  cycle earlier than the bench's master: every run passes;
- a master that raises the next request one cycle after lowering ``reg_req``, while ``reg_ack``
  is still high, which breaks the interface: the accesses on the mutant are timed differently
  from the RTL's, but the descriptor run fails on the RTL as well (a read takes the previous
  access's data, and ``reg_ack`` falls while ``reg_req`` is high), so it cannot serve as a test.

Slice 12 inverts the write clock of the return register file. The file then takes each write half
a cycle early. A slot is read only from the edge after ``done`` is set for it, and ``done`` is set
by the same edge that writes the slot, so no read sees the difference. On a copy of the register
file wrapper with the clock inverted by hand, all twelve runs pass, the review run with its late
joiners and its bypass against a head read among them, and so does the random run with seeds 2
to 40. Sign-off's mutant 12 of the slice also passes every run of the slice's check, which does
not run review.

Where the test command's time goes
==================================

``make ci THREADS=8`` runs the top's function checks, the slice's lock and design checks, the
four-state reset check, the slice's layout through detailed placement with its equivalence proof,
floorplan and scan checks, synthesis of the top and early sign-off of both levels. It took 34
minutes when last timed, against its 20-minute aim, in a run that is not recorded here. Of its parts, only the
function checks were run here. Before the change their path was the compile of the 148,201-line
function, which sign-off builds three times (bench, coverage and mutants); in the before run above
these compiles took 2,197 s, 1,080 s and 1,113 s, from the timestamps of their command files and
binaries. After it, the same three took 106 s, 218 s and 165 s, and the function checks end with
the mutant runs. The layout steps, the top's synthesis, the early sign-off and the four-state
check were not run, so their share of the 34 minutes is not measured here.

``.ci/run`` on a clean clone then took 22 min 27 s at commit 1d60df0, alongside release run R10,
and 17 min 45 s at commit 48e3ac6, after the release run had ended. Of the second, by the times in
its log and its folders, the top's function checks took about 10 minutes, which their mutant check
(588 s) sets, and the four-state checks, the slice's layout through placement with its proofs and
checks, the top's synthesis and both early sign-offs about 8 minutes.

Not run or unchecked
====================

- ``make ci`` itself ran only as ``.ci/run`` above, after the change, and the parts of its time
  were read from its log, not timed one by one.
- The bench was not run in the simulator, only in Verilator.
- Gate-level simulation of the new bench ran later, in sign-off's gatesim of release run R11 at
  both levels, and passed there (*Release 1.1*).
- The sign-off runs used ``-j 4`` on a shared machine, and the before and after runs saw
  different loads, so their wall times are not a clean comparison. The side-by-side compiles are.
- Slice 12 and top 102 stay as survivors, by the reasoning and tries above.
