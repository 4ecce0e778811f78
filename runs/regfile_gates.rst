Register-file clock gates
=========================

Each of the ten register files has a clock gate in front of its ``wclk`` and
one in front of its ``rclk``, enabled by the signal that drives the pin's
``wen_in`` or ``ren_in`` (specification, Register-file clock gates). The
macro therefore sees an edge in exactly the cycles in which it writes or
reads, and its read data holds between reads as before.

Timing of the enables
---------------------

The balance FIFOs' read enable is the multiplexer's ``read``, decided in the
same cycle from the FIFO levels and the output FIFO's free count, and the
gate's clock pin leads the macro's by the gate's delay. On the first routed
layout with the gates (rf-route-1, the netlist's ``ICGx2`` and release 2.0's
tree), ``signoff run signoff/sapele_esm_1350.toml --only
slack,electrical,power,clocks`` read these setup slacks at the gates' ``ENA``
pins in ``high`` at SS, 1.35 GHz:

.. code-block:: text

   slack max setup 0.236748  u_lane0.u_bfifo[2].u_ram.u_read_gate.u_icg/ENA   from u_lane0.u_bfifo[2].level_q[2]
   slack max setup 0.239086  u_lane0.u_bfifo[1].u_ram.u_read_gate.u_icg/ENA   from u_lane0.u_bfifo[1].level_q[0]
   slack max setup 0.264860  u_lane0.u_bfifo[3].u_ram.u_read_gate.u_icg/ENA   from u_lane0.u_bfifo[3].level_q[1]
   slack max setup 0.281708  u_lane0.u_bfifo[1].u_ram.u_write_gate.u_icg/ENA  from ...u_queue.count_q[2]

The worst of the design was +70.0 ps on that layout, so the enables close
with more than 160 ps to spare and needed no LVT or sizing of their own. The
registered enable decided a cycle ahead, which the plan kept as a fallback,
was not built, so no gate opens in a cycle in which its macro does nothing.
The gates' hold checks at FF read +201.7 ps and more.

Sizing of the gates
-------------------

The netlist's ``ICGx2`` drives the macro's clock pin (25 fF) 71 to 77 ps
behind its own clock pin at SS. That made the macro pins the latest of the
core tree (290.2 ps) and raised the hold buffers at register-file inputs, as
the record "Clock-tree power by level" shows. The layout sizes each gate to
``ICGx4``, which puts the pin 48.7 to 54.1 ps behind the gate at SS in
rf-route-3 (``make signoff-clocks``, gate table of the integration notes).

Unit bench
----------

``make unit-regfile`` runs ``tb/unit/regfile_gates_tb.sv``, written from the
specification, on both wrappers with their gates and the kit's gate model:
8,000 core cycles at 0.7407 ns, with the 64x64's read clock at 2.0, 1.4815
and 4.0 ns and its own phase, and enables in long idle stretches, bursts,
single cycles and random runs. It counts the edges at each macro clock pin in
every source cycle (exactly one where the enable was high, none elsewhere)
and in total, and checks every read against a reference memory and the read
data for holding between reads. It then builds three faulty copies of both
wrappers and passes only if each fails:

.. code-block:: text

   pass    good    link 2.0 ns     16 passed, 0 failed
   pass    good    link 1.4815 ns  16 passed, 0 failed
   pass    good    link 4.0 ns     16 passed, 0 failed
   caught  open    link 2.0 ns     8 passed, 8 failed (edges by cycle and edge totals on all four pins),
                                   wrapper assertions 8068 write_edge_each_write, 5541 read_edge_each_read
   caught  closed  link 2.0 ns     4 passed, 12 failed (edges on all four pins, read data, read data held),
                                   wrapper assertions 8330 write_edge_each_write, 5388 read_edge_each_read
   caught  late    link 2.0 ns     8 passed, 8 failed (edges by cycle on all four pins, read data, read data held),
                                   wrapper assertions 3808 write_edge_each_write, 2631 read_edge_each_read

The other two link periods give the same verdicts. A fault counts only where
the bench's own checks fail, so the wrapper's assertion, which fires in every
faulty copy, is seen failing on these bad inputs but is not what the script
judges. The whole script takes about 20 s with 4 threads.

The wrapper's assertion compares the two counts modulo two, so two extra
edges in one cycle, as from a glitching gate, would pass it; the bench counts
exactly. Test enables held high and shift were not simulated in the unit
bench, and the simulation has no delays. The top-level bench, locked at its
release 2.0 content, passed every run at both grades with the gates in
(sign-off ``bench`` of both configurations, ``stalls`` and ``slow_link``
included, ``bench_block_cycles`` 6), and ``make bench-clocks`` and ``make
xprop`` passed on the gated RTL.
