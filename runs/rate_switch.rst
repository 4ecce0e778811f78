Rate switch on the routed netlist
=================================

``make rate-switch`` runs both clock muxes through high-to-low and
low-to-high switches on the routed netlist, while both lanes stream slices,
and judges the mux outputs, the switch times and every word on the two links.
The bench runs once in each of two phase sets of the sources. ``make signoff``
runs it after the scan shift, and ``make rate-switch-selftest`` shows each of
its checks failing on a bad input.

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

In phase set 1, every source runs at its nominal period with an offset of its
own and a start of its own, so that the handshakes of the four switches meet
different phases:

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

``make rate-switch-selftest`` runs the bench with one bad input at a time, and
passes only if each run fails the check that the input is for. The three below
run in phase set 1, and the two of phase set 2 are listed in its section:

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

The times are the range over two runs of each on a busy machine, and the
simulation alone took 3 s and 271 MB.

Not covered
-----------

- Two sets of phases and offsets. Each mux met four handshakes in each set,
  and no sweep of the start phases or of larger offsets was run.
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

Phase set 2 and merged pulses
-----------------------------

If the new source rises while the old source's gate still passes a high
phase, the two pulses merge into one high phase that is longer than either
source's, and no phase of it is short, so the phase check cannot see it. The
bench therefore checks every high phase against an upper limit as well, and
runs a second phase set that puts the new source's first edge inside a high
phase of the old source at every switch.

A high phase at a mux output fails the merged check when it lasts longer than
the high phase of the mux's slower source in the run (half the period of
``clk_b`` or ``lnk_b``) plus 1 ps for the rounding of edge times. The check
runs in both phase sets, over the same span as the phase check.

.. list-table::
   :header-rows: 1

   * - Source
     - Offset in phase set 2 (ppm)
     - Period in the run (ns)
     - First rising edge (ns)
   * - ``clk_a``
     - +60
     - 0.888953
     - 0.250
   * - ``clk_b``
     - +100
     - 1.777978
     - 0.339
   * - ``lnk_a``
     - +150
     - 2.000300
     - 0.700
   * - ``lnk_b``
     - +250
     - 4.001000
     - 0.873
   * - ``pclk``
     - +300
     - 10.003000
     - 4.100

Each B source has exactly twice the nominal period of its A source. A rising
edge of B therefore keeps its place in A's cycle, and drifts only by the
difference of the offsets (40 ppm of the elapsed time at the core mux, 100 ppm
at the link mux). Between the first and the last switch this moves B's rising
edge from 0.12 to 0.32 ns into a 0.444 ns high phase of ``clk_a``, and from
0.25 to 0.75 ns into a 1.0 ns high phase of ``lnk_a``. ``clk_a`` and ``lnk_a``
still run slow, so their phases stay above the phase limits.

In a switch from B to A, the gate of A opens for the third edge of A after B
reports its gate closed, which for a B period of two A periods is an edge
inside a high phase of B. If B rises a time d into a high phase of A, that
edge of A lies a period of A less d into B's high phase, and a merge there
would outlast B's high phase by about half a period of A less d. In a switch
from A to B a merge would outlast it by d. Both directions are therefore
covered while d stays inside A's high phase, with margins d and the high phase
of A less d.

For every switch the bench logs where the new source's first gated edge fell
in the old source's cycle, and by how much a merge there would have outlasted
the slower source's high phase. In phase set 2 it fails the placement check
when that excess is below 50 ps at any switch, or when fewer than four
placements were seen at a mux, so that a later change of the switch times
cannot move the edges out of place unnoticed.

Both sets ran on the netlist of the release 1.1 layout (``final.odb`` with
sha256 ``2c71a19636b76697...``), which the layout session wrote with 52,880
instances (sha256 ``3716384054a75504...``). The placements of phase set 2:

