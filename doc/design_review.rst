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
