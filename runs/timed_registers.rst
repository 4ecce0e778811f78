Registers timed by the sign-off
===============================

OpenSTA passes no rising edge through a clock gate whose enable or test
enable a mode holds at 1. That applies to the APB mux's ``u_gate_a`` in
``high`` and ``low``, and in ``shift`` to the three scan gates of the muxes
and to the test enables of the lanes' 23 gates. The hand-off check opens those
pins with a don't-care in its own netlist session. This record shows from the
sign-off's own reports that the sign-off times the registers behind those
gates.

Method
------

The reports are those of whole sign-off run 8 (clean clone of commit 71650dd,
release 1.0), in its folder ``timing/MODE/CORNER``. Each ``sta.tsv`` there
lists the clock arrival of every register clock pin that a clock reaches
(``sink`` rows) and the worst setup and hold slack of every timed data pin
(``slack`` rows). The registers that each clock reaches in the netlist were
found by tracing the clock pin of every flop and latch of ``final.v`` back
through buffers, inverters, clock gates and the muxes' OR gates to the clock
ports. Nothing was timed again for this record.

The netlist holds 10,492 flops and two lockup latches. Their clock pins trace
back to the ports as follows.

.. list-table::
   :header-rows: 1

   * - Clock ports reached from the register
     - Registers
   * - ``clk_a``, ``clk_b``, ``scan_clk`` (core mux)
     - 9,979
   * - ``lnk_a``, ``lnk_b``, ``scan_clk`` (link mux)
     - 331
   * - ``pclk``, ``scan_clk`` (APB mux)
     - 142
   * - ``clk_a`` alone
     - 11
   * - ``lnk_a`` alone
     - 11
   * - ``clk_b`` alone
     - 10
   * - ``lnk_b`` alone
     - 10

Registers timed
---------------

The counts are equal at SS, TT and FF. A register counts as timed for setup
or hold when at least one of its data pins has a check of that kind.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Registers the clock reaches
     - With a clock arrival
     - With a setup check
     - With a hold check
   * - ``high``
     - ``clk_a``
     - 9,990
     - 9,990
     - 9,990
     - 9,961
   * - ``high``
     - ``lnk_a``
     - 342
     - 342
     - 342
     - 315
   * - ``high``
     - ``pclk``
     - 142
     - 142
     - 142
     - 138
   * - ``high``
     - ``clk_b``, ``lnk_b``
     - 10 each
     - 10 each
     - 10 each
     - 8 each
   * - ``low``
     - ``clk_b``
     - 9,989
     - 9,989
     - 9,989
     - 9,962
   * - ``low``
     - ``lnk_b``
     - 341
     - 341
     - 341
     - 316
   * - ``low``
     - ``pclk``
     - 142
     - 142
     - 142
     - 138
   * - ``low``
     - ``clk_a``, ``lnk_a``
     - 11 each
     - 11 each
     - 11 each
     - 7 each
   * - ``shift``
     - ``scan_clk``
     - 10,452
     - 10,452
     - 10,452
     - 10,387
   * - ``shift``
     - ``clk_a``, ``lnk_a``
     - 11 each
     - 11 each
     - 10 each
     - 5 each
   * - ``shift``
     - ``clk_b``, ``lnk_b``
     - 10 each
     - 10 each
     - 8 each
     - 4 each

Every register that a mode's clocks reach has a clock arrival in that mode,
the 142 APB registers behind ``u_pclk_mux.u_gate_a`` in ``high`` and ``low``
and the 8,651 lane registers behind the 23 lane gates in ``shift`` among them.
The registers without a hold check are the first stages of the synchronizers
(63 in ``high`` and ``low``, 83 in ``shift``), whose only data input is a
crossing that the constraints bound by ``set_max_delay`` with its hold
exception, and ``u_regs.prdata_q[28]``, whose data input is constant and
whose scan input comes from a lockup latch on another clock. The six
registers without a setup check in ``shift`` are the gate-state flops of the
core and link muxes, whose data inputs the held ``scan_mode`` makes constant.

Worst paths behind held gates
-----------------------------

From the ``slack`` rows of the same run, data pins (``D``) only:

.. list-table::
   :header-rows: 1

   * - Registers
     - Check
     - Slack (ps)
     - Path
   * - APB, ``high``, SS
     - setup
     - +624.7
     - ``u_core_ctrl.u_frame_error.toggle_q[1]`` to
       ``u_regs.u_status_sync.stage1_q[6]`` (crossing bound)
   * - APB, ``high``, FF
     - hold
     - +25.1
     - ``apb_pwdata[1]`` to ``u_regs.irq_enable_q[1]``
   * - lanes behind their gates, ``shift``, SS
     - setup
     - +4,617.9
     - ``u_lane0.u_pack.component_stream[2].u_queue.assembly_q[41]`` to
       ``scan_lockup_0``
   * - lanes behind their gates, ``shift``, FF
     - hold
     - +24.2
     - ``u_lane0.u_pack.slice_words_q[8]`` to ``u_lane0.u_pack.step_words_q[8]``

With the scan inputs counted too, the worst hold to a gated lane register in
``shift`` at FF is +15.5 ps (``scan_in[13]`` to
``u_lane0.u_pack.u_queue0.entry_q[1][45]/SI``), which is the worst hold of the
whole run. In ``high`` the APB clock arrives at its registers at 132.2 to 137.0 ps at SS
and 80.5 to 84.0 ps at FF in the sign-off's report, so the clock passes the
held gate there.

The sign-off times these registers, so no item is pending. The hand-off
check's don't-care only gives its own netlist session the same view.
