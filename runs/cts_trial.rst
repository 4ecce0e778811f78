Clock tree trial
================

The core clock tree was built on the placed design as the plan draws it, to
see whether the insertion cap of 350 ps (333 ps before the 5% late derate) can
be met. ``make cts-trial`` builds it from ``build/flow/place.odb`` and reports
the latency from ``clk_a`` with the B and scan gates closed, as in ``high``,
and from ``clk_b`` with the A and scan gates closed, as in ``low``. Wires are
estimated from the placement with the M5 values for clock nets, and the
constraints' derates apply (late 1.05, early 0.95, and 1.10 on the register
files, whose view is typical only).

Tree
----

The trunk is an H-tree of ``BUFx16f_ASAP7_75t_SL``: one buffer at the die
center behind the mux's merge cell, then four levels that halve the core in
turn down to 16 taps. The trunk nets carry a non-default rule of double width
and spacing on M5 and M6. The tree step builds only the leaves, on the nets
below the taps. The register files' clock pins are held back from the tree
step and then joined to the tap that serves their place, each through a
``BUFx4_ASAP7_75t_SL`` at its pin.

Runs
----

The first trial hung the lane clock gates (``u_front_cg`` and ``u_mux_cg`` of
each lane) on their nearest tap like any register. Behind each gate the tree
step then built one tree over the whole lane, from wherever placement had put
the gate, and 3,374 registers of the front gate took 124 ps of leaves alone.

.. code-block:: text

   timing: clk_a worst latency 400.7 ps at u_lane1.u_pack.component_stream[1].u_queue.entry_q[0][19]$_DFFE_PP_/CLK

The second trial copied each lane gate to every tap that has registers behind
it, with the copy at its tap and the registers of that tap behind the copy.
The tree step still built a tree on each tap net, whose loads were now the
gate copies and the ungated registers, so the gates sat two buffer levels
below the tap:

.. code-block:: text

   timing: clk_a worst latency 355.8 ps at u_lane1.u_pack.pad_q[5]$_DFFE_PP_/CLK

The third trial drives the gate copies straight from the tap and puts the
ungated registers behind a buffer of the same size at the tap, so that a gate
takes the place of a buffer level. Only the nets below the gates and tap
buffers are left to the tree step.

.. code-block:: text

   cts trial: 18 register file clock pins held back, 24 gated branches, 20 gate copies
   timing: clk_a to flops 210.7 to 308.3 ps, latest at u_lane0.u_pack.u_queue0.assembly_q[39]$_DFFE_PP_/CLK
   timing: clk_a to register files 245.3 to 289.9 ps, latest at u_lane1.u_bfifo[0].u_ram.u_ram/rclk
   timing: clk_b to flops 208.8 to 305.7 ps, latest at u_lane0.u_pack.u_queue0.assembly_q[39]$_DFFE_PP_/CLK
   timing: clk_b to register files 243.5 to 287.4 ps, latest at u_lane1.u_bfifo[0].u_ram.u_ram/rclk

The lower figure of each range is the earliest arrival with the early derate
and the upper one the latest with the late derate, so the range is wider than
the skew. The mux's own registers, which run on the source clocks, are left out
of these figures.

.. list-table::
   :header-rows: 1

   * - Trial
     - Netlist
     - Worst latency from ``clk_a`` (ps)
     - From ``clk_b`` (ps)
     - To register files (ps)
   * - 1, gates on the taps as registers
     - 46,936 cells
     - 400.7
     - 401.0
     - 266.6
   * - 2, gate copies below the tap's tree
     - 46,936 cells
     - 355.8
     - 356.0
     - 269.8
   * - 3, gate copies and tap buffers on the taps
     - 47,489 cells
     - 308.3
     - 305.7
     - 289.9

The third tree meets the cap of 350 ps with 42 ps to spare, and the design
target of 333 ps before derate. Along the late clock path to its worst
register the port, the mux gate and the merge cell take about 90 ps, the five
trunk levels about 120 ps, the gate copy at the tap 19 ps and the two leaf
levels about 80 ps. The leaves are the part left to shorten, since the last
leaf buffer alone takes 47 ps.

Not checked
-----------

The trial is not routed, and its wires are estimates. Its copies of the lane
gates are a change of the netlist that the equivalence check has not seen.
The skew between registers joined by a path was not measured apart from the
derates, and no timing repair followed the tree. The link and APB trees were
not built.
