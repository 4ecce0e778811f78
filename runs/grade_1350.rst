The 1.35 GHz grade
==================

Release 2.0 signs off one layout for two speed grades: 1.125 GHz
(``signoff/sapele_esm.toml``) and 1.35 GHz (``signoff/sapele_esm_1350.toml``,
``clk_a`` 740.7 ps, ``clk_b`` 1481.5 ps). The layout is built against the
1.35 GHz constraints on release 1.2's die, pins and spare groups. This record
gives the first placement of the folded RTL at the grade, the RTL change that
followed, and the layout at the grade.

First placement
---------------

The RTL with the commit-done flag folded in (commit 58271ee) was synthesized
against ``constraints/sapele_esm_flow.sdc`` at 1.35 GHz and placed by ``make
place`` at 8 threads in the working tree of commit 31c6a92, on release 1.2's
die, with every signal pin from release 1.2's pin table and the spare stage
started from release 1.2's 58 group points.

.. code-block:: text

   floorplan: cells 7776.7 um2 after scan swap, macros 2715.3 um2
   floorplan: die 183.492 x 122.310 um, core 181.332 x 120.150 um, utilization 48.16 %
   floorplan: 688 pins from signoff/pins_release_1.2.csv
   spares: 59 groups (58 kept from release 1.2, 0 on the 20 um grid, 0 near the control blocks, 1 for reach), 1062 cells, 127.3 um2
   PASS utilization: 48.71 % of a 21787.0 um2 core, 127.3 um2 of it spare cells (target 48.0 +- 1.0)
   timing: worst setup slack 4.6 ps

.. list-table:: Area against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2
     - First synthesis at 1.35 GHz
   * - Synthesized cells, area with macros
     - 47,312, 9,625.1 um2
     - 48,108, 9,671.8 um2
   * - Standard cells after the scan swap
     - 7,729.8 um2
     - 7,776.7 um2
   * - The same with the spares
     - 7,848 um2 (58 groups)
     - 7,904.0 um2 (59 groups), +56.0 um2 against the budget of +113 um2
   * - Starting utilization
     - 48.48%
     - 48.71%

The 58 kept groups lie within 0.6 um of release 1.2's (mean 0.17 um), measured
as the mean origin of each group's cells. The group added for reach serves a
register that this placement puts more than 15 um from every kept group.

Setup endpoints at placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make endpoint-classes`` times the placed database in ``high`` at SS
(``constraints/sapele_esm_1350_high.sdc``) on placement estimates, with the
clocks ideal as in the flow before the tree, and groups every endpoint below
+100 ps by unit and path kind (start and end register, lane and stream index
left out). Logic depth counts the cells between the launching register or
port and the endpoint. 199 endpoints in 30 classes were below +100 ps. The
fourteen worst:

.. list-table:: Setup endpoints in high at SS after the first placement
   :header-rows: 1

   * - Unit
     - Path kind
     - Logic depth
     - Worst slack (ps)
     - Endpoints
   * - ``u_lane*.u_pack``
     - ``component_stream[*].bits_q -> slack_q``
     - 11 to 15
     - 4.6
     - 21
   * - ``u_lane*.u_pack``
     - ``p1_a_component -> component_stream[*].bits_q``
     - 20 to 25
     - 7.4
     - 14
   * - ``u_lane*.u_ssm``
     - ``remaining -> remaining``
     - 18
     - 15.8
     - 12
   * - ``u_lane*.u_res_in``
     - ``res0_valid -> in_slice_q``
     - 7
     - 28.1
     - 1
   * - ``u_lane*.u_ssm``
     - ``remaining -> free_q``
     - 16 to 18
     - 30.2
     - 6
   * - ``u_lane*.u_pack``
     - ``component_stream[*].bits_q -> pad_q``
     - 12 to 14
     - 31.4
     - 5
   * - ``u_lane*.u_pack``
     - ``component_stream[*].position_q -> component_stream[*].bits_q``
     - 16 to 21
     - 34.4
     - 10
   * - ``u_lane*.u_ofifo``
     - ``u_read_gray_sync.stage2_q -> free_q``
     - 13
     - 54.8
     - 4
   * - ``u_lane*.u_coder``
     - ``u_lane*.u_res_in.pointer_q -> c1_width``
     - 11 to 13
     - 60.0
     - 5
   * - ``u_lane*.u_pack``
     - ``p1_a_component -> component_stream[*].position_q``
     - 18 to 22
     - 61.0
     - 7
   * - ``u_lane*.u_ssm``
     - ``m2_sel -> m3_data``
     - 6 to 8
     - 62.9
     - 37
   * - ``u_lane*.u_pack``
     - ``component_stream[*].lag_q -> component_stream[*].bits_q``
     - 17 to 20
     - 63.3
     - 5
   * - ``u_lane*.u_res_in``
     - ``res1_valid -> blocks_left_q``
     - 8 to 9
     - 68.5
     - 8
   * - ``u_lane*.u_res_in``
     - ``u_core_ctrl.pending_q -> blocks_left_q``
     - 20
     - 69.8
     - 1

