Rate switch on the routed netlist
=================================

``make rate-switch`` runs both clock muxes through high-to-low and
low-to-high switches on the routed netlist, while both lanes stream slices,
and judges the mux outputs, the switch times and every word on the two links.
``make signoff`` runs it after the scan shift, and
``make rate-switch-selftest`` shows each of its checks failing on a bad input.

Netlist and bench
-----------------

The netlist is written from ``build/flow/final.odb`` in a layout session, with
``write_verilog -remove_cells`` naming every tap, fill and decap master of the
database (30 masters). It holds 63,407 instances: the scan flops, the clock
tree buffers, the clock gates, the mux cells and the ten register files. The
database of this run (sha256 ``fb1270714d05e362...``) was built from the
sources of commit 2b883d7, whose stage stamps it matches, and the netlist
written from it has sha256 ``e9df1730d3957919...``.

The bench ``tb/rate_switch/rate_switch_tb.sv`` drives the ports as the
interface description gives them, with ``scan_en`` and ``scan_mode`` at 0 and
``scan_clk`` held low. Each lane's upstream offers a beat in every cycle and
each DSI model takes a word in every cycle, so the core sets the rate, as in
the workload. The case is ``tests/cases/workload_8bpp`` (three slices of
128x16 pixels at 8 bpp, written by ``model/gen_cases.py``), sent twice on each
lane: six slices and 1,536 expected words a lane. Slices 2 and 5, which no
switch touches, took 6.00 ``clk_a`` cycles a block on both lanes. The run took
7,870 ``clk_a`` cycles against a bound of 50,000.

Every source runs at its nominal period with an offset of its own and a start
of its own, so that the handshakes of the four switches meet different phases:

.. list-table::
   :header-rows: 1

   * - Source
     - Nominal period (ns)
     - Offset (ppm)
     - Period in the run (ns)
     - First rising edge (ns)
   * - ``clk_a``
     - 0.8889
     - +50
     - 0.888944
     - 0.300
   * - ``clk_b``
     - 1.7778
     - -250
     - 1.777356
     - 0.517
   * - ``lnk_a``
     - 2.0
     - +120
     - 2.000240
     - 0.931
   * - ``lnk_b``
     - 4.0
     - -300
     - 3.998800
     - 1.213
   * - ``pclk``
     - 10.0
     - -400
     - 9.996000
     - 2.459

``clk_a`` and ``lnk_a`` run slow, so that their own phases stay above the
phase limits of the two muxes.

Each switch follows the register sequence of the interface: a write of
``RATE``, a wait for ``apb_irq`` with the switch-done enable set, a read of
``STATUS`` (``SWITCH_DONE``, ``PAUSED`` and both rate bits) and ``RATE``, the
neighbour models moved to the new clocks, a ``RESUME`` write and a write that
clears ``SWITCH_DONE``. The rate is written once both upstreams have passed a
given block of a slice, and the bench fails the run unless both links are then
inside the same slice:

.. list-table::
   :header-rows: 1

   * - Switch
     - Rate written
     - Block of 128 (lane 0, lane 1)
     - Link word of 256 (lane 0, lane 1)
     - Interrupt after the write
   * - 0, slice 0
     - low
     - 61, 61
     - 83, 88
     - 69 ns
   * - 1, slice 1
     - high
     - 70, 70
     - 103, 103
     - 69 ns
   * - 2, slice 3
     - low
     - 46, 46
     - 54, 57
     - 69 ns
   * - 3, slice 4
     - high
     - 90, 90
     - 140, 142
     - 69 ns

Races in the zero-delay run
---------------------------

Without delays, a flop at the end of a deep clock branch could see data that a
flop on a short branch has already updated at the same edge. The run avoids
this by replacing every flop and latch of the kit with a model whose output
moves 10 ps after its clock edge. ``scripts/rate_switch.py`` writes these
models at run time from the kit's port lists. The clock gates, the OR3 cells
and all combinational cells keep the kit's models with no delay, so every clock
edge has reached every flop before any flop output moves, and an enable that a
flop changes reaches a clock gate's latch after the latch has closed on the
rising edge, as in silicon. Nothing between a gate's enable and a mux output
is delayed or filtered, so a pulse of any width, down to zero, reaches the
phase check. The overlap below shows this on both muxes.

The same run with the kit's own flop models, and with the clock-to-output delay
set to 0 in the replacement models, passed all three checks in this simulator
with the same phases and words, and with each switch time 10 ps longer because
the select register then moves at its clock edge. The race was therefore not
seen here. The delay is kept so that the result does not rest on the order in
which a simulator handles events at one instant.

Results
-------

The phases are measured at the output of ``u_core_mux.u_or`` and
``u_link_mux.u_or`` from the release of the power-on resets to the end of the
run, the four switches included:

.. list-table::
   :header-rows: 1

   * - Mux
     - Phases
     - Shortest high (ps)
     - Shortest low (ps)
     - Limit (ps)
     - Verdict
   * - core
     - 11,428
     - 444.5
     - 444.5
     - 444.4
     - pass
   * - link
     - 5,060
     - 1,000.1
     - 1,000.1
     - 1,000.0
     - pass

