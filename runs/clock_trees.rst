Clock trees of the first routed layout
======================================

``make cts`` builds the core tree as the trial did, the link and APB trees and
a small tree for the mux's own flops, then repairs setup and hold at the slow
and fast corners. ``make clock-report`` measures every domain in each mode and
corner and fails on an insertion over 350 ps or a skew over 80 ps. The
figures are those of route-7, on the netlist of 48,147 cells.

Leaves
------

The tree step builds each leaf net below a tap or gate copy on its own and
balances it only within itself. On the first tree the leaves ended between
241 ps (a tap with 11 registers) and 323 ps (a gate copy with about 900
registers behind 29 leaf buffers), and the core domain's skew was 81.9 ps
against the limit of 80:

.. code-block:: text

   high  slow   core      clk_a      9987     208.6     241.5     323.4    81.9  u_lane0.u_pack.component_stream[2].u_queue.write_q[1]$_DFF_P_/CLK
     miss: skew over 80

Two changes closed it. The gate copies at the taps became ``ICGx4`` in place
of ``ICGx2``, since each drives a whole leaf tree, and a leaf that sees the
clock more than 30 ps before the latest one gets a ``BUFx2_ASAP7_75t_SL`` at
its root, a pass at a time:

.. code-block:: text

   cts: leaf pass 1, leaves from 234.1 to 299.5 ps, 23 padded
   cts: leaf pass 2, leaves from 254.2 to 299.5 ps, 6 padded
   cts: leaf pass 3, leaves from 269.7 to 299.5 ps, 0 padded

These figures are the flow constraints' own, with both corners loaded, and
only their spread counts.

Mux flops
---------

After the first sign-off run, which found a clock slew of 66.6 ps at the
typical corner on two flops of the link mux (limit 60 ps), the buffer that
carries each source port to the mux's nine flops became the root of a small
tree of its own.

Report
------

Excerpt of ``build/flow/clock_report.txt`` on ``build/flow/cts.odb``, with
estimated wires, functional modes and domains:

.. code-block:: text

   mode  corner group     clock      pins  early_ps    min_ps    max_ps skew_ps  latest pin
   high  slow   apb       pclk        142     125.6     147.4     150.7     3.3  u_apb_link_rst_sync.u_sync.stage1_q$_DFF_P_/CLK
   high  slow   core      clk_a      9987     230.3     267.3     303.4    36.1  u_lane0.u_pack.component_stream[2].u_queue.entry_q[2][39]$_DFFE_PP_/CLK
   high  slow   link      lnk_a       333     131.7     153.4     163.2     9.8  u_link_ctrl.u_core_rst_sync.u_sync.stage1_q$_DFF_P_/CLK
   high  slow   mux flops clk_a         9     107.4     123.5     124.9     1.4  u_core_a_rst_sync.u_sync.stage1_q$_DFF_P_/CLK
   high  fast   core      clk_a      9987     150.7     174.2     196.5    22.3  u_lane0.u_pack.u_queue0.entry_q[2][4]$_DFFE_PP_/CLK
   low   slow   core      clk_b      9987     229.9     266.5     302.6    36.1  u_lane0.u_pack.component_stream[2].u_queue.entry_q[2][39]$_DFFE_PP_/CLK
   low   slow   link      lnk_b       333     131.8     153.1     162.9     9.8  u_link_ctrl.u_core_rst_sync.u_sync.stage1_q$_DFF_P_/CLK
   low   slow   mux flops clk_b         9     106.4     122.5     124.2     1.7  u_core_b_rst_sync.u_sync.stage1_q$_DFF_P_/CLK

The same report on ``build/flow/final.odb`` with extracted wires
(``CLOCK_REPORT_DB=build/flow/final.odb CLOCK_PARASITICS=extract``). The
sign-off's own extraction reads higher, with a mean arrival of 227.4 ps for
``clk_a`` in ``high`` at the slow corner:

.. code-block:: text

   mode  corner group     clock      pins  early_ps    min_ps    max_ps skew_ps  latest pin
   high  slow   apb       pclk        142      71.9      85.9      94.9     9.1  u_regs.pslverr_q$_SDFF_PP0_/CLK
   high  slow   core      clk_a      9987     154.9     182.2     213.0    30.8  u_lane0.u_pack.window0_q[5]$_DFFE_PP_/CLK
   high  slow   link      lnk_a       333      80.1      95.4     106.4    11.0  u_lane0.u_link_out.position[6]$_DFFE_PP_/CLK
   high  fast   core      clk_a      9987      99.3     115.2     135.3    20.1  u_lane0.u_pack.window0_q[5]$_DFFE_PP_/CLK
   low   slow   core      clk_b      9987     155.6     182.7     213.4    30.8  u_lane0.u_pack.window0_q[5]$_DFFE_PP_/CLK
   low   slow   link      lnk_b       333      80.8      95.8     106.8    11.0  u_lane0.u_link_out.position[6]$_DFFE_PP_/CLK
   high  slow   mux flops clk_a         9      55.1      65.3      65.3     0.0  u_core_mux.two_sources.u_select_in_a.stage2_q$_DFF_P_/CLK
   high  slow   mux flops lnk_b         9      55.7      66.0      67.1     1.1  u_link_mux.two_sources.u_select_in_b.stage2_q$_DFF_P_/CLK

Both reports exit 0. ``scan_clk`` in ``shift`` reaches the core registers at
up to 350.0 ps on estimated wires and 230.4 ps on extracted ones, and it is
reported and not held to the limits.

Check of the check
------------------

With ``CLOCK_INSERTION_LIMIT=100`` the report fails, as it must:

.. code-block:: text

   high  slow   apb       pclk        142     124.9     144.6     152.2     7.6  u_regs.commit_words_q[11]$_DFFE_PP_/CLK
     miss: insertion over 100
   high  slow   core      clk_a      9987     228.5     265.8     302.9    37.1  u_lane0.u_pack.component_stream[3].bits_q[6]$_DFFE_PP_/CLK
     miss: insertion over 100
   make: *** [flow/flow.mk:106: clock-report] Error 1

It listed 20 misses over the six sessions, and make exited with 2.
