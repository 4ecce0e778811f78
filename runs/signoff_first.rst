First sign-off runs of the routed layout
========================================

The timing group (``slack``, ``electrical`` and ``clocks``) ran on the routed
database as soon as it existed, with ``--out build/signoff-timing``, and the
layout group (``placement``, ``macros``, ``grid``, ``routing`` and
``antenna``) once the timing group ran through, with
``--out build/signoff-layout``. Each run reads ``build/flow/final.def`` and
``final.gds`` of the run named in its row.

Timing, first run (route-3)
---------------------------

.. code-block:: text

   OPEN  electrical   18 of 19 items passed, 417 s
           fail port_buffers: 520 ports meet logic with no buffer or pad between: apb_paddr[10], apb_paddr[11], ...
   OPEN  slack        47 of 54 items passed, 419 s
           fail setup/high/SS: -0.23669 ns (at least 0), scan_lockup_0/Q to u_link_presetn_sync.u_sync.stage1_q$_DFF_P_/SI; 1 of 21752 endpoints miss
           fail setup/low/SS: -0.076397 ns (at least 0), scan_lockup_0/Q to u_link_presetn_sync.u_sync.stage1_q$_DFF_P_/SI; 1 of 21752 endpoints miss
           fail hold/shift/SS: -0.066505 ns (at least 0), scan_in[14] to u_lane0.u_coder.c1_data[32]$_DFF_P_/SI; 9 of 21261 endpoints miss
   OPEN  clocks       24 of 27 items passed, 1226 s
           fail slew/high/TT: 66.638 ps (at most 60), u_link_a_presetn_sync.u_sync.stage1_q$_DFF_P_/CLK; 2 of 10488 pins over

Every functional path met setup and hold in ``high`` and ``low`` at all three
corners, the worst hold being +17.2 ps at the fast corner. Four findings
remained.

Port buffers
   The placement flow put no buffer on the data ports. The clock tree stage
   now runs ``buffer_ports`` on all inputs and outputs ahead of the tree, so
   that repair times the new cells (route-4).

Mux flop clock slew
   The nine flops of the link mux on ``lnk_a`` hung on one ``BUFx4`` at their
   centroid, and the two furthest saw 66.6 ps of slew at the typical corner.
   The buffer is now the root of a small tree of its own (route-5).

Lockup latch into the link tree
   Scan stitching passes chain 15 from the core tree to the link tree through
   ``scan_lockup_0``, clocked on the falling edge of the core clock, into the
   scan input of ``u_link_presetn_sync.u_sync.stage1_q``. In ``high`` and
   ``low`` ``scan_en`` is 0, so the path carries no data, but the mode
   constraints time it as a crossing from ``clk_a`` to ``lnk_a`` with no
   common period. The flow cuts it in its own sessions
   (``flow/lockup_paths.tcl``), so repair does not work on it. It needs the
   same exception, with its reason, in the functional modes' constraints.

Scan inputs in shift
   Shift times ``scan_in`` from the core tree's mean arrival with a minimum
   delay of 0. The first flop of a chain whose clock arrives after the mean
   misses hold, by up to 66.5 ps here. The flow constraints give the scan
   inputs no hold check outside shift, so repair never saw these ends. Port
   buffers brought the miss to 32.2 ps (route-4), and a chain of four
   ``BUFx2_ASAP7_75t_R`` behind each scan input now covers it (route-6).

Timing, second run (route-5)
----------------------------

.. code-block:: text

   OPEN  electrical   18 of 19 items passed, 408 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
   OPEN  slack        47 of 54 items passed, 411 s
           fail setup/high/SS: -0.20921 ns (at least 0), scan_lockup_0/Q to u_link_presetn_sync.u_sync.stage1_q$_DFF_P_/SI; 1 of 21752 endpoints miss
           fail setup/low/SS: -0.048577 ns (at least 0), scan_lockup_0/Q to u_link_presetn_sync.u_sync.stage1_q$_DFF_P_/SI; 1 of 21752 endpoints miss
           fail hold/shift/SS: -0.03223 ns (at least 0), scan_in[14] to u_lane0.u_coder.c1_data[32]$_DFF_P_/SI; 8 of 21261 endpoints miss

``scan_clk`` drives the scan gates of all three muxes, and a clock port may
drive one cell or a buffer. A ``BUFx12f_ASAP7_75t_SL`` at the pin now drives
the three gates (route-6).

The clock group passed all its items on route-5: the worst clock slew at the
typical corner fell to 29.5 ps, every port's registers lay within their
clock's bar of its mean arrival (71.4 ps at most, over all clocks), and the
mean arrival of ``clk_a`` in ``high`` was 227.2 ps at the slow corner. Its only
failure was a row of ``signoff/pending`` that no longer fails.

Timing, third run (route-6)
---------------------------

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 860 s
           fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[10], scan_in[12], scan_in[14], scan_in[15], scan_in[5]
   FAIL  slack        47 of 54 items passed, 866 s
           fail setup/high/SS: -0.22667 ns (at least 0), scan_lockup_0/Q to u_link_presetn_sync.u_sync.stage1_q$_DFF_P_/SI; 2 of 21752 endpoints miss
           fail hold/shift/SS: -0.064156 ns (at least 0), scan_in[14] to u_lane0.u_coder.c1_data[32]$_DFF_P_/SI; 5 of 21261 endpoints miss

Setup repair took the delay chains behind five scan inputs out again, port
buffer and all, since on the flow constraints their paths have nothing to do,
and rebuffered others. The chain and port buffer of every scan input are now
set untouchable once wired (route-7). The first attempt at that marked the
same buffer five times, because a net's first terminal is its driver; the
chain is now walked through its input terminals.

