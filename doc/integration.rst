Integration notes
=================

Sapele-ESM is delivered as a hard block with its GDS, LEF, Liberty, netlist,
parasitics and the constraints of its three modes. ``make handoff`` writes
them into ``build/handoff/``: a timing view and constraints for each mode at
the slow, typical and fast corners, each view written in a session with only
its own corner loaded and without the input driving cells, which the SoC's
timing supplies. This page lists what the
SoC must provide and what it can rely on at the block's boundary. The ports
and registers are defined in the interface description, the coding and the
timing of resets and switches in the specification.

Clocks
------

Each functional clock enters at its own port and is selected inside the block
by a glitch-free mux at the root of its tree. The SoC supplies the two core
sources and the two link sources at all times during a rate switch and while
the block leaves power-on, because a mux's gate for the new source opens only
after it has seen the old source's gate closed, and that handshake runs on
both clocks. A switch completes within about three cycles of each source,
4.5 cycles of the slower clock.

A power-on reset that starts while source B is in use opens source A's gate
before B's gate has closed, for a few nanoseconds in an RTL simulation. The
core or link clock then carries both sources merged while its domain is held
in reset. This breaks the glitch-free rule of the specification for that
interval only and has not been changed in the RTL.

The neighbours balance their port registers to the block's insertion delay.
``make clock-report`` writes the table per domain, mode and corner into
``build/flow/clock_report.txt``, with the clock mux's own flops listed apart.
The figures of the current layout and the run that made them are in the run
record of the clock trees. The block's port budgets count from the mean clock
arrival at its port registers in each mode, so the neighbours' budgets are the
complements of those in the table below.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock at the block
     - Block's share of the period
   * - ``res0_*``, ``res1_*``
     - core clock, ``clk_a`` or ``clk_b``
     - 45%, in and out
   * - ``dsi0_*``, ``dsi1_*``
     - link clock, ``lnk_a`` or ``lnk_b``
     - 50%, in and out
   * - ``apb_*``
     - ``pclk``
     - 4 ns, in and out

Resets
------

Each reset input is asynchronous and is synchronized in every domain that it
reaches. It must be held for at least four cycles of the slowest clock in use.
``link_rst_n`` is asserted together with the DSI controllers' own reset.
Power-on is all three resets asserted together, with every source clock
running, and it leaves both muxes on source A. No reset changes the rate in
use, so software that resets a domain at the low rate finds it still at the
low rate.

``presetn`` must stay off from two ``pclk`` cycles before a ``COMMIT`` write to
five core clock cycles after it. The core loads the committed values in that
interval, and ``presetn`` returns them to their reset values, so the lanes
could load a mix of both. Nothing in the block guards this interval, and no
test applies it.

Rate switch
-----------

Software writes ``RATE``, waits for ``SWITCH_DONE`` (or ``apb_irq``), switches
the clocks of the upstream block and the DSI controllers, and then writes
``RESUME``. The residual and link ports stay idle from the write of ``RATE``
until ``RESUME``, whatever the neighbours' timing, so no transfer is lost or
repeated.

Rate control
------------

The upstream rate control keeps each slice within its size ``W``, counting
the block's own padding and fill bits, which it models from the same rules as
the decoder. The lane pads a slice that falls short with zero words and flags
a slice that exceeds its size. Below about 5.5 bits per pixel even an
all-zero slice exceeds its size, because the fill puts a floor of about 80
bits under every block.

Power
-----

The block takes VDD and VSS on its vertical M9 straps, 0.96 um wide, with a
strap of each net every 4.0 um across the whole block. The SoC feeds them from
its bumps or its own grid above M9. The static drop was judged with bumps at a
pitch of 50 um for each rail, each a 16 um pad over the straps of its net, and
with the register files at the power of their Liberty views, about 6.2 mW for a
128x64 file. The register files draw their current through their M4 supply
stripes, which the block's grid reaches from M5 straps over each macro.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]`` on ``scan_clk``
with ``scan_mode`` and ``scan_en`` high. Each scan flop inverts, so a chain's
polarity depends on its length. The clock muxes' own flops and the first
stages of the synchronizers are not on the chains.
