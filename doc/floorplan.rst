Floorplan
=========

The block is placed flat, with both lanes, the three clock muxes, the APB
registers and the ten register-file macros in one core. Data enters on the
west edge, flows east through the coder, the pack stage, the balance FIFOs
and the multiplexer, and leaves on the east edge. The figures below are those
of the first placement of the full netlist (47,489 cells, 10,486 registers).

.. image:: images/placement.png
   :width: 800

Die size
--------

The die is sized for a starting utilization of 48%: the standard cells after
scan insertion and the macros, over the core. The floorplan step counts every
plain flop as its scan twin (``DFFHQNx1`` at 0.292 um2 becomes ``SDFHx1`` at
0.365 um2), so the figure is the area that placement starts from. With ``A``
the cell and macro area, ``m`` the core margin and a die 1.5 times as wide as
it is high, the core height ``h`` and width ``w`` follow from

.. math::

   w \cdot h = A / 0.48, \qquad w + 2m = 1.5 \, (h + 2m)

The height is rounded to whole rows (0.27 um) and the width to whole sites
(0.054 um).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard-cell area after the scan swap
     - 7,690.1 um2
   * - Macro area (eight 128x64 and two 64x64 register files)
     - 2,715.3 um2
   * - Core
     - 180.900 x 119.880 um (21,686.3 um2)
   * - Core margin
     - 1.08 um on each side
   * - Die
     - 183.060 x 122.040 um, 1.500 wide to high
   * - Starting utilization
     - 47.98%

The estimate of 7,400 um2 of cells and 2,700 um2 of macros gave about
176 x 117 um. The synthesized cells with their scan twins take 4% more, and
the die grew by the same share.

Lanes
-----

Lane 0 fills the north half of the core and lane 1 the south half, as mirror
images about the horizontal center line. In each lane the group coder and the
pack stage fill the western half. The eastern half holds the macros, flush
with the lane's outer edge (the north edge of the core for lane 0, the south
edge for lane 1), and the logic that serves them in the channels between.

The band between the lanes keeps the core clock mux and the root of its tree
at the die center and the link clock mux near the center of the east edge.
The APB clock mux stands near the south edge west of lane 1's macros, where
the APB pins enter. The cells of each mux (three clock gates and the merge
cell) are placed by the floorplan step and stay fixed.

Macros
------

The floorplan step finds the macros by their master and reads lane and FIFO
index from the instance name. The four balance FIFOs of a lane stand as two
back-to-back pairs: index 0 and 2 in R0 with their pins on the west edge,
index 1 and 3 in MY with their pins on the east edge. Every pin edge thus
faces a logic channel. The output FIFO stands in R0 near the east edge, with
its pins towards the multiplexer.

.. list-table::
   :header-rows: 1

   * - Instance in each lane
     - Orientation
     - x (um)
     - y in lane 0 (um)
     - y in lane 1 (um)
   * - ``u_bfifo[0].u_ram``
     - R0
     - 93.696
     - 87.360
     - 1.104
   * - ``u_bfifo[1].u_ram``
     - MY
     - 102.056
     - 87.360
     - 1.104
   * - ``u_bfifo[2].u_ram``
     - R0
     - 125.568
     - 87.360
     - 1.104
   * - ``u_bfifo[3].u_ram``
     - MY
     - 133.928
     - 87.360
     - 1.104
   * - ``u_ofifo.u_ram``
     - R0
     - 158.496
     - 92.928
     - 1.104

Positions are the lower left corners of the placed macros. They lie on a
0.048 um grid from the die origin, so that every M4 pin of a macro is centered
on an M4 track in both orientations.

The channels are 15.12 um between the pairs, 16.20 um between the second pair
and the output FIFO (the multiplexer), and 15.12 um from the output FIFO to the
core edge (the link output registers). A row piece shorter than about 14 um
beside a macro gets no tap and is removed by the tap step, so no channel is
narrower. Each channel also leaves room for the hold buffers at the pin edges,
about five buffers for each macro input. Each macro has a keep-out of 1.08 um
on every side, which is written as its halo and cuts the rows.

