Design review
=============

The plan was reviewed against the requirements before design work, and again
later for cases found by reading the plan. Each finding below was worked
through the plan step by step, and the plan or the specification was changed
as stated. The last column names the bench run (``+test=NAME``), model test or
flow run that covers the finding. A run that does not exist yet, or fails,
stands in the list of misses in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 24 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - One requested word per substream and block cannot feed a 245-bit luma
       component, and shifters that start empty request too late, so the
       word order stops matching the decoder's.
     - high
     - Initial fill of four words per substream, then as many words after
       each block as bring the fullness back to 245 bits, in substream order.
     - model decoder fullness assertion; bench ``review`` (case
       ``luma_max``)
   * - DR-2
     - A substream of skip flags cannot fill its requested words, so a
       balance FIFO of luma data overflows or the lane hangs.
     - high
     - Fixed delay of 24 blocks and request fill with zero bits after block
       ``k + 24``. Bound of 6,433 bits per balance FIFO.
     - bench ``review`` (case ``flat_chroma``) and ``slices`` (case
       ``all_flat``); maximum occupancy in the cases' summaries
   * - DR-3
     - At a slice end the outstanding requests have no data.
     - high
     - End fill ``E(s)`` answers every request of the slice.
     - bench ``slices`` (case ``zero_then_normal``)
   * - DR-4
     - Padding a flat slice in bulk at its end blocks the next slice.
     - high
     - Budget padding in substream 0 block by block, so the tail is a few
       words (replaces the upstream padding of the first plan, see R2-5).
     - bench ``slices`` (case ``pad_bound``)
   * - DR-5
     - A link stall was taken as overflow and the slice was lost.
     - high
     - Lossless backpressure on the residual port. Overflow is an assertion.
     - bench ``stalls``
   * - DR-6
     - At 12 samples a cycle groups of two components share a cycle, and the
       link bounds throughput at 8 bits per pixel.
     - medium
     - ``SAMPLES_PER_CYCLE`` of 8 and 12 from the first RTL, one offset loop
       and funnel shifter per substream, workload at 7 bits per pixel for 12.
     - bench ``workload`` at both settings; latency assertion
   * - DR-7
     - Resets moved the rate in use.
     - high
     - No reset changes the rate. Mux select and handshake flops are reset at
       power-on only.
     - bench ``low_rate_resets``
   * - DR-8
     - An abandoned slice lost framing on both ports.
     - high
     - ``res*_slice_start`` and ``dsi*_last``; beats dropped until the next
       slice start; the link side completes an interrupted slice.
     - bench ``core_reset`` and ``link_reset``
   * - DR-9
     - A fixed idle window after a switch closed before software could
       switch the neighbours.
     - high
     - The ports stay idle until software writes ``RESUME``.
     - bench ``rate_switch``
   * - DR-10
     - In ``shift`` the mux's own flops had no clock.
     - high
     - The shift constraints define the four source clocks up to their mux
       gates.
     - ``signoff run --early`` on the synthesized netlist, mode ``shift``
   * - DR-11
     - The insertion cap was split without the 5% derate, and a stock tree
       misses it.
     - high
     - Target 333 ps before derate, SLVT mux cells, scripted trunk to about
       16 taps, tree at most 230 ps.
     - clock tree trial on the first placement, recorded in runs/
   * - DR-12
     - Timing the mux's flops as one clock put 300 ps of skew into each
       domain.
     - high
     - Select and source-in-use paths are crossings with a bounded delay and
       no hold check.
     - ``signoff run --only timing`` in ``high`` and ``low``
   * - DR-13
     - Case analysis that holds an ICG enable at 1 leaves the registers behind
       it unclocked.
     - medium
     - Case analysis holds the unselected branch's gated output at 0.
     - ``check_setup`` in the flow and ``signoff run --early``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 24 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Fill bits decided by a multiplexer that runs 24 blocks behind arrive
       after the next slice's first bits, or miss the 10-cycle bound, and a
       stalled link delays them further.
     - high
     - Fullness, requests and fill are computed in the pack stage as each
       block is coded. Only the word reads lag.
     - bench ``slices`` and ``stalls``; latency assertion in the lane
   * - R2-2
     - Port delays timed from the clock port let an input path use the
       capture flop's insertion delay, which the neighbour also has.
     - high
     - Port delays reference the mean clock arrival at the port registers
       (``at_mean_arrival``) in every mode.
     - ``signoff run --only timing`` (port budgets)
   * - R2-3
     - A reset of one domain during a pause released the ports, and
       ``presetn`` alone after a switch started a false switch.
     - high
     - The request and resume toggles, their copies and the pause are reset
       at power-on only. The pause holds the ports whatever is reset.
     - bench ``rate_switch``
   * - R2-4
     - A configuration committed during a slice changed the word count of the
       slice still in the multiplexer.
     - high
     - Each slice carries its own word count with its first word to the link
       side.
     - bench ``config_change``
   * - R2-5
     - Header bits have a fixed length, so the upstream cannot pad a flat
       slice, which then needs a long tail of zero words.
     - high
     - The pack stage pads substream 0 block by block to the budget less
       1,280 bits, by a rule that the decoder repeats.
     - bench ``slices`` (case ``all_flat``, block cycles)

Layout findings
---------------

These came from the whole sign-off runs on the routed layout and changed the
plan as stated.

.. list-table::
   :header-rows: 1
   :widths: 6 24 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L-1
     - With straps only on M8 over the macros and on M9, the M9 straps that
       no bump covers were fed through the thin rails, and the register files
       reached the bumps along single M9 straps. Static drop 74.9% on VDD.
     - high
     - M7 straps under the M9 straps take the rail stacks, M8 straps cross
       the whole core, and M5 straps over each register file reach all of
       its supply stripes. Bumps feed their straps at points 2 um apart.
     - sign-off ``ir``; floorplan, Static drop
   * - L-2
     - Shift times every port from the mean scan clock arrival, while the
       APB and link port registers sit on shorter trees. The flow repaired
       hold under the functional clocks only, and 33 APB outputs missed hold
       by up to 11.4 ps at the fast corner.
     - medium
     - A layout stage repairs hold under the shift constraints before
       routing.
     - sign-off ``slack``, ``output_hold/shift/FF``
   * - L-3
     - In ``shift`` the link clock is the scan clock, so the output FIFO's
       bound from its records and word flags to the link clock also took the
       chain paths from those flops and removed their hold checks. Once a
       chain ended on a record flop, ``scan_out`` read -3.2 ns in the flow.
     - medium
     - The bound and its hold exception apply outside ``shift`` only.
     - the layout's ECO stage in ``shift``; sign-off ``slack``

Review of the routed design
---------------------------

A review of the documents, constraints, flow, records and layout picture of the
first routed design found the cases below. Each was first shown by a test or
run on the design as it stood, then fixed at its cause where that run failed.
The RTL changes cite the finding in their commit messages.