The worst classes are the pack's block bits and request fill, fed from the
stream position and the lane-A code length (``component_stream[*].bits_q``,
15 to 25 cells), and the residual input's counters and slice flags fed from
``res*_valid`` (``blocks_left_q``, ``in_slice_q``). The multiplexer's word
count (``u_ssm.remaining``, 18 cells) comes third.

The same netlist went through the whole flow (``make gds``, commit 31c6a92),
and the repair after the tree closed it: the sign-off of ``sapele_esm_1350``
on that layout read +73.9 ps of setup in ``high`` at SS, and every check
passed but the record, which held no figures for the grade yet (run
``so-1350-a``, 28 checks passed). The worst routed class was still the
pack's position to bits (eight endpoints, 15 to 20 cells, +73.8 ps), with the
residual input's ``res0_valid`` to ``block_count_q`` at +87.2 ps. The
multiplexer's word count was at +110 ps after routing and needed no change.

RTL change at the cause
-----------------------

The pack's offset loop (commit 0bb50c0) now holds only the addition of a
registered code length to the stream position and a select from a register.
A component's codes take exactly two cycles and the second comes on lane A,
so the request fill is decided a cycle ahead, from the registered position
and both lengths, into ``fill_short_q``. The word count comes from the
registered shift and length, and the block bits choose between two sums of
registered values. The lane's component number is decoded to one-hot
registers a cycle ahead. The residual input keeps its block flags (last,
second to last, fill) in registers, set at a block boundary from counts that
settled a cycle earlier, and its counters run from registered events, so no
counter is fed from a port.

The latency from a block's last beat to its last complete word in the
balance FIFO stays at 10 cycles at 8 and 12 samples a cycle (front unit
bench, worst case by case). Equivalence, the top-level bench
(``bench_block_cycles`` 6), the unit benches, the clock-mux bench and the
model tests passed on the changed RTL, and the draw caught 27 of 30 and 17
of 20 mutants, with the survivors of before.

.. list-table:: Logic depth in synthesis, cells
   :header-rows: 1

   * - Path
     - Before
     - After
   * - ``position_q`` to ``bits_q``
     - 26
     - 17
   * - ``p1_a_length`` to ``bits_q``
     - 26
     - 14
   * - to ``push_words_q``
     - 21
     - 13
   * - to ``fill_short_q``, new
     -
     - 22
   * - ``res*_valid`` to ``blocks_left_q``, ``block_count_q``
     - 5 to 6
     - none; ``started_q`` to ``blocks_left_q`` 15

At placement (the layout of commit 38e0fca, ideal clocks) the worst setup
endpoint moved from +4.6 to +23.1 ps. Position to bits went from +34.4 ps
(ten endpoints) to +73.9 ps (three), the lane-A length to bits from +7.4 to
+44.3 ps, and no port-fed counter of the residual input is left below
+100 ps. The new fill decision is now the worst class (+23.1 ps, one
endpoint, 16 cells).

Threshold plan
--------------

Setup repair after the tree, at global route and in the ECO stage first
sizes, buffers and swaps to LVT with SLVT cells barred, and then repairs
again with SLVT allowed, for the paths still below the margin
(``flow/repair_setup.tcl``). Before, one pass chose among all thresholds.

