Mutant check of the bench
=========================

The sign-off's mutant check was run on the RTL with the bench's runs, on 6
cores, with the default draw:

.. code-block:: sh

   signoff run signoff/sapele_esm.toml --only mutants -j 6 --out build/mut/signoff-N

The draw holds 30 mutants over all modules, with a bar of 26 caught, and 20 in
control logic, with a bar of 14. It stayed the same over the runs below. Runs
run-1 and run-2 were made on 4 cores, each into an output folder of its own.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - All modules
     - Control logic
     - Verdict
   * - signoff-0
     - eleven runs, before the tests below
     - 24 of 30
     - 16 of 20
     - fail, all modules below the bar
   * - signoff-1
     - twelve runs, with the power-on run, odd word counts and tiny slices
     - 25 of 30
     - 16 of 20
     - fail, all modules below the bar
   * - signoff-2
     - twelve runs, with ``empty_last_step`` added
     - 25 of 30
     - 16 of 20
     - fail, all modules below the bar
   * - run-1
     - twelve runs, with ``low_rate_resets`` at a slower ``clk_b``
     - 26 of 30
     - 16 of 20
     - fail, only because the open item of the mutant bar was still listed
   * - run-2
     - as run-1, with that open item removed
     - 26 of 30
     - 16 of 20
     - pass

Tests added
-----------

.. list-table::
   :header-rows: 1

   * - Test
     - Run
     - Mutant caught
   * - A slice at the power-on configuration with no commit, cut by a core
       reset once its first word waits on a stalled link, closes with zero
       words on word 51,840 on both lanes. The core clock must also give
       ``res*_ready`` within 16 cycles of the power-on release, with both
       muxes on source A.
     - ``power_on``, new
     - the lost power-on reset of a lane's slice word count
       (``esm_res_in.v:137``)
   * - Case ``odd_words``, a slice of 65 words with a tail of zero words and
       a slice of 9 words over size, committed while the previous slice is in
       flight.
     - ``config_change``
     - none
   * - Case ``tiny_slices``, eight back-to-back slices of 8 blocks behind
       links stalled until the lanes push back, so that an output FIFO holds
       the first words of three slices at once.
     - ``stalls``
     - none
   * - Case ``empty_last_step``, two slices of 9 blocks whose last decoder
       step requests no word, the second over size and last in the run.
     - ``config_change``
     - none
   * - ``clk_b`` at 187.5 MHz, a third of its nominal frequency, for the
       whole run. The core then loads a commit on its third edge after the
       commit toggle, 11 to 16 ns after the write, and so in the second pclk
       cycle after it. The first slice of the run is committed at the low
       rate and cut by a core reset, so its zero words end on word ``W``.
     - ``low_rate_resets``
     - bit 0 of the committed word count inverted in every pclk cycle
       without a commit (``esm_apb_regs.v:242``)

The power-on run lasts 104 us of simulated time, because the link sends the
slice's 51,840 words at one word a cycle. It takes 1.5 to 2.8 s, and 2.1 to
4.4 s of processor time in the mutant build, against a limit of 12 s a run.
All twelve runs take 2.8 to 5.3 s together. ``low_rate_resets`` lasts 12 us
of simulated time at the slower ``clk_b``, twice as long as before, and takes
0.2 s. The bench check still finds the nominal ``clk_b`` period in the other
runs.

Survivors
---------

