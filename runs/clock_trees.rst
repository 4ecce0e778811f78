Clock trees of the first routed layout
======================================

``make cts`` builds the core tree as the trial did, the link and APB trees and
a small tree for the mux's own flops, then repairs setup and hold at the slow
and fast corners. ``make clock-report`` measures every domain in each mode and
corner and fails on an insertion over 350 ps or a skew over 80 ps. The
figures are those of route-6, on the netlist of 48,147 cells.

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
   high  slow   apb       pclk        142     128.4     149.6     155.7     6.1  u_regs.u_status_sync.stage1_q[2]$_DFF_P_/CLK
   high  slow   core      clk_a      9987     228.5     265.8     302.7    36.9  u_lane0.u_pack.component_stream[2].u_queue.entry_q[1][62]$_DFFE_PP_/CLK
   high  slow   link      lnk_a       333     131.8     153.2     161.9     8.7  u_link_ctrl.u_over_size.spacing_q[2]$_DFFE_PP_/CLK
   high  slow   mux flops clk_a         9     106.5     122.7     126.4     3.8  u_core_a_presetn_sync.u_sync.stage1_q$_DFF_P_/CLK
   high  fast   core      clk_a      9987     149.4     172.9     196.5    23.7  u_lane0.u_pack.component_stream[2].window_q[2]$_DFFE_PP_/CLK
   low   slow   core      clk_b      9987     227.2     264.1     301.0    36.9  u_lane0.u_pack.component_stream[2].u_queue.entry_q[1][62]$_DFFE_PP_/CLK
   low   slow   link      lnk_b       333     132.1     153.1     161.8     8.7  u_link_ctrl.u_over_size.spacing_q[2]$_DFFE_PP_/CLK
   low   slow   mux flops clk_b         9     107.9     124.4     125.6     1.2  u_core_b_presetn_sync.u_sync.stage1_q$_DFF_P_/CLK

The same report on ``build/flow/final.odb`` with extracted wires
(``CLOCK_REPORT_DB=build/flow/final.odb CLOCK_PARASITICS=extract``), which is
the table that the neighbours balance to:

.. code-block:: text

   mode  corner group     clock      pins  early_ps    min_ps    max_ps skew_ps  latest pin
   high  slow   apb       pclk        142      60.2      72.8      86.2    13.4  u_regs.width_q[2]$_DFFE_PP_/CLK
   high  slow   core      clk_a      9987     155.6     183.0     212.8    29.8  u_lane1.u_pack.window0_q[96]$_DFFE_PP_/CLK
   high  slow   link      lnk_a       333      74.5      89.5     104.3    14.8  u_lane0.u_link_out.position[6]$_DFFE_PP_/CLK
   high  fast   core      clk_a      9987     100.1     116.2     135.0    18.8  u_lane1.u_pack.window0_q[96]$_DFFE_PP_/CLK
   low   slow   core      clk_b      9987     156.3     183.4     213.3    29.8  u_lane1.u_pack.window0_q[96]$_DFFE_PP_/CLK
   low   slow   link      lnk_b       333      75.2      89.9     104.7    14.8  u_lane0.u_link_out.position[6]$_DFFE_PP_/CLK
   high  slow   mux flops clk_a         9      55.3      65.5      65.7     0.2  u_core_mux.two_sources.u_select_in_a.stage2_q$_DFF_P_/CLK
   high  slow   mux flops lnk_b         9      73.7      86.3      87.5     1.3  u_link_b_presetn_sync.u_sync.stage2_q$_DFF_P_/CLK

Both reports exit 0. ``scan_clk`` in ``shift`` reaches the core registers at
up to 373.7 ps on estimated wires and 223.1 ps on extracted ones; it is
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