.. list-table::
   :header-rows: 1

   * - Switch
     - Mux
     - Direction
     - New source's edge in the old source's high phase (ns)
     - Excess of a merge (ps)
   * - 0
     - core
     - A to B
     - 0.120 of 0.444
     - 119.9
   * - 0
     - link
     - A to B
     - 0.252 of 1.000
     - 251.8
   * - 1
     - core
     - B to A
     - 0.705 of 0.889
     - 260.7
   * - 1
     - link
     - B to A
     - 1.589 of 2.001
     - 588.2
   * - 2
     - core
     - A to B
     - 0.240 of 0.444
     - 240.4
   * - 2
     - link
     - A to B
     - 0.553 of 1.000
     - 552.6
   * - 3
     - core
     - B to A
     - 0.570 of 0.889
     - 125.5
   * - 3
     - link
     - B to A
     - 1.251 of 2.001
     - 250.1

In phase set 1 on the same netlist, the first edge of B fell in a low phase of
A at core switches 0 and 2 and link switch 0, where a merge would show as a
short low phase. Core switches 1 and 3 and link switch 2 would have shown a
merge as a high phase 48.1, 173.1 and 693.0 ps too long. At link switches 1
and 3, A rose 0.719 and 0.139 ns into B's 1.999 ns high phase, so a merged
pulse of A would have ended inside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Phase set 1
     - Phase set 2
   * - Longest high phase, core (ps)
     - 888.7, limit 889.7
     - 889.0, limit 890.0
   * - Longest high phase, link (ps)
     - 1,999.4, limit 2,000.4
     - 2,000.5, limit 2,001.5
   * - Shortest phase, core and link (ps)
     - 444.5 and 1,000.1
     - 444.5 and 1,000.1
   * - Switch time, core (cycles of ``clk_b``)
     - 4.52 to 4.99
     - 4.06 to 4.64
   * - Switch time, link (cycles of ``lnk_b``)
     - 4.17 to 4.99
     - 4.14 to 4.65
   * - Words of each lane, mismatches
     - 1,536, 0
     - 1,536, 0
   * - ``clk_a`` cycles (bound 50,000)
     - 7,870
     - 7,879

No high phase passed the limit in either set, and every check passed. The
figures of phase set 1 are those of the earlier layouts above.

.. code-block:: text

   merged core mux: longest high 889.0 ps, limit 890.0 ps, high phases over it 0 before the first switch and 0 0 0 0 from switches 0 to 3
   merged link mux: longest high 2000.5 ps, limit 2001.5 ps, high phases over it 0 before the first switch and 0 0 0 0 from switches 0 to 3
   cycles clk_a 7879, limit 50000
   PASS rate switch: phases, merged pulses, first-edge placement, switch times and words on both lanes, phase sets 1 and 2

Two bad inputs run in phase set 2:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check
     - Result
   * - at each select change of either mux, the enable of the new source's gate
       forced high for 20 ns (core) or 40 ns (link), so that the new gate opens
       while the old one still runs
     - merged
     - fails, longest high phase 1,333.4 ps at the core mux and 3,000.5 ps at
       the link mux, with merged phases after every switch (1, 3, 2, 3 at the
       core mux and 2, 3, 1, 3 at the link mux)
   * - ``clk_b`` and ``lnk_b`` started half a period of ``clk_a`` and
       ``lnk_a`` later
     - placement
     - fails at all eight switches, the first edge of B falling 0.120 ns into
       a low phase of ``clk_a`` at core switch 0

On the forced enables the phase check and the word check both passed
(shortest phases 444.5 and 1,000.1 ps, no mismatch), so neither would have
caught these merges. The selftest requires a merged phase after every switch
of both muxes. A scratch copy of the bench that forced the core mux alone
showed that requirement failing, with no merged pulse after any link switch.
The forced overlap of phase set 1 passed the merged check, since a B edge in a
low phase of A gives merged phases exactly as long as B's high phase and a
short low phase after each.