.. list-table::
   :header-rows: 1
   :widths: 6 24 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R3-1
     - A power-on reset while a mux is on source B opened both gates for a few
       nanoseconds, since the A side's copy of B's gate state was reset to
       closed before B's own flop had closed. At six of eight phases the mux
       outputs had phases down to 87 ps (core) and 29 ps (link).
     - high
     - The A side's copy of B's state has no reset, and both sides' report
       flops follow their gates in reset too, so a closed A gate waits for
       B's own flop. A power-on while a switch was opening B still opened both
       gates (five of six points, link phases down to 0.16 ns), since B's
       report of a gate that had just opened had not yet arrived. In power-on
       a closed A gate now also waits until B reports its gate closed from
       within its own power-on. An assertion in each mux checks that both
       enables are never high together. A time-out that let A open without a
       stopped source B was tried and withdrawn, because B's gate kept its
       enable and passed its first pulse when B started again (``b_stopped``
       failed on the assertion). Both sources must run during power-on.
     - ``make bench-clocks`` (``mux_power_on`` at eight phases,
       ``switch_power_on`` at twelve points of a switch); the mux assertion in
       every bench run (``low_rate_resets`` failed on it before)
   * - R3-2
     - The RTL read three arrays past their end, so the equivalence job let
       unknown reference values take any value.
     - medium
     - The layout table of the group coder has 16 entries, the word queue's
       merge window and its entry read have defined values past the window.
       The equivalence job no longer lets unknowns of the reference take any
       value.
     - ``make equiv`` on the synthesized and placed netlists; lint without
       range warnings
   * - R3-3
     - ``presetn`` shortly before a ``COMMIT`` write reset the committed
       values that the core was about to load. With the core at 104 MHz, lane
       1 loaded a configuration that was neither the old nor the new one. At
       the listed core rate the run passed.
     - high
     - The committed configuration and its toggle reset at power-on only.
       The interface's rule for the SoC is gone.
     - bench ``presetn_commit`` and ``presetn_commit_slow``
   * - R3-4
     - The flow's timing on extracted wires read faster than the sign-off's
       (mean ``clk_a`` arrival 186 against 255 ps, setup +41 against
       +17.5 ps). The extraction never reached the flow's timer, which timed
       the routed design with pin loads and no wires.
     - high
     - Every extraction of the flow sets the sign-off's cut resistances and
       is read back from SPEF. Arrivals now agree within 2 ps and hold within
       1.3 ps. The flow's extractor reads about 12% more capacitance, so its
       setup stays 10 to 15 ps below the sign-off's.
     - correlation table in ``runs/extraction.rst``; ``make signoff-clocks``
       against the sign-off's ``clocks``
   * - R3-5
     - The sign-off found 88 M4 markers at the 128x64 register files' pins,
       where the router read a copy of the abstract with the supply stripes
       moved in. Every marker was router metal past a pin's inner edge or in
       front of a stripe's end, none the kit's geometry alone.
     - high
     - The router reads the kit's abstract with an M4 obstruction over the
       gap between the pins and the stripes.
     - ``signoff run --only routing``; ``scripts/regfile_markers.py``
       classifies each marker (``runs/regfile_pins.rst``)
   * - R3-6
     - The flow had no ECO stage, so every late fix re-ran the layout from the
       tree.
     - medium
     - ``make eco`` repairs the routed database at both corners on the
       extracted wires, under the flow constraints and then under the shift
       constraints, routes the changed nets again and hands the result to the
       finish stage. It passes the database on unchanged where nothing is
       below its margins (setup 20 ps, hold 10 ps).
     - ``runs/eco.rst``; the stage stops on a database that it cannot route
       clean
   * - R3-7
     - ``no_record_overflow`` and 23 other assertions fired in the first
       nanosecond when the registers started at all ones, before any reset
       had acted.
     - low
     - Each assertion holds off while its domain is in reset and until that
       reset has first acted. The mux check holds off only until both its
       sides' first reset.
     - bench ``start_ones`` and ``start_zeros``; the four-state run
   * - R3-8
     - Only ``clk_b`` had been run below its listed frequency.
     - medium
     - No fix needed: the link clocks at 100 MHz against the core, the core at
       200 and 100 MHz against the link, and every core and link clock at
       100 MHz with ``pclk`` all pass bit-exact with a commit during a slice.
       ``pclk`` is listed at 100 MHz and the link clocks may not go below it,
       so ``pclk`` faster than a link clock is outside the specification, and
       equal rates are its limit.
     - bench ``slow_link``, ``slow_core`` and ``equal_clocks``

Review of release 1.0
---------------------

A review of release 1.0 (commit 71650dd, whole sign-off run 8) read the
README, the records, the constraints, the hand-off read-back, the mutant
record and the layout picture, and ran no flow. It found the cases below,
which an integrator or a block owner would raise before taking the hand-off.
Each change names its case in its commit message, and release 1.0.1 was
signed off after them.