.. list-table:: Layouts at the grade, ``make gds`` at 8 threads
   :header-rows: 1

   * - Layout
     - Extracted setup, flow
     - SLVT
     - Hold cells
     - Spare groups, reach
   * - Folded RTL, one repair pass (31c6a92)
     - +73.9 ps
     - 4.49%
     - 1,285
     - 59, not measured
   * - RTL change, one pass (0bb50c0)
     - +77.3 ps
     - 5.16%
     - 1,573
     - 59, not measured
   * - RTL change, LVT before SLVT (85821d6)
     - +81.6 ps
     - 1.88%
     - 1,536
     - 59, 15.1 um
   * - The same, spares to 14.5 um (38e0fca)
     - +77.5 ps
     - 1.80%
     - 1,557
     - 60, 14.2 um
   * - The same, scan reordering mended (525c2c8)
     - +76.0 ps
     - 1.77%
     - 1,615
     - 60, 14.2 um

The third layout had one register 15.1 um from its nearest group, since
legalization and repair move registers after the spare stage. The stage now
adds groups until every register lies within 14.5 um, which gave one more
group (60 in all, 1,080 cells, 129.5 um2) and a reach of 14.2 um on the
routed layout.

Scan reordering
---------------

The first sign-off of the fourth layout (``--record``, working tree of commit
38e0fca) failed ``equiv`` and ``rtl`` at one register:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed
         fail registers: 1 of 10521 registers' next states differ from the synthesised netlist:
         u_lane0.u_pack.component_stream[1].u_queue.entry_q[2][59]

The next state of that entry reads ``window_q[59]`` of its stream. Repair in
placement had put a slew buffer (``load_slew3428``) on that flop's output,
whose net fed both the functional logic and, as the last flop of a chain,
the port buffer of ``scan_out``. When the chains are stitched again after the
tree, the search for each chain's end walked back from ``scan_out`` through
that buffer and cut the chain there, so the buffer's input moved to the new
last flop of the chain (``window_q[143]``), and the entry read the wrong bit.
Scan shift passed, since only the chain's end was rewired. The search now
stops at a buffer whose output also feeds other loads and cuts the chain
behind it (commit 525c2c8). On the layout rebuilt from the tree stage the
buffer's input is back on ``window_q[59]``. The stitching after placement,
before any repair buffer exists, does not meet the case, and the layouts of
earlier releases passed ``equiv``, so no earlier chain end shared a buffer
with logic.

Routed classes of the release layout (``make endpoint-classes`` on the final
database with its extracted SPEF, commit 525c2c8), every endpoint below
+100 ps, 106 endpoints in 29 classes:

.. list-table:: Setup endpoints in high at SS after routing, release 2.0 layout
   :header-rows: 1

   * - Unit
     - Path kind
     - Logic depth
     - Worst slack (ps)
     - Endpoints
   * - ``u_lane*.u_res_in``
     - ``res1_slice_start -> beat_data_q[*]``
     - 7 to 8
     - 77.5
     - 11
   * - ``u_lane*.u_res_in``
     - ``started_q -> blocks_left_q``
     - 15
     - 79.0
     - 3
   * - ``u_lane*.u_pack``
     - ``p1_a_length -> component_stream[*].fill_short_q``
     - 16 to 20
     - 81.0
     - 3
   * - ``u_lane*.u_pack``
     - ``component_stream[*].bits_q -> slack_q``
     - 12 to 14
     - 84.3
     - 29
   * - ``u_lane*.u_pack``
     - ``component_stream[*].position_q -> component_stream[*].fill_short_q``
     - 15 to 16
     - 84.8
     - 2
   * - ``u_lane*.u_pack``
     - ``position0_q -> step_count_q``
     - 14 to 15
     - 87.7
     - 3
   * - ``u_lane*.u_pack``
     - ``component_stream[*].position_q -> component_stream[*].bits_q``
     - 14 to 17
     - 89.3
     - 3
   * - ``u_lane*.u_pack``
     - ``component_stream[*].bits_q -> pad_q``
     - 10 to 14
     - 89.6
     - 7
   * - ``u_lane*.u_coder``
     - ``u_lane*.u_res_in.pointer_q -> c1_width``
     - 11 to 12
     - 89.7
     - 3
   * - ``u_lane*.u_res_in``
     - ``res1_slice_start -> beat_last_q``
     - 7
     - 90.1
     - 1
   * - ``u_lane*.u_res_in``
     - ``res0_slice_start -> beat_data_q[*]``
     - 6 to 7
     - 90.8
     - 7
   * - ``top``
     - ``u_lane*.u_res_in.beat_valid_q -> res1_ready``
     - 5
     - 90.9
     - 1
