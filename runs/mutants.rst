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