.. list-table::
   :header-rows: 1
   :widths: 5 20 7 22 24 22

   * - ID
     - Case
     - Severity
     - Cause found
     - Fix, or the reason for none
     - Covered by
   * - H-1
     - The timing views read up to 15.6 ps less slack than the netlist at 3 to
       9 ports in every mode and corner (``apb_pwrite`` hold,
       ``apb_pwdata[6]`` and ``dsi0_ready`` setup), so the SoC would give
       away margin that the block has.
     - medium
     - Aligned listings of both sessions agree on the clock paths, input
       slews, loads and check values, and part first at a gate that the port
       reaches on several inputs (``_084467_``, ``_084471_``, ``_084472_``,
       ``_084546_``). Both timers read the same table value there, and the
       layout tool's timer adds delay for inputs that it takes as switching
       together, late and early, which the sign-off's timer does not. The
       held clock gate, the input slew, the output load and the clock slew at
       the registers were ruled out by the same listings.
     - The view sessions time each input of a gate on its own, as the
       sign-off does. The views agree with the netlist within 1.6 ps in all
       nine modes and corners on the layout of release 1.0, and within
       3.2 ps on that of release 1.0.1. The 3.2 ps at ``res0_ready`` come
       from the slew that each timer carries past a gate, the worst over all
       arcs in OpenSTA and the path's own in the layout tool, which no
       setting found changes.
     - ``make handoff-check``, which failed in all nine comparisons before;
       record Hand-off views read back, Review of release 1.0
   * - H-2
     - The views read up to 67.0 ps more slack than the block at the resets
       and up to 233.4 ps more at ``scan_in``, whose bounds carry no clock
       latency.
     - high
     - A timing view counts the block's clock latency into every arc and
       check and keeps no separate latency that a bound could leave out.
     - The integration notes give the SoC's share of each such bound per
       port, mode and corner, with the register at its inner end, and say
       that the view's figure at these ports is not to be used. No bound was
       moved into a form that a view carries, since a bound relative to a
       clock would not be equally true of an asynchronous reset or a static
       chain end.
     - ``make handoff-check`` compares the table with the netlist and fails
       on a wrong share (``make handoff-check-selftest``)
   * - H-3
     - It was not shown that the sign-off times the registers behind clock
       gates whose enable a mode holds at 1.
     - medium
     - None needed. In the sign-off's own reports every register that a
       mode's clocks reach has a clock arrival and a setup check, the 142
       APB registers in ``high`` and ``low`` and the 8,651 lane registers
       behind their gates in ``shift`` among them. Those without a hold check
       are synchronizer first stages behind crossing bounds and one register
       with a constant data input.
     - No change.
     - ``runs/timed_registers.rst``, counts and worst paths from run 8's
       timing reports
   * - P-1
     - The records did not show what limits the block.
     - low
     - None needed.
     - The record of the release run gives the worst setup path of each mode
       at SS and the worst hold path of each mode at FF from the sign-off's
       reports, where each runs, what limits it and what would be tried
       next, and the ten worst setup end points in ``high``.
     - ``scripts/path_excerpts.py`` on the release run's timing reports;
       record Whole sign-off runs, Release 1.0.1
   * - P-2
     - The two worst setup paths in ``high`` at SS each carried four hold
       buffers, about 140 ps of the 889 ps cycle.
     - medium
     - Each chain served a short path that shares its net (the port
       ``res0_data[82]`` into the same ``AO32``, and the read enable of a
       register file behind the FIFO level), and each could have stood on
       the short branch. Hold repair put them near the end point with no
       setup margin, and the shift stage's repair saw no functional setup at
       all.
     - Hold repair keeps its buffers off paths that would keep less than
       88.9 ps of setup, and the shift stage reads the flow constraints as a
       second mode. Both paths gained over 90 ps, and the worst path in
       ``high`` carries no hold buffer.
     - ``runs/repair_placement.rst``; sign-off ``slack`` of the release run
   * - C-1
     - ``BUFx2`` cells with the layout tool's default names stood between a
       core trunk tap and the tree's first buffer, one with seven loads and a
       70 ps slew.
     - medium
     - They were the tree stage's own leaf pads, not repair buffers. Each
       pad took its whole leaf net, the register-file clock buffers on it
       too, and the latest leaf grew from 305.1 to 328.3 ps while padding.
     - A pad drives only its leaf's own tree and is named ``clock_pad_*``.
       Insertion fell by about 20 ps at SS, and skew stays under a third of
       its limit.
     - ``runs/repair_placement.rst``; sign-off ``clocks``; ``make
       signoff-clocks``
   * - M-1
     - The draw left four survivors over all modules and four in control
       logic. The stuck power-on report of the core mux was caught only by
       the clock bench, which the draw does not count.
     - medium
     - The top bench released power-on on source B without a bound on the
       start of the domain. Of the control-logic survivors, M3's last flag
       (``esm_ssm.v:164``) sits on a branch that no input reaches, since an
       empty last step always finds the word before it in M2. The busy flag
       of the pack (``esm_pack.v:493``) only keeps the front's clock gate
       open, and the specification sets no rule for the lanes' own clock
       gates. The output FIFO's discard record (``esm_ofifo.v:169``) is set
       in every reset that the specification allows, and the header queue's
       fill flag (``esm_word_queue.v:61``) changes only words of zeros.
     - ``low_rate_resets`` checks that both lanes are ready within three core
       cycles of a power-on on source B, which catches the power-on report:
       27 of 30 over all modules, 16 of 20 in control logic. The clock bench
       checks that the fronts' gates are closed at the end of every test, the
       discard record and the fill flags, and fails on the last three
       survivors. The remaining survivors have their argument in full in
       the mutant record.
     - sign-off ``mutants``; ``make bench-clocks``; ``runs/mutants.rst``,
       One bench list
   * - B-1
     - The sign-off's ``bench`` check ran only the first twelve runs. The
       ``presetn`` runs around a ``COMMIT``, the start states and the slow
       clocks ran only for coverage and mutants.
     - medium
     - The sign-off allows twelve runs a bench.
     - A run may name several tests, each after a power-on of its own, so
       every test stands in the bench list in eleven runs. The two
       start-state runs stay in the second list, because the gate-level check
       gives each run its own start state after the run's own, and they fail
       when they do not start from theirs.
     - sign-off ``bench`` (19 items); ``runs/own_checks.rst``, Start-state
       runs
   * - D-1
     - The sign-off's DRC runs its deck on 50 of the die's 247 windows a
       draw, and five draws had passed on the release layout, so windows that
       no draw reached were unchecked.
     - medium
     - The check's record keeps each draw's clipped windows but does not name
       them, so they were mapped to the grid from their extents. The draw is
       not uniform: over 63 draws on the release 1.0 layout, 228 windows came
       up and 19 never did. The windows that never came up hold only fill and
       tap cells, lie over register files or hold a few cells.
     - The default draw of the release run and 33 further seeds ran in full
       on the release 1.0.1 layout. All 34 passed and reached 226 of the 247
       windows. The 21 others are left unchecked by the sign-off's deck.
     - ``runs/drc_windows.rst``; ``scripts/drc_windows.py``

Review of release 1.0.1
-----------------------

A review of release 1.0.1 (commit e402ff2, whole sign-off run 9) read the
README, the repair, routing, ECO and sign-off records, the flow settings and
the layout picture, and ran no flow. Its finding was hold repair: 10,296 of
the 62,196 standard cells were hold buffers, with no record of the checks
that they served, and several margins sat on top of what the sign-off asks
for. Release 1.1 was signed off after the changes below.