The shortest phases are the half periods of ``clk_a`` and ``lnk_a`` in the
run, so no switch shortened a phase.

A switch is timed as the specification defines it, from the change of the
select register to the falling edge of the mux output that ends the first full
pulse of the new source:

.. list-table::
   :header-rows: 1

   * - Switch
     - Mux
     - Direction
     - Time (ns)
     - Cycles of the slower source
     - Limit
   * - 0
     - core
     - A to B
     - 8.864
     - 4.99
     - 8
   * - 0
     - link
     - A to B
     - 19.943
     - 4.99
     - 8
   * - 1
     - core
     - B to A
     - 8.036
     - 4.52
     - 8
   * - 1
     - link
     - B to A
     - 17.705
     - 4.43
     - 8
   * - 2
     - core
     - A to B
     - 8.853
     - 4.98
     - 8
   * - 2
     - link
     - A to B
     - 16.684
     - 4.17
     - 8
   * - 3
     - core
     - B to A
     - 8.161
     - 4.59
     - 8
   * - 3
     - link
     - B to A
     - 17.124
     - 4.28
     - 8

The cycles are counted in the nominal period of ``clk_b`` (1.7778 ns) and
``lnk_b`` (4.0 ns). Two switches from A to B came within 0.01 cycle of five,
which is the largest time that the handshake allows. The specification said
4.5 before this run, and now gives five.

All 1,536 words of each lane were taken at ``dsi0_*`` and ``dsi1_*`` and were
equal, ``dsi*_last`` included, to the model's words, the four slices that span
a switch among them. No word was missing or extra.

.. code-block:: text

   phases core mux: shortest high 444.5 ps, shortest low 444.5 ps, limit 444.4 ps, 11428 phases
   phases link mux: shortest high 1000.1 ps, shortest low 1000.1 ps, limit 1000.0 ps, 5060 phases
   words lane 0 compared 1536 of 1536, 0 mismatches
   words lane 1 compared 1536 of 1536, 0 mismatches
   cycles clk_a 7870, limit 50000
   PASS rate switch: phases, switch times and words on both lanes

Bad inputs
----------

``make rate-switch-selftest`` runs the bench three more times, each with one
bad input, and passes only if each run fails the check that the input is for:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check
     - Result
   * - both enables of the core mux forced high for 20 ns, then both of the
       link mux for 40 ns, each started where source B rises inside a low
       phase of source A
     - phases
     - fails, shortest low phase 145.7 ps at the core mux and 246.6 ps at the
       link mux; words are corrupted too
   * - the core mux's A-closed synchronizer output held for 20 ns from the
       select change of the first switch
     - switch time
     - fails, 21.306 ns, 11.98 cycles of ``clk_b``
   * - bit 17 of the first word of lane 1 after the first resume flipped
       before the check
     - words
     - fails, one mismatch in slice 0, word 112

An overlap started where source B rises in a high phase of source A only
stretches the merged pulses, and no phase falls under the limit. A first
version of the bad input forced the core mux at such a phase, and its shortest
phase stayed at 444.5 ps, so the force now waits for a rising edge of B in the
middle of a low phase of A.

Run time
--------

The simulator ran every run, and no other simulator was needed.

.. list-table::
   :header-rows: 1

   * - Target
     - Wall time
     - Peak memory
   * - ``make rate-switch``, netlist written again
     - 4.8 to 12.9 s
     - 724 MB
   * - ``make rate-switch-selftest``
     - 14.2 to 17.3 s
     - 684 MB

The times are the range over two runs of each on a shared machine, and the
simulation alone took 3 s and 271 MB.

Not covered
-----------

- One set of phases and offsets. Each mux met four handshakes, and no sweep
  of the start phases or of larger offsets was run.
- Cell and wire delays. The clock tree has no insertion delay or skew, the
  synchronizers never go metastable, and a narrow pulse is judged at the width
  that zero-delay logic gives it, not at what the OR3 cell would pass.
- Power-on. The checks start at the release of the resets, and the run leaves
  power-on on source A, so the known overlap at a power-on with source B in
  use is not reached.
- Resets during a switch or a pause, a stalled link, upstream gaps, scan mode
  and the ``pclk`` mux. The RTL bench covers the first three.
- Clocks below their nominal frequency, and 12 samples per cycle.
- Only the layout in ``build/flow`` at the time of this record. The target
  reads whatever ``final.odb`` is there and has to be run again on a new
  layout.

On the layout of the review's RTL
---------------------------------

Whole sign-off run 7 (a clean clone of commit 5bede65, whose clock mux waits
in power-on for B's report from within its own power-on) ran ``make
rate-switch`` on its routed netlist of 63,124 instances. Switch times,
shortest phases and words came out as in the table above, 7,870 ``clk_a``
cycles in all, and all three checks passed.

In the clean clone of release 1.0 (commit 71650dd), after its whole sign-off
(run 8), ``make rate-switch`` passed with the figures of run 7, and ``make
rate-switch-selftest`` failed each check on its bad input: the forced overlap
left a low phase of 299.1 ps at the core mux, the held synchronizer made core
switch 0 take 11.98 cycles, and the flipped bit gave one mismatch on lane 1.
