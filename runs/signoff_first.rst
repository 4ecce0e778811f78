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