.. list-table::
   :header-rows: 1
   :widths: 5 20 7 22 24 22

   * - ID
     - Case
     - Severity
     - Cause found
     - Fix, or the reason for none
     - Covered by
   * - HB-1
     - The records did not say which hold checks the 10,296 hold buffers
       served, nor which margin asked for each.
     - high
     - Of the 10,296, 1,102 were needed by the constraints' own 10 ps of
       hold uncertainty. The flow's 25 ps margin asked for 6,752, the
       register files' extra 40 ps for 1,514 and the shift stage's 25 ps
       for 572. By class, 4,892 served scan inputs (2,119 of them fed from
       a flop on the same leaf, each with +7.7 ps or more without a
       buffer), 3,175 register-file inputs, 1,679 input ports and 415
       output ports in ``shift``.
     - ``make hold-account`` gives every hold cell of a final database its
       stage, endpoint and class, mode, corner and margin, its delay at FF
       and the slack of its class without it on the flow's extraction.
       Release 1.1 holds 1,087 hold cells, 2.1% of its standard cells:
       428 at register-file inputs, 432 at input ports, 170 at output ports
       in ``shift``, 48 at scan inputs and 9 on register paths.
     - ``runs/hold_account.rst`` (releases 1.0.1 and 1.1)
   * - HB-2
     - The don't-use pattern ``*xp*`` took the library's delay cells away
       from hold repair, so that every repair was built of ``BUFx2`` and
       ``BUFx4`` chains.
     - medium
     - The pattern bars the logic cells of the smallest drive, and the delay
       cells ``HB1xp67`` to ``HB4xp67`` fall under it.
     - Each hold repair frees the RVT delay cells just before it runs and
       bars them again after it, so synthesis, setup repair and the tree
       keep their list. In release 1.1 a delay cell gives 30.5 to 39.2 ps
       at FF (``HB1xp67`` to ``HB3xp67``, median), for 0.0019 to 0.0028 um2
       a picosecond, against 15.7 ps and 0.0049 um2 a picosecond for the
       ``BUFx2`` cells of release 1.0.1. With nothing else changed the hold
       cells fell from 10,296 to 7,598 and their area from 821.9 to
       498.4 um2. No path through a hold cell keeps less than +153.3 ps of
       setup at SS, against +105.0 ps for the ``BUFx2`` chains, both above
       the 88.9 ps guard.
     - ``runs/hold_recovery.rst``, Delay cells for hold repair;
       ``runs/hold_account.rst``, Release 1.1
   * - HB-3
     - The repair margins were round numbers: 25 ps before routing and in
       ``shift``, 40 ps more at the register files, 10 ps in the ECO stage,
       on an extraction with 12% more capacitance and with the layout tool's
       joint-input timing.
     - high
     - The layout tool's extractor reads partly filled neighbourhoods 0.84
       to 1.42 times OpenROAD's, and none of its options closes the gap.
       Joint-input timing put register-file hold 5.8 ps low on the median.
       The 34 ps at the register files was read without wires. At the
       endpoints that hold repair served, estimates read hold 4.6 ps better
       than the sign-off at the 95th percentile.
     - The flow extracts as the sign-off does, every stage times gate inputs
       one by one, and the margins follow the measured gaps: 5 ps before
       routing and in ``shift``, nothing extra at the register files, and
       1 ps and 52 ps in the ECO stage. Joint-input timing alone cost 177
       hold cells in a full run. The sign-off read setup and hold within
       0.1 ps of the flow's own figures, and hold at FF stays met in every
       mode with the constraints' 10 ps.
     - ``runs/correlation.rst``; sign-off ``slack`` of whole sign-off run 10
   * - HB-4
     - Scan inputs were the largest class of hold buffers.
     - medium
     - The chains were stitched in bands before the tree was built, so
       consecutive flops often sat on different leaves, and even a flop on
       the same leaf needed a buffer at the 25 ps margin.
     - The tree stage stitches the chains again along the leaves before
       hold repair: 10,028 of 10,369 links stay within a leaf, the chains
       keep 649 to 650 flops and two lockup latches, and the flop to flop
       distance fell from 29,748 to 16,911 um. At the new margins the scan
       inputs took 52 hold cells against 308 with the old order.
     - ``runs/hold_recovery.rst``, Scan order along the clock tree; ``make
       scan-shift``
   * - HB-5
     - The ECO stage put 83 hold buffers into the layout for one scan input
       0.4 ps short of its margin.
     - medium
     - Once it runs, the layout tool's hold repair also pads ends that meet
       the margin by a little, and the ECO session loaded the register
       files' extra 40 ps, so 44 register-file inputs with +50.9 ps or more
       looked short. The 83 stood one at each of 83 endpoints, 80 of them
       already within the margin.
     - The ECO stage loads no extra uncertainty and calls a hold repair that
       pads only the ends below its margin. On the routed database of
       release 1.0.1 the same pass then put one buffer.
     - ``runs/hold_account.rst``, The ECO's hold buffers; ``tools/README.rst``
   * - PW-1
     - The workload power was not split by group, and the share of
       registers behind a clock gate was not given.
     - medium
     - In release 1.0.1 the registers' clock pins and the clock tree took
       most of the standard cells' 23.41 mW. The word queues of the pack
       (2,560 entry registers) and the multiplexer's request queue (1,600)
       change only on a push, but their clocks ran every cycle that the
       lane's gate was open. The specification gives no rule for the lanes'
       gates (see M-1), and the RTL opens them while the front or the
       multiplexer is busy.
     - The queues take a clock of their own through an ``esm_cg`` gate on
       the root clock, with the lane gate's enable folded into its own, so
       that the tree keeps one level of gates at the taps. Equivalence of
       the synthesized netlist with the RTL and the bench pass. The standard
       cells' workload power fell from 23.41 mW to 17.95 mW. The two unit
       benches that instantiate the pack and the multiplexer alone do not
       connect the new clock inputs and fail.
     - ``runs/power_groups.rst``; sign-off ``power`` and ``equiv`` of whole
       sign-off run 10

Review of release 1.1
---------------------

A review of release 1.1 (commit 247bfc8, whole sign-off run 11) read its
records and ran no flow. Release 1.2 answers each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 20 7 22 24 22

   * - ID
     - Case
     - Severity
     - Cause found
     - Fix, or the reason for none
     - Covered by
   * - R11-1
     - The unit benches of the pack and the multiplexer failed on commit
       000c40d, unseen, since neither ran in CI.
     - medium
     - The gated queues gave ``esm_pack``, ``esm_word_queue`` and
       ``esm_ssm`` clock inputs that the benches left open, and
       ``back.f`` listed no ``esm_cg.v``.
     - The benches connect the inputs as the lane does, the back bench puts
       the multiplexer behind its gate, and both run in ``make ci``
       (18 of 18 and 142 of 142, about a minute together).
     - ``make unit-front``, ``make unit-back``; ``make ci``
   * - R11-2
     - Mutants fell from 27 to 26 of 30, and the survivors had no test.
     - medium
     - Survivor 1 needs a core reset of four cycles in the one cycle after a
       five-word end fill. Survivors 16, 17 and 94 change only the gated
       clocks, which no port shows. 2, 92 and 99 cannot be reached by any
       input that the specification allows.
     - Run ``end_fill_reset`` kills 1 in the sign-off's draw (27 of 30).
       The clock-mux bench counts gated clock edges and catches 16, 17 and
       94, but the sign-off's bench may not look inside the design, so they
       stay survivors of the draw. The reasons for 2, 92 and 99 are in the
       record.
     - ``runs/mutants.rst``, Tests for the survivors of the gated queues'
       draw; ``make bench-clocks``
   * - R11-3
     - The DRC draws reached 185 of the 247 windows on release 1.1.
     - medium
     - Each draw takes 50 windows, and the draw favours windows by their
       content.
     - Seeds chosen from a prediction of the windows that each seed takes,
       each draw's windows then mapped from its clips. Ten seeds reach all
       228 windows that hold logic cells on both layouts of release 1.2,
       and every draw passed. Five more reach all 247 on the base; on the
       change 12 windows with fill, tap or register files only are left,
       listed with what they hold.
     - ``runs/drc_windows.rst``, Release 1.2
   * - R11-4
     - The rate-switch run used one set of source phases, and its phase
       check would miss a merged pulse in which B rises during A's high
       phase.
     - medium
     - In the one set, the new source's first edge fell in the old source's
       low phase at three of the eight switches.
     - A second set puts the new source's edge inside the old source's high
       phase at every switch, by 0.12 to 0.75 ns, and a check fails on a
       mux-output high phase longer than the slower source's. A bench copy
       that opens the new gate early fails it, and only it.
     - ``make rate-switch``, ``make rate-switch-selftest``;
       ``runs/rate_switch.rst``, Phase set 2 and merged pulses

