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