The four survivors of the draw over all modules change no port under the
stimuli of the runs. Two of them (1 and 8) could change one only under reset
timing at the edge of what the specification allows, which no run applies.
The formal step leaves them undecided because it does not know the rules on
reset length, clock sources and access timing that the reasons rest on.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason no test sees it
   * - 1, ``esm_word_queue.v:66``, the count of lane 0's substream 3 word
       queue keeps counting in a reset
     - The push register is reset, so the count falls by one a cycle while
       the reset lasts, and the pack's clock runs in reset. Only a count of
       five outlasts four reset cycles, and the count is five for one cycle
       after a five-word end fill. A reset input is held for at least four
       cycles of the slowest clock in use, which is 45 core cycles at the
       high rate, 22 at the nominal low rate and 7 in ``low_rate_resets``.
       The mutant would show only with a core clock below pclk's 100 MHz and
       a reset of exactly four of its cycles that starts in that one cycle.
   * - 2, ``esm_ssm.v:66``, the slice-size record ignored for a first word
       and applied to the others
     - The two differ only while the record of four slice sizes is full.
       That needs the first words of four slices in the output FIFO, whose 64
       words and output stage hold 65. The shortest slice requests 22 words,
       step -1 and six words of substream 0 in 8 blocks, so four first words
       span 67 words. The stall run's tiny slices reach three records, and
       the read and record pointers cross into the core with the same delay.
   * - 8, ``esm_sync.v:14``, the first flop of the B-open synchronizer in the
       core mux keeps no power-on reset
     - The flop follows ``b_open_q``, which the same power-on resets through
       the ``clk_b`` synchronizer within three cycles of ``clk_b``, and the
       second flop is reset. The mutant differs only if ``b_open_q`` is still
       high at the last ``clk_a`` edge of a power-on, and then closes the A
       gate one ``clk_a`` cycle sooner. Power-on lasts while ``core_rst_n``
       and ``presetn`` overlap, so this needs an overlap shorter than about
       5 ns at the low rate. No run tries one. The power-on run checks the
       start on source A and passes on this mutant.
   * - 15, ``esm_lane.v:127``, the multiplexer's clock not enabled by a core
       reset
     - Only the multiplexer is on that clock. When it is idle its queue,
       active step and M2 and M3 stages are empty and its remaining counts
       zero, which is its reset state but for the queue pointers, which are
       equal. Equal pointers at any position hold the same empty queue, so
       later steps are written and read alike. When it is busy the clock
       runs for the first reset cycle, which resets it.