Review of the release 1.2 plan
------------------------------

The plan for release 1.2 was reviewed against the requirements, release 1.1
and the sign-off's notes on frozen layouts before work began, and changed as
stated.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER-1
     - Copying the changed registers' whole fan-in cones pulls in the read
       data's existing cones, several hundred cells against the spares.
     - high
     - The patch is a difference on the base netlist: next-state nets are
       kept and one term is ORed into each. It takes 3 registers and 18
       gates.
     - ``runs/metal_change.rst``, the spares used; sign-off ``equiv`` and
       ``rtl`` of the change
   * - ER-2
     - ``apb_pwdata[12]`` has no load in release 1.1, so a flag at bit 12
       could not be joined in M2 to M4.
     - high
     - ``COMMIT_DONE`` is ``STATUS`` bit 6 and its enable ``IRQ_ENABLE``
       bit 3, whose write data bits have port buffers in the base. The
       patch joins their buffered nets.
     - ``commit_done_clear`` and the patched bench on the final netlist
       (sign-off ``gatesim`` of the change); ``[frozen]``
   * - ER-3
     - The router moves neighbours and clock trunks on a routed database,
       and ``[frozen]`` without ``layers`` would not see it.
     - high
     - The changed nets are routed in a scratch session with every other
       net held as special wiring and spliced into the patched DEF.
       ``[frozen]`` holds M5 to M9 and V4 to V8, and the mask comparison
       M1 as drawn.
     - sign-off ``frozen`` of the change; ``make eco-masks``; ``make
       eco-clocks``
   * - ER-4
     - Spare flops with a tied clock would stop a chain, and a new register
       stitched at the nearest point could sit between two trees.
     - high
     - Spares are skipped by ordering, stitching and the chain checks and
       counted apart. The new registers join chain 15 between two ``pclk``
       flops, on the first one's clock net.
     - ``make scan-shift`` and ``make eco-scan-shift``; ``make place-check``
   * - ER-5
     - A commit that completes while ``presetn`` alone is asserted would
       never set the flag.
     - medium
     - The previous pending state resets at power-on only and updates while
       ``presetn`` is released, so the flag sets after release.
     - ``commit_done_presetn``, ``commit_done_presetn_irq``

Release 1.2
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 24 40 31

   * - ID
     - Part
     - Result
     - Covered by
   * - SP-1
     - Spare groups in the base
     - 58 groups of 18 cells, 1,044 cells and 125.2 um2 (1.49% of the cell
       area), every register within 14.8 um of a group and 14.4 um of a
       spare flop, starting utilization 48.48%. Every limit and target of
       release 1.1 holds on the base.
     - ``runs/spares.rst``; ``make spare-reach``; sign-off of
       ``sapele_esm``
   * - EC-1
     - ``COMMIT_DONE`` and its enable
     - Written into the interface's register table and requests that meet,
       marked as the design after the ECO of release 1.2; eight bench runs
       from that text pass on the patched RTL, and each fails on the RTL
       without the change.
     - ``make eco-bench``, ``make eco-bench-selftest``
   * - EC-2
     - The patches in ``eco/``
     - ``make eco-sources`` applies ``eco/rtl.patch`` and ``eco/tb.patch``
       to copies, and ``make ci`` runs the patched bench on the patched RTL.
     - ``make eco-bench`` in ``make ci``
   * - EC-3
     - The stage on the base's final database
     - Base SHA-256 checked, 21 spares mapped, 47 nets routed on M2 to M4 in
       a scratch session, no rule marker after the splice, every mode timed
       at SS and FF with nothing to repair.
     - ``make eco-layout``; ``runs/metal_change.rst``
   * - EC-4
     - The change's sign-off
     - ``signoff/sapele_esm_eco.toml`` with ``[frozen]`` and goals of no
       cell added, removed or moved; scan shift, the rate-switch run and
       clock insertion against the base in ``make signoff``.
     - sign-off of ``sapele_esm_eco``; ``make eco-clocks``,
       ``eco-scan-shift``, ``eco-rate-switch``
   * - EC-5
     - How to make the next change
     - Integration notes, Metal-only changes: inputs, steps, layers, limits
       and the free spares by kind and region.
     - ``make spare-table``
   * - R12-1
     - The bench's APB monitor wanted ``apb_irq`` low one cycle before the
       flags clear in ``presetn``
     - Found by ``commit_done_presetn_irq``, the first run to enter
       ``presetn`` with a flag set and enabled; release 1.1 behaves the
       same with ``SWITCH_DONE``. The specification now says when
       ``apb_irq`` falls, and the monitor waits for the third edge. A copy
       of the RTL whose interrupt falls one cycle later fails it.
     - ``commit_done_presetn_irq``; record "Mutants", the monitor
   * - R12-2
     - The ``[frozen]`` check counts a V1 via on M1
     - Every new pin connection lands a via on an M1 pin, so M1 in
       ``layers`` fails the change (43 vias). ``layers`` holds M5 to M9 and
       V4 to V8, and the mask comparison shows M1 unchanged as drawn.
     - ``runs/metal_change.rst``, Frozen layers; ``make eco-masks``,
       ``make eco-masks-selftest``
   * - R12-3
     - The rate-switch bench failed on the changed layout
     - The bench reads ``STATUS`` after each resume with every bit compared,
       and the commit at the start of its run now sets ``COMMIT_DONE``.
       The change's test patch had not covered that bench, and the first
       release run of 1.2 (whole sign-off run 12) failed there. The patch now
       gives the bench the flag, which it expects after the commit and
       clears; on the base's netlist the patched bench fails at the flag.
     - ``make eco-rate-switch``; ``runs/signoff_whole.rst``, Twelfth run

Review of release 1.2
---------------------

