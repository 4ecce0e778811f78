Release 2.2: three RTL repairs
==============================

Release 2.2 repairs three faults of release 2.1's RTL in one change, which
was laid out again from the same scripts on the same die, pins and floorplan,
and signed off at both grades. Each fault below has a run that fails on
release 2.1's RTL and passes on release 2.2's. The runs on release 2.1's RTL
used its files from commit c4d8041 in a copy of the working tree; the new
tests of the top-level bench are the same files in both.

RATE write in the cycle in which a switch completes
---------------------------------------------------

``SWITCH_BUSY`` was decoded combinationally from the synchronized source
reports and fell in the cycle in which the switch completed, while ``PAUSED``
and ``SWITCH_DONE`` were set only at the end of that cycle. The ``RATE``
refusal and ``STATUS`` bit 2 both read that one-cycle gap. At the nominal
clocks with idle lanes the gap is the seventh pclk cycle after the setup
phase of the switch-starting write. A ``RATE`` write set up there completed
without ``apb_pslverr`` and queued a second switch, which paused both ports
again after the ``RESUME`` of the first.

``SWITCH_BUSY`` now also covers the completion cycle (``switch_busy |
switch_done`` in ``esm_apb_regs``), for the refusal and for ``STATUS``.

The run ``switch_end_rate_write`` reads ``STATUS`` back to back from the
switch-starting write until ``PAUSED`` is seen, and in a second pass writes
``RATE`` back to back until ``SWITCH_DONE``, with each of the requested
value, the other value and writes without byte strobe 0. It does so in both
directions, on odd and even cycles and with the link sources at 100 MHz, and
checks after ``RESUME`` that the ports keep running with no second
``SWITCH_DONE``.

.. code-block:: text

   release 2.1: BENCH FAIL switch to rate 1: STATUS reads 0x00000030 with pslverr 0, neither
                SWITCH_BUSY nor PAUSED, in a read set up 7 cycles after the RATE write at 1146.110 ns
   release 2.2: BENCH PASS (0.69 s at clk_a 888.9 ps, 0.60 s at 740.7 ps)

Each later part of the run was also run alone on release 2.1's RTL and
failed there: the write burst at the case's exact write (``RATE write of
0x00000000, strobes 1111, set up 7 cycles after the switching write, answered
pslverr 0``), both passes with the link at 100 MHz (cycle 15), and, with the
refusal check taken out, the queued second switch (``STATUS`` 0x37 and
``res_ready`` low after ``RESUME``).

First APB transfer after presetn rises
--------------------------------------

The response registers (read data, error and access flag) were taken at the
end of the setup phase and held at 0 by the synchronized ``presetn``, which
is still asserted in the first pclk cycle after ``presetn`` rises, while
``apb_pready`` is tied high. A transfer set up at the first edge that samples
``presetn`` high completed without an error and was lost: a write of
``IRQ_ENABLE`` = 5 read back 0, and a read of ``ID`` returned 0.

The response registers now take no reset. Their inputs are 0 outside a setup
phase, and the registers that a setup phase in reset reads are at their reset
values. A write needs the access phase out of reset, and an access phase in
reset completes with ``apb_pslverr``, writes nothing and reads 0 (interface,
Requests that meet).

The run ``presetn_first_access`` releases ``presetn`` a quarter pclk period
after an edge and starts a write of ``IRQ_ENABLE`` and a read of ``ID`` at
the first edge that samples it high, after a full power-on and after
``presetn`` alone. It then makes accesses whose access phase falls in the
last cycle of reset and three cycles into it, to ``RATE``, ``CONTROL``,
``IRQ_ENABLE``, ``ID`` and ``STATUS``, and checks that each completes with
``apb_pslverr``, reads 0 and starts nothing.

.. code-block:: text

   release 2.1: BENCH FAIL IRQ_ENABLE written in the first cycle after power-on: 0x010 reads
                0x00000000, expected 0x00000005 under mask 0xffffffff at 495.110 ns
   release 2.2: BENCH PASS (0.10 s at clk_a 888.9 ps, 0.08 s at 740.7 ps)

On release 2.1's RTL the write after ``presetn`` alone, the ``ID`` read after
either reset and every access in reset (``pslverr 0``) also failed when run
alone.

Both runs stand in a second extra bench list of the sign-off, since the
design's list holds its maximum of twelve runs, and in ``make bench``, which
passed 16 of 16 runs on release 2.2's RTL. The sign-off's ``bench`` check
runs only the design's list, and the extra lists count for its coverage and
mutants.

Register-file wrapper checks from a random start
------------------------------------------------

Each wrapper counted the macro pin's edges and the enabled source edges
modulo two, in registers that no reset sets, and compared the counts at the
next source edge. Counts that started unequal stayed unequal, so a two-state
run from a random start state failed ``write_edge_each_write`` and
``read_edge_each_read`` at every edge while the gates were right, and a
four-state run never checked.

Each side now compares, at each source edge, whether the pin rose since the
previous source edge with the enable at that previous edge. A two-bit
hold-off keeps the check off for the first two edges from a start of all
zeros, all ones or unknown values, and case statements take unknown values to
a known one, so the check needs no reset and also checks in a four-state run.

The unit bench gained runs from random start states (``+any_start`` with the
simulator's random reset, start seeds 101 to 104 at each of the three link
settings). The design's assertions come on after the second link edge, and
read data counts only for words written since the start.

.. code-block:: text

   release 2.1 wrappers, 12 of 12 runs fail, e.g.
     link 2.0 start 101: u_rf128.write_edge_each_write: 'assert' failed.
     link 2.0 start 102: u_rf64.write_edge_each_write: 'assert' failed.
   release 2.2 wrappers, 12 of 12 runs pass:
     pass    good  link 2.0 ns  start 101  16 passed, 0 failed

``make unit-regfile`` passed all 15 runs of the correct wrappers, and each of
the three faulty gates (held open, held closed, a cycle late) failed all three
of its runs, with the wrappers' assertions firing in each (for example 12,214
``write_edge_each_write`` and 8,345 ``read_edge_each_read`` for the gate held
open at a 2 ns link). ``make xprop`` passed with the new checks in its
four-state run.

The other assertions of the design hold off until their domain's first reset
by a flag that the reset clears, which covers a start of all zeros or all
ones. From another start state they may act before the first reset. ``make
bench-any-start`` therefore runs the whole top-level bench from random start
states (seeds 1 to 3, for ``workload``, ``stalls``, ``rate_switch``, the three
resets, ``registers`` and the two new runs) with the design's assertions off
until 90 ns, inside the bench's 100 ns power-on, after each domain's reset has
acted. All 21 runs pass. With release 2.1's wrappers the workload's three runs
fail at 90 ns:

.. code-block:: text

   workload  seed 1 FAIL  [90000] %Error: esm_rf64x64.v:65: Assertion failed in
             any_start_tb.bench.dut.u_lane0.u_ofifo.u_ram.write_edge_each_write
   workload  seed 2 FAIL  [90000] %Error: esm_rf128x64.v:65: Assertion failed in
             any_start_tb.bench.dut.u_lane0.u_bfifo[3].u_ram.write_edge_each_write

With the assertions on from the start, the same runs fail within the first
3 ns, in the wrappers' checks before their third edge and in the rate switch's
checks before the first power-on has acted, as the specification allows.
