Own sign-off checks
===================

Three checks of the project's own stand beside the sign-off command, each with
a make target in ``signoff.mk``. They ran on the routed layout in
``build/flow``. ``make
own-checks-selftest`` breaks a copy of each check's input and passes only if
every check fails on its copy.

Scan shift
----------

``make scan-shift`` traces every chain of ``build/flow/final.v`` from
``scan_in`` to ``scan_out`` and counts its flops, lockup latches and
inversions. The simulator then runs the netlist on the kit's cell models
without timing, with ``scan_mode`` and ``scan_en`` at 1, all resets inactive
and the functional clocks held low. Each chain takes alternating bits and then
a single one at its own offset, two times the longest chain plus 40 cycles in
all. A chain passes when one length and one polarity fit every known bit at its
output, and when these equal the traced ones. Every chain must hold within one
flop of an even share of the scan flops, and all scan flops must shift.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Lockup latches
     - Output inverted
     - Verdict
   * - 0 to 6, 8 to 14
     - 653
     - none
     - yes
     - pass
   * - 7
     - 654
     - none
     - no
     - pass
   * - 15
     - 654
     - 2
     - no
     - pass

All 10,450 scan flops shift. The two latches on chain 15 hold during the high
phase of the tree they leave, so they add no stage and the chain's length is
its flop count.

Four-state run of the RTL
-------------------------

``make xprop`` runs the RTL with the register-file models and the kit's
models of the clock gate and OR3 cells, with all five clock inputs running at
unrelated phases. The three resets are asserted together for 120 ns, and then
each alone for 120 ns. From the release of the first reset on, every control
output of the top is sampled on each falling edge of ``clk_a`` and must be 0
or 1.

.. list-table::
   :header-rows: 1

   * - Reset
     - Samples
     - Unknown outputs
   * - power-on
     - 400
     - none
   * - ``core_rst_n``
     - 534
     - none
   * - ``link_rst_n``
     - 534
     - none
   * - ``presetn``
     - 534
     - none

An ``if`` on an unknown condition takes its ``else`` branch in the RTL, so an
unknown reset in the first cycles can still clear a register. A register whose
reset is removed is seen only where its unknown value reaches an output
through logic that keeps it. Without the reset of ``valid_q`` in
``esm_link_out`` the run still passes, because the first edge of the unknown
synchronized reset clears the register.

Design figures
--------------

``make design-figures`` reads ``final.def`` and reuses the DEF reader and the
outline, utilization and chain checks of ``scripts/check_floorplan.py``. The
starting utilization is that of the floorplan, cells after the scan swap and
macros over the core, as the floorplan stage computes it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Value
     - Verdict
   * - SLVT share of standard cells, without fill and tap cells
     - at most 28 %
     - 1.58 % (986 of 62,303)
     - pass
   * - Die outline
     - 1.5 +- 0.02, long side east-west
     - 183.49 x 122.31 um, 1.500
     - pass
   * - Starting utilization
     - 48 +- 1 %
     - 47.95 %
     - pass
   * - Scan chains
     - 16, lengths within 10 %
     - 653 to 654 flops
     - pass

The placed design holds 49.12 % of the core, with the buffers that placement
repair adds. The check prints this figure and does not judge it.

Broken inputs
-------------

.. list-table::
   :header-rows: 1

   * - Check
     - Broken copy
     - Result
   * - Scan shift
     - netlist with the 100th ``SI`` pin tied low
     - fails, chain 14 breaks after 432 flops and fits no length
   * - Scan shift
     - netlist with the ``SI`` pins of the 100th and 6,000th scan flops swapped
     - fails, chains 14 and 15 break and fit no length
   * - Four-state run
     - ``esm_res_in.v`` with the reset of ``beat_valid_q`` removed
     - fails, ``res0_ready`` and ``res1_ready`` unknown after every reset
   * - Design figures
     - DEF with the RVT ``AO32x1``, ``INVx1`` and ``BUFx2`` cells renamed to SLVT
     - fails, SLVT share 47.60 %

Start-state runs
----------------

The runs ``start_ones`` and ``start_zeros`` start every variable of the RTL
and the bench at all ones or all zeros, through the simulator's start-state
plusarg, and fail when the bench does not find its own start value. They stay
in the sign-off's second bench list (``[[extra_bench]]``), which counts for
coverage and mutants, and ``make bench`` runs them, but a release does not.
The sign-off's gate-level check gives every run of design.json its own start
state after the run's plusargs, where the later one wins, so these two runs
cannot start from theirs there. With both runs in design.json, the check on
the synthesized netlist (so-gate) failed them from all three random starts and
``start_zeros`` also from all ones:

.. code-block:: text

   fail synth/test=start_ones,slow_link,equal_clocks,verilator+rand+reset+1: fails from seed1, seed2, seed3: BENCH FAIL variables start at 62, not ff at 0.000 ns
   fail synth/test=start_zeros,slow_core,verilator+rand+reset+0: fails from seed1, seed2, seed3, ones: BENCH FAIL variables start at 62, not 00 at 0.000 ns

The mutant check places its start state before a run's plusargs, as its
command lines show, and both runs pass in the coverage check, so there they
start from their own.

Not run
-------

The ``signoff`` target ran once with the GDS up to date and only the
four-state run and the design figures as its steps, and once more with the
broken DEF, where it failed on the SLVT share and went on to the end. The
sign-off command and the routed clock report were not run from it, and its
first full run is still to come.