A review of release 1.2 (commit c0f0e27, whole sign-off run 13) read its
README, the records of the metal-only change, the spares, the mutants and the
run, the change's sign-off configuration and RTL patch and the layout picture.
No flow was run for it.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RL12-1
     - The branch that sets M3's last flag for an empty last step loaded
       after the word before it has left M2 is reached by no input at the
       block's pins, and coverage finds its lines unreached (mutant 92).
     - low
     - Kept. The specification derives that the lane loads such a step at
       least five cycles before that word can issue (seven at 8 samples a
       cycle), because the word holds end-fill bits of substream 0. The
       multiplexer's own ports allow a later step, and its unit bench
       fails without the branch.
     - Specification, Multiplexer and output FIFO, Last flag; ``make
       unit-back``, test ``late_last_step``
   * - RL12-2
     - The first-word guard on the output FIFO's slice-size record never
       acts in the lane, since four first words span at least 67 words
       against the 65 that the FIFO and its output stage hold (mutant 2).
     - low
     - Four entries and the guard kept. The lane needs three entries at 8
       and at 12 samples a cycle, and the Gray-coded pointers round this to
       four. Slices of step -1 alone at the multiplexer's ports fill the
       record, with one word of margin without the guard.
     - Specification, Multiplexer and output FIFO, Slice-size record;
       ``make unit-back``, test ``full_record``

Review of the release 2.0 plan
------------------------------

The plan for the 1.35 GHz grade was reviewed against the requirements,
release 1.2 and the sign-off's notes on benches, power and limits before
work began, and changed as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GR-1
     - The top-level bench derived ``lnk_a``, ``lnk_b`` and ``pclk`` from
       the core period, so at 0.7407 ns no run would apply the stated 2.0 ns
       link and the power workload would run the link faster than its
       constraints.
     - high
     - The grade has its own design description, ``design_1350.json``,
       written from ``design.json`` with the grade's core periods. The bench
       takes the core period from ``+period_ns`` and keeps the link and
       ``pclk`` at their own periods.
     - Sign-off of ``sapele_esm_1350``: ``bench`` (each period applied),
       ``bench_block_cycles`` 6, ``power`` at 740.7 ps; ``make
       design-grade-check`` in ``make ci``
   * - GR-2
     - The rate-switch bench offsets ``clk_a`` by +50 and +60 ppm, so a
       pulse limit of 370.4 ps fails on the first pulse.
     - medium
     - The limit is half of the faster source's period rounded down,
       370.3 ps for the core and 1,000 ps for the link at 1.35 GHz.
     - ``make rate-switch`` (1.35 GHz) and ``make rate-switch-1125`` on the
       routed netlist, and their selftests at each grade's limits
   * - GR-3
     - ``make ci`` applied release 1.2's patches, which fail on a folded
       tree, and ``make signoff`` stopped at the change's base SHA-256.
     - medium
     - The patches, the base SHA-256, the layout patch and the change's
       configuration left the project, and the change left ``make ci`` and
       ``make signoff``. The stage's scripts stay in ``eco/``.
     - CI on the folded tree; the release run's ``make signoff``
   * - GR-4
     - The stage budget left out skew and the register files' derate.
     - medium
     - About 550 ps of logic a stage and about 370 ps after a register
       file read.
     - Routed timing of the grade in ``high`` at SS, worst classes in
       ``runs/grade_1350.rst``
   * - GR-5
     - 1.5% more cells before placement would break the place check's 48%
       within one point.
     - medium
     - The grade's netlist may grow by at most 113 um2 before placement;
       timing closes with thresholds and sizing in repair.
     - ``make place-check`` on the grade's first synthesis and in every
       release run; ``runs/grade_1350.rst``, First placement

Release 2.0
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 24 40 31

   * - ID
     - Part
     - Result
     - Covered by
   * - FD-1
     - The commit-done flag in the RTL
     - Release 1.2's RTL and test patches are applied to ``rtl/`` and
       ``tb/``, and the eight commit-done runs are in the design
       description's list. The interface describes ``COMMIT_DONE`` and its
       enable as part of the register map. The reference model covers no
       register and needed no change. The change's patches, layout patch,
       base SHA-256 and configuration left the project, and the change left
       ``make ci`` and ``make signoff``; the stage's scripts stay in
       ``eco/``, and a change names its own runs there.
     - ``bench`` and ``gatesim`` of both configurations; CI; integration
       notes, Commit-done flag and Metal-only changes
   * - SG-1
     - The grade's constraints and configuration
     - ``constraints/sapele_esm_1350_{high,low,shift}.sdc`` set the grade
       and read the same sources as the 1.125 GHz files. The core periods,
       the 3% setup uncertainty (22.2 and 44.4 ps) and the residual ports'
       45% follow the grade; the crossing bound is derived as 90% of the
       ``clk_a`` period rounded down to 10 ps (800 and 660 ps).
       ``signoff/sapele_esm_1350.toml`` includes the locked limits and
       reads ``design_1350.json``; both configurations share
       ``signoff/sapele_esm_layout.toml``. The layout is built against the
       1.35 GHz constraints.
     - ``sdc``, ``constrained`` and ``exceptions`` of both configurations;
       the place checks in all six modes and the flow's
   * - SG-2
     - The grade's first placement
     - Folded RTL synthesized at the grade and placed on release 1.2's die
       with its pins and spare groups: 48.71% starting utilization, the
       netlist 56 um2 over release 1.2 against the budget of 113 um2, and
       the setup endpoints in ``high`` at SS by class.
     - ``runs/grade_1350.rst``, First placement; ``make endpoint-classes``
   * - SG-3
     - RTL changes at the cause
     - The pack's offset loop keeps the addition of a registered length and
       a select from a register, with the fill decided a cycle ahead; the
       residual input's flags are registers and no counter is fed from a
       port. The latency to the balance FIFO stays at 10 cycles.
     - Equivalence, ``bench``, unit benches, clock-mux bench and mutants;
       ``runs/grade_1350.rst``, RTL change at the cause
   * - SG-4
     - The flow at the grade
     - Same die, pins and spare groups (58 kept within 0.63 um, two added
       for reach), starting utilization 48.75%. Setup repair takes LVT and
       sizing first and SLVT only for what is left: SLVT 1.77%, hold cells
       1,615 of 55,544 (2.9%), core insertion at most 286.0 ps and skew
       30.4 ps at both rates, setup +77.4 ps at 1.35 GHz and +154.4 ps at
       1.125 GHz in ``high`` at SS, hold +7.4 ps. The scan reordering after
       the tree had rewired a buffer that repair shared with logic; the
       sign-off's ``equiv`` and ``rtl`` found it, and the search for a
       chain's end now stops at such a buffer.
     - ``runs/grade_1350.rst``, Threshold plan; ``make place-check``,
       ``make design-figures``, ``make signoff-clocks``, ``make
       hold-account``
   * - SG-5
     - Benches at the grade's clocks
     - The top-level bench takes each clock's period, and the workload
       measures 6 cycles a block at each grade. The rate-switch bench takes
       the grade's periods and limits and passed on the routed netlist for
       both grades (shortest phases 370.4 and 1,000.1 ps at 1.35 GHz,
       switches within 4.99 cycles, words exact), each check seen failing
       on its bad input at the grade's limits. Mutants 27 of 30 and 17 of
       20 at both grades.
     - ``bench`` and ``power`` of ``sapele_esm_1350``; ``make
       rate-switch``, ``make rate-switch-1125`` and their selftests
   * - SG-6
     - The grade as a drop-in
     - Release 1.2's pin table is generated from its base layout and
       committed; the comparison holds the outline and every pin exactly,
       and fails on a pin moved by a track or put on another layer.
     - ``make pin-compare`` in ``make signoff``; ``make
       pin-compare-selftest``
   * - SG-7
     - Power and drop at the grade
     - Standard cells 21.32 mW against release 1.2's 18.01 mW (+18.4%),
       split by group and threshold; the clock network is 78.3% of the
       increase, not the 20% expected, since it was 77% of release 1.2's
       standard-cell power. Static drop 1.29% VDD and 2.08% VSS with the
       macros at 1.8 and 1.2 mW.
     - ``power`` and ``ir`` of ``sapele_esm_1350``; ``make power-groups``
       and the comparison; ``runs/power_grade.rst``
   * - SG-8
     - Hand-off views for both grades
     - One GDS, LEF, netlist and SPEF; an SDC for each grade and mode and
       a Liberty view for each grade, mode and corner; the insertion per
       domain and mode for both grades; the integration notes say which
       files serve which grade and what the SoC changes for 1.35 GHz. In
       runs 14 and 15 the 18 views agree with the netlist within 0.9 ps in setup
       and 3.2 ps in hold.
     - ``make handoff``, ``make handoff-check``, ``make
       handoff-check-selftest``; integration notes, Speed grades
   * - R20-1
     - Scan reordering rewired a buffer that repair shared with logic
     - The search for a chain's end walked back from ``scan_out`` through a
       slew buffer that also fed the functional loads of the last flop, and
       moved the buffer's input to the new last flop. Scan shift passed;
       the sign-off's ``equiv`` and ``rtl`` failed at one register of the
       pack's word queue. The search now stops at a buffer whose output
       feeds other loads.
     - Sign-off ``equiv`` and ``rtl``; ``runs/grade_1350.rst``, Scan
       reordering
   * - R20-2
     - DRC draws on the new layout
     - The seeds that reached every window with logic on release 1.2 take
       other windows on this layout. Twenty-seven seeded draws, chosen from
       257 survey runs, and the default draw passed with no marker and reach
       all 228 windows with logic. The last, (18,7), came up in one survey
       (seed 408); until then the project's own run of the platform's deck
       stood in for it, which passed, and fails on an injected sliver.
     - ``runs/drc_windows.rst``, Release 2.0; ``drc_windows.py cells``,
       ``drc_windows.py deck``