Pins
----

The pins are placed by port name, in regions of their edge, on M4 and M6 for
the west and east edges and on M5 and M7 for the north and south edges.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Stretch
   * - ``res0_*``
     - west
     - north half
   * - ``res1_*``
     - west
     - south half
   * - ``dsi0_*``
     - east
     - north half, above the center
   * - ``dsi1_*``
     - east
     - south half, below the center
   * - ``lnk_a``, ``lnk_b``, ``link_rst_n``
     - east
     - within 3 um of the center
   * - ``clk_a``, ``clk_b``, ``scan_clk``, ``core_rst_n``
     - north
     - within 3 um of the center
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - north
     - western half
   * - ``apb_*``, ``pclk``, ``presetn``
     - south
     - western half

Power grid
----------

The cells take their supply from M1 and M2 rails along the rows. Stacked vias
join the rails to vertical M9 straps, and M3 to M7 carry nothing of the grid
but these via stacks. M8 straps lie over the macros only: their supply pins
are horizontal M4 stripes, and stacked vias join those to the M8 straps above
them and the M8 straps to the M9 straps. An M8 strap over the rows would cover
rails of the other net, which could then reach no strap.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54 for each net
   * - M8
     - horizontal straps over the macros
     - 1.0
     - 6.0 for a VDD and VSS pair
   * - M9
     - vertical straps over the whole core
     - 1.2
     - 8.0 for a VDD and VSS pair, 2.8 apart

A pitch of 8.0 um on M9 puts at least one strap of each net over every macro,
which is 8.36 um wide. Every stacked via has its cuts at 0.114 um. The arrays
that the grid generator makes by default stand closer than the V6 spacing rule
allows, and 0.114 um is the pitch that the vias between M8 and M9 need. Both
nets pass the connectivity check of the grid, macro pins included.

Taps
----

``TAPCELL_ASAP7_75t_R`` serves as tap and as end cap, at a tap distance of
25 um. The run placed 1,069 taps and 2,352 end caps. Every row piece ends in
two end caps, so the short pieces in the channels have taps too, and no site
lies further than 15.6 um from a tap of its own or a neighbouring row, against
the limit of 30 um.

Scan
----

After the floorplan, every plain flop is rebuilt as its scan twin under its own
name: 10,450 flops. The 36 flops of the clock muxes run on the raw source
clocks and stay plain, off the chains. After global placement the flops are
ordered by clock tree, then in east-west passes over 16 horizontal bands, and
cut into 16 chains of 653 or 654 flops. Where a chain passes from one tree to
another, a lockup latch (``DLLx1``) clocked by the launching tree holds the
data for half a cycle. The run needed two, from the core tree to the link tree
and from the link tree to the APB tree. No chain ends on a synchronizer's
first stage. The scan flop has only an inverting output, so every chain
inverts at each flop. ``scan_en`` drives a buffer at its pin, and repair grows
a tree of 469 buffers and inverters behind it.

Placement
---------

Global placement is timing driven at a target density of 0.62, followed by the
scan stitching, electrical repair and detailed placement. Signal routing is
limited to M2 to M7 and clock routing to M4 to M7, since M1 holds the cell
pins and rails and M8 and M9 the grid.

.. list-table::
   :header-rows: 1

   * - Result at the slow corner, ideal clocks
     - Value
   * - Worst setup slack
     - +30.5 ps
   * - Total negative slack
     - 0 ps
   * - Worst hold slack
     - +7.3 ps
   * - Cells, taps and buffers included
     - 53,765
   * - Utilization after repair
     - 49.6%

Checks
------

``make place-check`` holds the placed design and the flow's settings to the
floorplan and scan targets: die aspect 1.5 within 0.02 with the long side east
to west, starting utilization 48% within 1, a keep-out on every macro with no
cell inside it, every pin on its side, the macro orientations and edges above,
16 chains whose lengths differ by at most 10% and that hold every scan flop,
and no signal or clock routing above M7. ``make place-check-selftest`` breaks
a copy of the placed design or of the settings for each of these targets and
expects the check to fail on it.