.. list-table::
   :header-rows: 1

   * - Target, 4 threads
     - Wall time
     - Peak memory
   * - ``make rate-switch``, netlist written again, both sets
     - 4.2 to 12.5 s
     - 463 to 752 MB
   * - ``make rate-switch-selftest``, five bad inputs
     - 9.8 to 54.5 s
     - 532 to 979 MB

The figures are the range over three runs of each on a busy machine. Each
simulation took 1 to 3 s on a quiet machine and up to 15 s on a busy one.

The following are not covered:

- A merged phase less than 1 ps longer than the slower source's high phase.
- Placements near either end of A's high phase. Phase set 2 keeps them at
  least 119.9 ps inside at the core mux and 250.1 ps at the link mux.
- A first edge of A early in a high phase of B, where a merged pulse of A
  ends inside B's pulse. Phase set 1 reaches it at two link switches, and only
  the later phases of a lasting overlap would show there.
- The forced enables also reach the flops that report each gate's state, so
  the handshake sees the forced value. The bad input is a force in the bench,
  not a netlist with a broken handshake.
- The forced overlap of phase set 1 waits for a B edge in a low phase of A,
  which phase set 2 never gives, so it runs in phase set 1 only.

Release 2.0: both speed grades
------------------------------

The bench takes the grade as ``+grade=1125`` or ``+grade=1350``, which
``scripts/rate_switch.py --grade`` passes and checks in the log; a missing or
unknown grade fails the run. At 1.35 GHz the sources are 0.7407, 1.4815, 2.0,
4.0 and 10.0 ns. The pulse limit is half of the faster source's period rounded
down to 0.1 ps, 370.3 ps at the core mux and 1,000 ps at the link mux, because
the bench offsets ``clk_a`` by +50 and +60 ppm and its half period is then
370.39 ps. A switch must complete within eight cycles of ``clk_b`` (1.4815 ns)
or ``lnk_b`` (4.0 ns). The 1.125 GHz limits are those above.

1.4815 ns is 67.5 ppm longer than twice 0.7407 ns, where 1.7778 is exactly
twice 0.8889. With phase set 2's offsets of 1.125 GHz, ``clk_b``'s edge drifted
out of ``clk_a``'s high phase before the second core switch, and the
placement check failed there. At 1.35 GHz ``clk_b`` takes +32.5 ppm in phase
set 2, which keeps the relative drift of 40 ppm that the set was laid out
with.

``make rate-switch`` (1.35 GHz) and ``make rate-switch-1125`` ran on the
routed netlist of the release layout (working tree of commit 38e0fca), and
``make rate-switch-selftest`` and ``make rate-switch-1125-selftest`` on the
same netlist. Both grades passed every check in both phase sets, and every
bad input failed its own check at each grade's limits.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.35 GHz
     - 1.125 GHz
   * - Shortest phase, core mux
     - 370.4 ps (limit 370.3)
     - 444.5 ps (limit 444.4)
   * - Shortest phase, link mux
     - 1,000.1 ps (limit 1,000.0)
     - 1,000.1 ps (limit 1,000.0)
   * - Longest switch
     - 4.99 cycles of the slower source
     - 4.98 cycles
   * - Words on each lane
     - 1,536 of 1,536, no mismatch
     - 1,536 of 1,536, no mismatch

.. code-block:: text

   selftest: overlap (phase set 1) fails check phases: core mux output low for 151.8 ps
   selftest: late (phase set 1) fails check switch: core mux switch 0 took 14.52 cycles of its slower source
   selftest: flip (phase set 1) fails check words: lane 1: slice 0 word 112 is 01ea642c4727d1a52, expected 01ea642c4727f1a52
   selftest: merge (phase set 2) fails check merged: core mux output high for 1111.1 ps, 370.3 ps over the high phase of clk_b
   selftest: shift (phase set 2) fails check placement: core mux switch 0: a merged pulse at the first edge of clk_b would not be 50.0 ps longer than the high phase of clk_b
   PASS rate switch selftest at 1350 MHz: every check fails on its bad input