Release 2.1
-----------

Release 2.1 gates each register-file clock pin and trims the clock trees on
release 2.0's die, pins, floorplan and spare groups. The plan's review
(RC-1 to RC-4) and the findings of the review of release 2.0 (RL20-1,
RL20-2) stand beside the items of the release itself. Figures of the
working tree name its runs in ``runs/README.rst`` (rf-route-1 to
rf-route-3), and those of the release name whole sign-off run 16.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PB-1
     - Every relative target of the release needs release 2.0's power
       split at both grades; only the 1.35 GHz split was recorded.
     - medium
     - ``make power-groups`` on whole sign-off run 15's layout and
       outputs (commit 6292328) for each grade, with its own activity and
       limits: 107.60 mW at 1.35 GHz (register files 69.47 mW Liberty and
       16.80 mW stated, standard cells 21.32 mW, tree 6.78 mW without the
       20 register-file drivers) and 90.85 mW at 1.125 GHz (58.56, 14.00,
       18.31 and 5.78 mW).
     - ``runs/power_groups.rst``, Release 2.1
   * - CG-1
     - Every register-file clock pin runs ungated, and the kit's model
       charges 1.345 pJ on every edge whatever the enables hold.
     - high
     - An ``esm_cg`` inside each wrapper drives ``wclk`` from the write
       enable and ``rclk`` from the read enable; ``wen_in`` and ``ren_in``
       stay connected and the test enables are low in every mode. The
       specification states the enables, the read data while gated and the
       test enable in shift, and the integration notes carry each gate's
       arrival and lead.
     - Sign-off ``bench``, ``equiv``, ``rtl`` and ``gatesim`` of both
       grades; ``make xprop``; the wrapper's edge assertion in every bench
       run; specification, Register-file clock gates
   * - CG-2
     - The balance FIFOs' read gate takes the multiplexer's combinational
       ``read`` with the gate's lead on the macro pin less.
     - medium
     - No fallback was needed: the read gates' enables keep +236.7 ps of
       setup at 1.35 GHz in ``high`` at SS on the first routed layout
       (rf-route-1), with no LVT or sizing for them. The registered enable
       a cycle ahead was therefore not built and adds no open cycle.
     - Sign-off ``slack`` of ``sapele_esm_1350`` (the gates' ``ENA`` checks)
   * - CG-3
     - The trunk step would take the new gates for lane gates and move them
       to the taps (RC-2).
     - medium
     - The layout finds the 20 gates by their wrapper, places each 2 um out
       from its macro's pin with no buffer behind it, and joins the 18 core
       gates to their taps after the leaves; the two link read gates are
       sinks of the link tree. The gates are sized to ``ICGx4``, which
       brought the lead from 74 to about 50 ps at SS and the hold buffers
       from 2,114 to 1,367.
     - ``make signoff-clocks`` (insertion and skew with every register-file
       pin behind its gate, gate table, fails unless 20 gates are timed);
       floorplan, Clock trees
   * - CG-4
     - No bench checks the gates against the specification.
     - medium
     - ``tb/unit/regfile_gates_tb.sv`` counts each macro's clock edges
       cycle by cycle against its enable and checks the read data against a
       reference; ``make unit-regfile`` also builds three faulty wrappers
       (gates held open, held closed, enable a cycle late) and fails unless
       each fails.
     - ``make unit-regfile`` in ``make ci``; the locked top-level bench at
       both grades (``stalls`` and ``slow_link`` included,
       ``bench_block_cycles`` 6)
   * - CT-1
     - The tree's buffers and inverters drew 7.16 mW at 1.35 GHz, a third
       of the standard cells, with every core level loaded to at most 8.4%
       of its cells' limit.
     - medium
     - Smaller cells where the reading showed drive to spare: trunk
       ``BUFx12f``, tap buffers ``BUFx4``, leaf roots ``BUFx8``, leaves
       ``BUFx4`` and ``BUFx6f``. The group without the register-file drivers
       went from 6.78 to 5.67 mW (83.6%) in the first attempt; skew 38.8 ps,
       insertion at most 302.6 ps, setup +71.3 ps at 1.35 GHz. The leaf skew
       bound stays at 40 ps, since the reading could not predict its saving.
     - ``make power-groups`` and ``make power-compare``; ``runs/clock_tree_power.rst``
   * - RC-1
     - A fallback enable registered from ``has_word`` and room would miss a
       word written or a slot freed in the cycle before the read.
     - high
     - The direct enable closed, so no registered enable exists. The
       wrapper asserts that the macro sees an edge exactly where its enable
       is high, which a late or missing edge breaks.
     - The locked bench's ``stalls`` and ``slow_link`` runs; the wrapper
       assertion in every run; ``make unit-regfile`` (enable a cycle late
       fails)
   * - RC-2
     - The trunk step would copy the register-file gates to taps with a
       buffer behind them, doubling the lead.
     - medium
     - As CG-3.
     - ``make signoff-clocks``, gate table; sign-off ``slack`` on each
       gate's enable
   * - RC-3
     - Moving the 20 register-file drivers from the tree group to the
       gates' group would count for half of the tree target with no change
       to the tree.
     - medium
     - The tree target leaves out every cell that drives a register-file
       clock pin; in release 2.0 these are 18 ``BUFx4`` and two link-tree
       ``BUFx12f`` (0.38 mW at 1.35 GHz).
     - ``make power-compare`` of both grades against release 2.0, with the
       excluded cells listed
   * - RC-4
     - The 1.125 GHz split in the plan is release 1.2's.
     - low
     - As PB-1.
     - ``runs/power_groups.rst``, Release 2.1
   * - RL20-1
     - The reset inputs' 800 ps bound exceeds the 740.7 ps period at
       1.35 GHz while the crossings' bound follows the grade.
     - low
     - The bound stays, with its reason in the constraint and the
       integration notes: a reset meets only two-flop synchronizers, which
       take it at any point of a cycle, and the bound keeps the spread
       between them far below the four cycles of the slowest clock for which
       a reset is held.
     - Sign-off ``sdc``, ``constrained`` and ``exceptions``; integration
       notes, Bounds without clock latency
   * - RL20-2
     - The README gave CI as about 15 minutes against 23 to 26 measured.
     - low
     - The README gives the measured time: 19 minutes for ``bash .ci/run``
       in a clean clone of commit 2997583 (the release's code, with the unit
       bench of the register-file wrappers added to ``make ci``), 14 steps
       passed, against CI's limit of three hours.
     - ``bash .ci/run`` in a clean clone with an empty HOME

Release 2.2
-----------

Release 2.2 repairs three faults of release 2.1's RTL (RL21-1 to RL21-3) and
closes nine places where the documents left the behaviour open or stated it
wrongly (DC-1 to DC-9). The RTL change was laid out again from the same
scripts on release 2.1's die, pins and floorplan, and signed off by whole
sign-off run 17. ``runs/repairs_2_2.rst`` has each fault's cause and its runs
before and after.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RL21-1
     - A ``RATE`` write set up in the pclk cycle in which a switch completes
       completes without ``apb_pslverr`` and queues a second switch, and a
       ``STATUS`` read in that cycle shows neither ``SWITCH_BUSY`` nor
       ``PAUSED``.
     - high
     - ``SWITCH_BUSY``, for ``STATUS`` and for the ``RATE`` refusal, also
       covers the completion cycle, so every cycle from the switch-starting
       write to ``RESUME`` shows ``SWITCH_BUSY`` or ``PAUSED``. Interface,
       ``STATUS`` and Requests that meet.
     - ``+test=switch_end_rate_write`` (second extra bench list and ``make
       bench``); fails on release 2.1's RTL
   * - RL21-2
     - An APB transfer set up at the first pclk edge that samples
       ``presetn`` high completes without an error and is lost, since the
       response registers are held by the synchronized reset.
     - high
     - The response registers take no reset. A transfer whose access phase
       is out of reset takes effect, and an access phase in reset completes
       with ``apb_pslverr``, writes nothing and reads 0. Interface, Requests
       that meet.
     - ``+test=presetn_first_access`` (second extra bench list and ``make
       bench``); fails on release 2.1's RTL
   * - RL21-3
     - The register-file wrappers' edge checks fail at every edge after a
       proper power-on from a random start state, and never check in a
       four-state run.
     - medium
     - Each side compares, at each source edge, whether the pin rose since
       the previous source edge with the enable at that edge, with a hold-off
       of two edges and no reset. Specification, Resets and Register-file
       clock gates.
     - ``make unit-regfile`` (random-start runs, and the three faulty gates);
       ``make bench-any-start``; both fail on release 2.1's wrappers
   * - DC-1
     - The specification set no lowest ``pclk`` frequency, while an event
       toggle held for 32 source cycles can flip back between two ``pclk``
       edges below about 42 MHz.
     - medium
     - ``pclk`` runs at 50 to 100 MHz, with the reason, in the specification
       (Clocks and modes) and the integration notes (Clocks).
     - Document change
   * - DC-2
     - When a slice stops being in progress for the loading of a commit was
       not stated.
     - low
     - A slice is in progress from its start beat until its ``3N``-th beat is
       taken (specification, Configuration; interface, Requests that meet).
     - Document change
   * - DC-3
     - A cut slice that had already sent ``W`` or more words had no stated
       end.
     - low
     - It ends with one zero word that carries ``dsi*_last`` (specification,
       Resets).
     - Document change
   * - DC-4
     - ``core_rst_n`` or ``link_rst_n`` with ``presetn`` alone at the low
       rate fell between power-on and a reset of one domain.
     - medium
     - ``presetn`` is asserted alone or together with both other resets
       (specification and integration notes, Resets).
     - Document change
   * - DC-5
     - Writes to read-only registers had no stated outcome.
     - low
     - They complete without ``apb_pslverr`` and change nothing (interface,
       Registers).
     - Document change
   * - DC-6
     - The range check of ``BPP`` and ``SLICE`` did not say which value it
       judges.
     - low
     - The value after the byte strobes (interface, Requests that meet).
     - Document change
   * - DC-7
     - Two rows of Requests that meet both applied to a ``RATE`` write of the
       requested value during a switch.
     - low
     - The refusal applies whatever the value and strobes, and "no effect"
       only outside a switch or pause.
     - Document change; ``+test=switch_end_rate_write`` writes both kinds
   * - DC-8
     - Whether ``res*_valid`` may fall before its beat is taken was not
       stated.
     - low
     - It may (interface, Ports).
     - Document change
   * - DC-9
     - ``RATE`` "reads the rate in use" while the two muxes switch at
       different times.
     - low
     - It reads the core mux's source in use (``CORE_RATE``).
     - Document change