The four survivors in control logic are ``esm_ssm.v:164`` (M3's last flag
cleared whenever no word is written), ``esm_pack.v:485`` (the pack's busy flag
stuck at 1, which only keeps the front's clock running),
``esm_ofifo.v:169`` (the write gate's closed state never cleared) and
``esm_word_queue.v:56`` (the zero flag of the header queue's first entry
written when the entry is not). The ``empty_last_step`` case was aimed at the
first. It passes on that mutant, because the last step is loaded while the
word before it is still in M2, and the branch that the mutant changes is taken
only when the last step arrives after that word has moved on to M3.

After the review of the routed design
-------------------------------------

The review of the routed design changed the clock mux, the register block's
commit, the array reads and the assertions, and added seven runs in a second
bench list of the same top (``[[extra_bench]]``), which counts for coverage
and mutants but not at a release. The draw moved with the new text of the
clock mux.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and bench
     - All modules
     - Control logic
   * - so-mut on 91e407d
     - twelve runs, first RTL fix of the review
     - 26 of 30
     - 16 of 20
   * - so-mut on 6d1acb1
     - with ``b_stopped``, which caught the stuck reset of the stopped-B
       time-out
     - 27 of 30
     - 16 of 20
   * - so-func on 5bede65
     - the time-out and ``b_stopped`` withdrawn, the power-on report from B
       added
     - 26 of 30
     - 16 of 20

The survivors of the last draw over all modules are 1, 2 and 16 (the three
of the table above, 16 being the earlier 15) and 14, the A side's copy of B's
power-on report stuck at 0 in the core mux
(``esm_clk_mux.v:67``). With that mutant a mux that enters power-on on
source B opens A only when power-on ends, and the domain, which was reset on
B's clock before B closed, starts two cycles later. No port of the top bench
shows that. ``make bench-clocks`` now checks that each mux output runs when
power-on ends, and fails on this mutant in 19 of its 20 runs (a copy of the
RTL with the term tied low). That bench does not count for the sign-off's
draw. The four survivors in control logic are those listed above.

One bench list
--------------

The tests of the second bench list now stand in design.json's list, so that the
sign-off's ``bench`` check runs them at a release. A run names one test or
several, separated by commas (``+test=slow_link,slow_core,equal_clocks``). The
tests of a run follow one another with a power-on of 200 ns between them, in
which the bench returns to its state at time zero and the clocks to their
listed periods, and each test then starts with its own power-on as before.
``make bench`` runs the same list. Only the two start-state runs are left in
the second list, because the gate-level check cannot start them from their
start state (the record of the project's own checks, Start-state runs).

``power_on_again`` now holds power-on for 200 ns, twenty pclk cycles against
the sixteen of the slowest clock that the specification asks for. It also
checks that both lanes are ready within three core cycles of the release of
``core_rst_n``, which are the two cycles of the reset synchronizer and the
first cycle after the domain leaves reset. A mux on source B hands its domain
over to source A within power-on, so the bound is the same as after a power-on
on source A, where the power-on run measures three cycles.

The draws below were run on commit b8bd6de with the changes of this round,
except so-mut-0, which was run on b8bd6de itself.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - All modules
     - Control logic
   * - so-mut-0
     - twelve runs and seven in the second list
     - 26 of 30
     - 16 of 20
   * - so-mut-1
     - eleven runs, the start-state tests first in two of them
     - 27 of 30
     - 16 of 20
   * - so-mut-2
     - eleven runs, and the two start-state runs in the second list
     - 27 of 30
     - 16 of 20
   * - so-mut-3
     - as so-mut-2, with the bench's test processes waiting on events
     - 27 of 30
     - 16 of 20

Survivors
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test or reason
   * - 14, ``esm_clk_mux.v:67``, the A side's copy of B's power-on report
       stuck at 0
     - Caught by ``low_rate_resets``, which enters power-on on source B
       (so-mut-3, ``mutants/runs/14.log``): ``BENCH FAIL res_ready not high
       within 3 core cycles after power-on at 11288.700 ns``. The run passes
       on the RTL with 3 cycles.
   * - 1, 2 and 16
     - Unchanged, with the reasons given above.
   * - 92, ``esm_ssm.v:164``, M3's last flag cleared in every cycle in which
       M3 writes no word
     - No input reaches the branch that the mutant changes (below).
   * - 94, ``esm_pack.v:493``, the pack's busy flag stuck at 1
     - No port changes. The own check of the front's clock gate fails on it.
   * - 99, ``esm_ofifo.v:169``, the write gate's record of a discard never
       cleared
     - No input that the specification allows changes a port. The own check
       of the write gate fails on it.
   * - 109, ``esm_word_queue.v:61``, the fill flag of the header queue's
       first entry written when the entry is not
     - Only words of zeros are read with a changed flag. The own check of the
       fill flags fails on it.

The branch of mutant 92 sets M3's last flag when an empty last step becomes
active while M2 is empty and M3 holds the word issued before it. The
multiplexer loads a queued step in the cycle in which the step before it
issues its last word, so the last step finds that word in M2 unless the step
before it requested no word either, or the last step was pushed after that
word was issued. The first needs two steps in a row without a word of
substream 0, but its 48 header bits a block move ``R_k(0)`` by at least one
word over any two blocks. The second cannot happen either. With an empty last
step, ``R_{N-2}(s) = R_{N-3}(s)`` in every substream, and the last word issued
before it ends at bit ``R_{N-2}(s)``, at least 245 bits past
``P_{N-2}(s)``. That word is complete only once the bits of block ``N - 1`` or
the end fill arrive, and the pack pushes step ``N - 2`` before it codes them
(specification, Decoder model). The coverage check finds ``esm_ssm.v:168`` and
169 unreached over all runs, and they are the only lines it finds. A test could
see this mutant only in a lane whose substream 0 grows by less than 64 bits
over two blocks, or whose pack pushes a step after the words of a later block.
No own check was added, because no register differs under any input.

Mutant 94 keeps the front's clock gate open. The pack's busy flag feeds only
that enable and the lane's busy output, which the top leaves open, and every
run passes on it. The specification describes the gates of the clock muxes
but says nothing of the lanes' own clock gates, so no port, rule or sign-off
check that counts in the draw sees a front clock that never stops. The
sign-off's power figure of the workload run would rise, but it has no bar.

Mutant 99 keeps the output FIFO's record that its read side was seen
discarding. The record is set while the read side is seen in its discard. Each
flush of the write side is a reset of the lane, by ``core_rst_n`` or by
``link_rst_n`` as seen in the core, and lasts at least four cycles of the
slowest clock. The read side discards within three link cycles of the reset's
start and the core sees it two core cycles later, before the core leaves
reset. The record is therefore set in every flush that the specification
allows, and a record that is never cleared changes nothing. The two differ
only after a reset that the link side never sees, and there the RTL stops,
since its write gate waits for a discard that never comes. A scratch copy of
the RTL with the mutation in both lanes, under a scratch test that resets the
core for a given time in mid-slice with both link sources at 100 MHz, gave:

.. list-table::
   :header-rows: 1

   * - ``core_rst_n`` low
     - RTL
     - Mutant
   * - 3, 5 and 8 ns
     - watchdog, the run does not finish
     - pass
   * - 12 to 45 ns
     - pass
     - pass

Under the reset rule (four cycles of the slowest clock, 40 ns here) a test
that passes on the RTL cannot fail on this mutant, and below it only the RTL
fails.

Mutant 109 writes the fill flag of entry 0 in the header queue in the cycles
in which the entry is not written, from its offset to the current write
pointer, and keeps it when the entry is written. A header push completes at
most one word, and a pad or end push puts the word under assembly first and
words of zeros after it, so every word that holds data comes first in its
push. At 8 samples a cycle the header queue's pushes of a block come two and
four cycles apart, and the next slice's first header completes no word, so a
push always finds the queue drained and its first word is read in the next
cycle, before the mutant rewrites the flag. A flag that the mutant changes
then belongs to a word of zeros, which reads as zeros either way. A scratch
copy of the RTL that holds the flag as the mutant would found such reads in
most runs, each of them of a word of zeros, and none of a word with data. A
test could see this mutant only if a data word waited in entry 0 behind
another word, which needs pushes closer together than the 8-sample pipeline
makes them.

Own checks of lane state
~~~~~~~~~~~~~~~~~~~~~~~~

``make bench-clocks`` now also runs the runs of the bench list that keep
their clocks at the listed periods, and its wrapper checks three things that
no port shows. Each was shown failing on a scratch copy of the RTL with the
mutation in both lanes.

.. list-table::
   :header-rows: 1

   * - Check
     - Mutant
     - Result on the mutant
   * - Both lanes' front clock gates are closed at the end of every test.
     - 94
     - ``BENCH FAIL front clock gate open at the end of test workload: lane 0
       1, lane 1 1``
   * - An output FIFO's record of a discard is cleared once its write gate is
       open with the read side running.
     - 99
     - ``BENCH FAIL lane0 output FIFO still records a discard after its write
       gate opened at 111.444 ns``, in every run
   * - A header queue entry's fill flag changes only with a write of the
       entry.
     - 109
     - ``BENCH FAIL lane0 header queue entry 0 fill flag changed without a
       write at 422.244 ns``, in every run

The sign-off's ``design`` check accepted an ``[[extra_bench]]`` of this
wrapper, which reads names inside ``dut`` (a trial configuration outside the
repository, so-trial). The mutant check, however, simulates the design
flattened into one module with escaped names (``\u_lane0.u_front_cg.u_icg``),
where such names do not exist, so the draw cannot count these checks. They were
not tried in a draw, and they check the RTL's own state and not the
specification, so they stay outside it.

Coverage and bench time
~~~~~~~~~~~~~~~~~~~~~~~

The coverage check (so-cov-3) reaches 727 of 729 lines (99.7%) and 407 of
408 branches (99.8%) over both lists, and 99.6% and 98.8% with design.json's
list alone, which is what binds at a release. These are the figures of
b8bd6de (so-cov-0). The two lines left are those of mutant 92's branch, and
what the main list leaves besides is reached only by the two start-state
runs.

The sign-off's ``bench`` check (so-bench-5) passes all eleven runs, and the
clock check finds every clock's listed period in some run. The gate-level
check was run on the synthesized netlist only, since the clone holds no
layout (so-gate-3): all eleven runs pass from all four starts, and its
``final`` part fails for want of ``final.def``. The times below are the sums
of the runs' own wall-clock times, with the machine lightly loaded.

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs
     - RTL (s)
     - Synthesized netlist, four starts (s)
     - Sign-off runs
   * - b8bd6de
     - 12
     - 1.8
     - 58.0
     - so-bench-base2, so-gate-base
   * - this round
     - 11
     - 5.1
     - 85.8
     - so-bench-5, so-gate-3

The increase comes from the two ``presetn`` runs (0.5 and 1.6 s of RTL
time), which no release ran before. ``power_on`` is still the longest at
1.5 s. The final netlist repeats the gate-level runs, so a release spends
about twice the gate-level time above.

Draw on the gated queues
------------------------

The gated queues of commit 000c40d (design review, PW-1) changed the RTL, and
with it the draw. Whole sign-off run 10 caught 26 of 30 over all modules and
17 of 20 in control logic (``mutants/mutants.csv`` of that run). The bench is
that of release 1.0.1.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test or reason
   * - 1, ``esm_word_queue.v:86``, and 2, ``esm_ssm.v:69``
     - The mutants 1 and 2 of the earlier draws at their new lines, with the
       reasons given above.
   * - 16, ``esm_cg.v:9``, the test enable of the header queue's store gate
       in lane 1 stuck at 1
     - The gate then passes every edge, and the registers behind it keep
       their values through their own enables, so no register and no port
       changes. Only power differs. No test of the bench looks at the queue
       gates, and the bench is locked at release 1.0.1.
   * - 17, ``esm_lane.v:127``, the core reset left out of the multiplexer
       gate's enable
     - Mutant 16 of the earlier draws at its new number, with the reason
       given above.
   * - 92, 94 and 99
     - Unchanged, with the reasons given above.

Mutant 109 of the earlier draws is not in this draw. Two branches are no
longer covered (99.3% of branches): the ``else`` of the request queue's write
(``esm_ssm.v:100``) and that of the word under assembly
(``esm_word_queue.v:59``). Their registers now take a clock only on a push or
a reset, so the branch that holds them never runs.

Tests for the survivors of the gated queues' draw
-------------------------------------------------

The draw on commit 39492fb, before the changes below (so-mut), caught 26 of
30 over all modules and 17 of 20 in control logic, with the survivors 1, 2,
16 and 17 and 92, 94 and 99 of the table above. Mutant 16 sits in lane 1's
header queue gate, 17 in lane 0's multiplexer gate and 94 in lane 1's pack.

End-fill reset
~~~~~~~~~~~~~~

Mutant 1 lets the count of lane 0's substream 3 word queue run on in a reset.
The count falls by one in each reset cycle, so only a count of five, held for
one cycle after a five-word end fill, outlasts a reset, and only a reset of
exactly four core cycles. The reset rule allows that at the lowest core clock
of 100 MHz, where four cycles of pclk are four core cycles. The test
``end_fill_reset`` runs the core at 100 MHz and repeats slice 2 of
``config_change``, whose end fill leaves five words in that queue. After the
last beat of each of five slices on lane 0 it holds ``core_rst_n`` low for
exactly 40 ns, starting one to five core cycles after that beat, one cycle
later each time, and the slice that follows each reset must come out whole.
Trial sweeps on the mutant caught it only at a start three cycles after the
beat, the third of the five resets, so the sweep leaves two cycles either
side. The test
runs after ``equal_clocks`` in the last run of design.json's list and adds
0.1 s to it.

On a scratch copy of the RTL with the mutation in that queue alone, the run
fails (and fails in the draw, so-mut2, ``mutants/runs/1.log``)::

   BENCH FAIL lane 0: config_change slice 2 word 12 is 00000000000000000, expected 02f063917de18e292 at 31039.370 ns

Checks of the gated clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutants 16, 17 and 94 change no port under any input. The bench of
design.json cannot look behind the ports, since the sign-off's design check
fails a bench that names anything inside ``dut`` or binds a module into the
design (the sign-off's description of its function checks, section design),
and the mutant check simulates the design flattened, where only the cell
instances keep their names (``\u_lane1.u_pack.u_queue0.u_store_cg.u_icg``).
The checks below were therefore added to the clock-mux bench, which reads
lane state by hierarchical name and runs in ``make ci``. They do not count in
the sign-off's draw.

.. list-table::
   :header-rows: 1

   * - Check
     - Mutant
     - Result on the mutant
   * - A word queue, or a multiplexer's request queue, is idle in a cycle with
       neither a push nor a reset, sampled while the core clock is low, as the
       gate's latch takes its enable. The edges of the queue's clock are
       counted over each stretch of idle cycles, and a stretch with an edge
       fails. All ten queue gates are watched.
     - 16, in lane 1's header queue
     - ``BENCH FAIL lane1 header_queue clock gave 351 edges over an idle
       stretch of 351 core cycles ending at 414.696 ns`` (``workload``), and
       a like line in every one of the 29 runs
   * - Each lane's front clock gives no edge over the last 16 core cycles of
       every test, when both lanes have drained.
     - 94, in lane 1
     - ``BENCH FAIL lane1 front clock gave 16 edges over the last 16 core
       cycles of test workload, ending at 2606.110 ns``, and a like line in
       every one of the 29 runs
   * - Each lane's multiplexer clock gives at least one edge in every core
       reset, so that the multiplexer takes the reset whether it is busy or
       not.
     - 17, in lane 0
     - ``BENCH FAIL lane0 multiplexer clock gave no edge over a core reset of
       395 cycles ending at 3237.648 ns``
       (``core_reset,link_reset,apb_reset``), and in 13 more of the 29 runs.
       The others have no core reset while that multiplexer is idle.

Each mutant was applied by hand to a scratch copy of the RTL, in the lane
that the draw names only, through a parameter that only the copy has, and
``make bench-clocks`` was built on the copy. On the RTL all 29 runs pass. A
run also fails when a watched queue is never idle or no core reset ends in
it, so that a check that sees nothing does not pass. Those two failures were
not shown on a bad input.

Draw and survivors
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - All modules
     - Control logic
   * - so-mut
     - eleven runs, before the end-fill reset
     - 26 of 30
     - 17 of 20
   * - so-mut2
     - eleven runs, ``end_fill_reset`` added to the last
     - 27 of 30
     - 17 of 20

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason no test of design.json's list sees it
   * - 2, ``esm_ssm.v:69``, the slice-size record ignored for a first word
     - It differs only while the record holds four slice sizes, and four
       first words span at least 67 words, more than the 65 that the output
       FIFO and its output stage hold.
   * - 16, ``esm_cg.v:9``, the test enable of lane 1's header queue gate
       stuck at 1
     - Only the queue clock changes, and the registers behind it hold through
       their own enables. Caught by the clock-mux bench.
   * - 17, ``esm_lane.v:127``, the core reset left out of lane 0's
       multiplexer gate
     - An idle multiplexer already holds its reset state, but for equal queue
       pointers, which read the same as reset ones. Caught by the clock-mux
       bench.
   * - 92, ``esm_ssm.v:177``, M3's last flag cleared in every cycle in which
       M3 writes no word
     - No input reaches the branch that it changes (above), and the coverage
       check finds its two lines unreached.
   * - 94, ``esm_pack.v:502``, lane 1's pack busy flag stuck at 1
     - It only keeps the front clock running, which no port, rule or checked
       sign-off figure shows. Caught by the clock-mux bench.
   * - 99, ``esm_ofifo.v:169``, the write gate's record of a discard never
       cleared
     - Every flush that the reset rule allows sets the record, so a record
       that is never cleared changes nothing. The clock-mux bench's
       write-gate check failed on it in the earlier record and was not run on
       it again.
   * - 8 (earlier draw), the first flop of the B-open synchronizer without
       power-on reset
     - It differs only when ``core_rst_n`` and ``presetn`` overlap for less
       than about 5 ns, and power-on must last sixteen cycles of the slowest
       clock (160 ns).

Unit benches
~~~~~~~~~~~~

The unit benches of the front and the back end now wire the pack and the
multiplexer as the lane does. The front bench gives the pack's queue gates
the core clock and the front gate's enable, and the back bench puts the
multiplexer behind a gate with the lane's enable (busy, a step or a core
reset), with its request queue gate on the core clock. Both hold the test
enable at 0. ``make unit-front`` and ``make unit-back`` run them, and
``make ci`` runs both after the clock-mux bench.

.. list-table::
   :header-rows: 1

   * - Bench
     - Before 000c40d
     - On 000c40d
     - Now
     - Time, 4 threads
   * - front
     - 18 of 18
     - 0 of 18
     - 18 of 18
     - 20 s
   * - back
     - 142 of 142
     - 112 of 113
     - 142 of 142
     - 24 s

The APB monitor in presetn
--------------------------

The patched bench's run ``commit_done_presetn_irq`` is the first to enter
``presetn`` with a flag set and its interrupt enabled. It failed on the
patched RTL with ``apb_irq high while the APB domain is in reset``, and a
scratch bench showed the same on the RTL of release 1.1 with ``SWITCH_DONE``
set and enabled. The monitor held ``apb_irq`` low once ``presetn`` had been
sampled low twice, while the flags clear at the end of the first cycle in
which the synchronized reset is asserted, one edge later. The specification
now gives that edge, and the monitor waits for three samples. On a scratch
copy of the patched RTL whose interrupt is registered once more, so that it
falls one cycle later, the run fails again with the same line at 460.1 ns;
on the patched RTL it passes.

Release 2.0
-----------

With the commit-done flag in the RTL and the pack and residual input changed
for the 1.35 GHz grade, the draw's numbers move: mutant 2 is now 3, 92 is 93,
94 is 95 and 99 is 101, each the same change at the same expression. The
sign-off of the release layout at 1.35 GHz (``signoff run
signoff/sapele_esm_1350.toml --record``, working tree of commit 525c2c8)
caught 27 of 30 over all modules and 17 of 20 in control logic, as release
1.2 did, with these survivors:

.. code-block:: text

   survivor 3 (all): rtl/esm_ssm.v:69: '!first_pending' inverted in '!first_pending || !record_full'
   survivor 16 (all): rtl/esm_cg.v:9: ...u_store_cg.test_enable stuck at 1
   survivor 17 (all): rtl/esm_lane.v:127: u_lane0.core_reset stuck at 0 in 'mux_busy || step_valid || core_reset'
   survivor 93 (control): rtl/esm_ssm.v:177: u_lane0.u_ssm.m3_write inverted as the condition of 'end else if (m3_write) begin'
   survivor 95 (control): rtl/esm_pack.v:528: '|stream_busy' stuck at 1
   survivor 101 (control): rtl/esm_ofifo.v:169: u_lane0.u_ofifo.write_open stuck at 0

Survivors 16, 17 and 95 are caught by the clock-mux bench (Checks of the
gated clocks). Survivors 3 and 93 are the multiplexer's guard on a full
slice-size record and its branch for an empty last step after its word has
left M2, which the specification now derives as unreachable from the lane
(design review, RL12-1 and RL12-2). The multiplexer's unit bench drives both
with the tests ``full_record`` and ``late_last_step``: ``full_record`` fails
on a scratch copy with mutant 3, and ``late_last_step`` on a copy without the
branch. Mutant 93 itself was not applied to the unit bench. Survivor 101 needs a core reset shorter than
the specification allows, as before. No RTL was changed to remove a mutant.

Release 2.1
-----------

The gated register-file wrappers add mutation points (the gates' enables and
test enables, the macro's clock pins), and the draw over all modules takes
other expressions in places. Whole sign-off run 16 (commit c4d8041) caught
28 of 30 over all modules and 17 of 20 in control logic at both grades, with
these survivors:

.. code-block:: text

   survivor 3 (all): rtl/esm_ssm.v:69: '!first_pending' inverted in '!first_pending || !record_full'
   survivor 17 (all): rtl/esm_lane.v:127: u_lane0.core_reset stuck at 0 in 'mux_busy || step_valid || core_reset'
   survivor 93 (control): rtl/esm_ssm.v:177: u_lane0.u_ssm.m3_write inverted as the condition of 'end else if (m3_write) begin'
   survivor 95 (control): rtl/esm_pack.v:528: '|stream_busy' stuck at 1
   survivor 101 (control): rtl/esm_ofifo.v:169: u_lane0.u_ofifo.write_open stuck at 0

Mutant 16 of this draw is ``rtl/sapele_esm.v:211: link_por inverted``, which
the ``registers`` run catches. Release 2.0's survivor 16, the queue gate's
test enable stuck at 1 in ``esm_cg``, is not in this draw, so the higher
count is the draw's and not a better test of that gate, which the clock-mux
bench caught in release 2.0 (not applied again here). Two mutants lie in the
register-file wrappers and both are caught by the ``workload`` run: 11, a
write gate's output stuck at 1 at the macro's ``wclk``, and 19, a read
address bit stuck at 0. The unit bench of the wrappers shows its own faults
failing (record "Register-file clock gates"). No RTL was changed to remove a
mutant.