Layout, first run (route-6)
---------------------------

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 74 s
   PASS  grid         7 of 7 items passed, 170 s
   PASS  macros       11 of 11 items passed, 232 s
   FAIL  routing      5 of 8 items passed, 1318 s
           fail rules/Corner_Spacing/M4: 13 ...: VDD and _012262_ at 142.683 100.260 um, ...
           fail rules/Lef58SpacingEndOfLine/M4: 13 ...
           fail rules/Metal_Spacing/M4: 36 ...: VDD and _004253_ at 110.834 21.516 um, VDD and _004253_ at 94.145 21.468 um, ...

All 62 markers lie at x = 94.1, 110.8, 126.0 and 142.7 um, the pin edges of
the balance FIFOs, between a wire ending on a pin and a supply stripe of the
macro. The sign-off reads the platform's abstract of the 128x64 file, whose
stripes start 0.048 um from the pin edge, while the layout was routed to the
copy in ``build/flow/fakeregfile_128x64.lef`` (see the record of the first
routing). The router's own check on that copy finds none. The sign-off
configuration has to name the copy for that macro. The macros check passed
with either abstract, since pins, obstructions and size are the same.

Timing and layout, route-7
--------------------------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 467 s
   PASS  slack        54 of 54 items passed, 469 s
   PASS  clocks       27 of 27 items passed, 1288 s
   figures: period_ns=0.8889 setup_slack_ns=0.021368 hold_slack_ns=0.008778

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 51 s
   PASS  grid         7 of 7 items passed, 105 s
   PASS  macros       11 of 11 items passed, 139 s
   FAIL  routing      5 of 8 items passed, 874 s
           fail rules/Corner_Spacing/M4: 14 ...: VDD and _010617_ at 110.810 87.972 um, ...
           fail rules/Lef58SpacingEndOfLine/M4: 14 ...
           fail rules/Metal_Spacing/M4: 40 ...: VDD and _010206_ at 110.810 33.096 um, ...

With the scan input chains kept and the constraints' new bound on the lockup
latches' crossings, every mode meets setup and hold at all three corners, and
every port has its buffer. The worst setup slack is +21.4 ps in ``high`` at
the slow corner and the worst hold slack +8.8 ps in ``shift`` at the fast
corner. The worst clock slew is 28.6 ps, and the mean arrival of ``clk_a`` in
``high`` is 227.4 ps at the slow corner, 14 ps above the latest pin of the
flow's own extracted report (213.0 ps). The two extractions differ, and the
neighbours balance to the sign-off's figure until they agree. The routing
markers are those of route-6 again, at the pin edges of the balance FIFOs
against the platform's abstract.

Feed points
-----------

``make power`` writes the feed points of route-6 into
``build/flow/power_sources.toml``. The M9 straps moved with the grid of
route-6, so points taken from an earlier floorplan no longer lie on straps of
their own net. The lines for the sign-off configuration are:

.. code-block:: toml

   [power]
   sources.VDD = [["M9", 49.080, 11.155], ["M9", 45.080, 11.155], ["M9", 41.080, 11.155], ["M9", 37.080, 11.155], ["M9", 49.080, 61.155], ["M9", 45.080, 61.155], ["M9", 41.080, 61.155], ["M9", 37.080, 61.155], ["M9", 49.080, 111.155], ["M9", 45.080, 111.155], ["M9", 41.080, 111.155], ["M9", 37.080, 111.155], ["M9", 97.080, 11.155], ["M9", 93.080, 11.155], ["M9", 89.080, 11.155], ["M9", 85.080, 11.155], ["M9", 97.080, 61.155], ["M9", 93.080, 61.155], ["M9", 89.080, 61.155], ["M9", 85.080, 61.155], ["M9", 97.080, 111.155], ["M9", 93.080, 111.155], ["M9", 89.080, 111.155], ["M9", 85.080, 111.155], ["M9", 149.080, 11.155], ["M9", 145.080, 11.155], ["M9", 141.080, 11.155], ["M9", 137.080, 11.155], ["M9", 149.080, 61.155], ["M9", 145.080, 61.155], ["M9", 141.080, 61.155], ["M9", 137.080, 61.155], ["M9", 149.080, 111.155], ["M9", 145.080, 111.155], ["M9", 141.080, 111.155], ["M9", 137.080, 111.155]]
   sources.VSS = [["M9", 23.080, 36.155], ["M9", 19.080, 36.155], ["M9", 15.080, 36.155], ["M9", 11.080, 36.155], ["M9", 23.080, 86.155], ["M9", 19.080, 86.155], ["M9", 15.080, 86.155], ["M9", 11.080, 86.155], ["M9", 71.080, 36.155], ["M9", 67.080, 36.155], ["M9", 63.080, 36.155], ["M9", 59.080, 36.155], ["M9", 71.080, 86.155], ["M9", 67.080, 86.155], ["M9", 63.080, 86.155], ["M9", 59.080, 86.155], ["M9", 123.080, 36.155], ["M9", 119.080, 36.155], ["M9", 115.080, 36.155], ["M9", 111.080, 36.155], ["M9", 123.080, 86.155], ["M9", 119.080, 86.155], ["M9", 115.080, 86.155], ["M9", 111.080, 86.155], ["M9", 171.080, 36.155], ["M9", 167.080, 36.155], ["M9", 163.080, 36.155], ["M9", 159.080, 36.155], ["M9", 171.080, 86.155], ["M9", 167.080, 86.155], ["M9", 163.080, 86.155], ["M9", 159.080, 86.155]]
