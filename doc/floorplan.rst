Floorplan
=========

The block is placed flat, with both lanes, the three clock muxes, the APB
registers and the ten register-file macros in one core. Data enters on the
west edge, flows east through the coder, the pack stage, the balance FIFOs
and the multiplexer, and leaves on the east edge. The figures below are those
of the first routed layout of the full netlist (48,147 cells, 10,486 registers).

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
     - 7,734.9 um2
   * - Macro area (eight 128x64 and two 64x64 register files)
     - 2,715.3 um2
   * - Core
     - 181.332 x 120.150 um (21,787.0 um2)
   * - Core margin
     - 1.08 um on each side
   * - Die
     - 183.492 x 122.310 um, 1.500 wide to high
   * - Starting utilization
     - 47.97%

The estimate of 7,400 um2 of cells and 2,700 um2 of macros gave about
176 x 117 um. The synthesized cells with their scan twins take 4% more, and
the die grew by the same share.

From release 2.0 the die is fixed at release 1.2's size in the flow's settings,
so that both speed grades drop into the same place on the SoC. The floorplan
step then sets the core inside the margin and reports the starting
utilization, which the place check holds to 48% within one point. The
1.35 GHz netlist after the scan swap, spares included, may therefore grow by
at most 113 um2 over release 1.2's 7,848 um2.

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
     - 94.128
     - 87.600
     - 1.104
   * - ``u_bfifo[1].u_ram``
     - MY
     - 102.488
     - 87.600
     - 1.104
   * - ``u_bfifo[2].u_ram``
     - R0
     - 126.000
     - 87.600
     - 1.104
   * - ``u_bfifo[3].u_ram``
     - MY
     - 134.360
     - 87.600
     - 1.104
   * - ``u_ofifo.u_ram``
     - R0
     - 158.928
     - 93.216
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
From release 2.0 the floorplan step places every signal pin exactly as in
release 1.2's base layout, from the pin table that ``make pin-table`` wrote
from it (``signoff/pins_release_1.2.csv``), and ``make pin-compare`` holds the
final layout's outline and pins to that table. The regions below are those in
which the pins of release 1.2 were placed.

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
join the rails to vertical M7 straps, which lie under the vertical M9 straps
of the same net. Horizontal M8 straps cross the whole core and join the M7
straps below and the M9 straps above, so that current spreads across the rows
on M8 and along them on M7 and M9. No via stack passes M8, so an M8 strap may
cover rails of either net.

The register files' supply pins are horizontal M4 stripes. Two pairs of
vertical M5 straps cross the stripes in the middle of each macro, clear of the
pin edge on either side, and stacked vias join them to the M8 straps above the
macro.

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
   * - M5
     - vertical straps over the register files, two of each net
     - 0.216
     - 2.4 for a VDD and VSS pair
   * - M7
     - vertical straps under the M9 straps
     - 0.416
     - 4.0 for a VDD and VSS pair
   * - M8
     - horizontal straps over the whole core
     - 0.96
     - 3.0 for a VDD and VSS pair, 0.54 apart
   * - M9
     - vertical straps over the whole core
     - 0.96
     - 4.0 for a VDD and VSS pair, 1.04 apart

A pitch of 4.0 um on M9 puts two straps of each net over every macro, which
is 8.36 um wide. The M8 and M9 straps stay under 1.0 um wide, since a wider
strap needs 1.0 um to its neighbour. The M7 straps take about the room on M7
that the via stacks from the rails to M9 took before, and stay under the
0.64 um width limit of a vertical M7 shape. The stacks from the rails have at
most four columns of cuts, and those from the M5 straps at most four rows, for
the same limit on M7 and on M6. Every via array has its cuts at 0.114 um. The
arrays that the grid generator makes by default stand closer than the V6
spacing rule allows, and 0.114 um is the pitch that the vias between M8 and M9
need. Both nets pass the connectivity check of the grid, macro pins included.

Static drop
~~~~~~~~~~~

``make power`` times the final database at the typical corner and solves the
static drop of each rail. The register files draw their stated power, 1.5 mW
for a 128x64 and 1.0 mW for a 64x64 file. The cells draw what the timer finds
at its default activity on every input, which gives 35 mW for the cells. The
sign-off's drop check runs the workload instead, and takes the register files'
power from their Liberty views, 6.2 mW for a 128x64 and 4.5 mW for a 64x64
file, four times the stated power. Its figure is the one that counts.

The SoC's bumps are taken at a pitch of 50 um for each rail, VDD on a square
grid about the die center and VSS offset by 25 um in both directions, which
gives 9 VDD and 8 VSS bumps on the die. Each bump is taken as a 16 um pad. It
feeds every M9 strap of its net that passes under it, at points 2 um apart
along the pad, 288 points for VDD and 256 for VSS.
``build/flow/power_sources.toml`` holds the points in the form of the sign-off
configuration.

.. list-table::
   :header-rows: 1

   * - Grid
     - Feed
     - VDD, ``make power`` (mV)
     - VSS, ``make power`` (mV)
     - Sign-off drop check
   * - M9 0.96 um at 4.0 um, M8 1.6 um over the macros only, M4 to M8 stacks
       (whole sign-off run 3)
     - one point a strap
     - 54.5
     - 42.0
     - 74.9% VDD, 42.4% VSS
   * - M7 and M8 across the core, M5 over the macros, M8 1.6 um at 6.0 um
     - one point a strap
     - not run
     - not run
     - 2.31% VDD, 2.75% VSS
   * - the same, M8 0.96 um at 3.0 um
     - points 2 um apart
     - 3.39
     - 4.46
     - see the README

Without M8 across the rows, each M9 strap that no bump covered was fed only
through the M8 straps over the macros and the thin rails, and the register
files' current reached the bumps along single M9 straps. The sign-off's
current map showed 11 mA on one M9 strap over 61 um next to a balance FIFO.
The M8 straps across the core spread the current between all M9 straps. The
M5 straps take a register file's current from every one of its supply stripes,
where the stacks from M4 to M8 reached only the stripes under an M8 strap.

Taps
----

``TAPCELL_ASAP7_75t_R`` serves as tap and as end cap, at a tap distance of
25 um. The run placed 1,073 taps and 2,354 end caps. Every row piece ends in
two end caps, so the short pieces in the channels have taps too, and no site
lies further than 15.6 um from a tap of its own or a neighbouring row, against
the limit of 30 um.

Scan
----

After the floorplan, every plain flop is rebuilt as its scan twin under its own
name: 10,385 flops. The 36 flops of the clock muxes run on the raw source
clocks and stay plain, off the chains, and so do the 65 first stages of
synchronizers, so that each feeds its second stage alone. After global placement the flops are
ordered by clock tree, then in east-west passes over 16 horizontal bands, and
cut into 16 chains of 649 or 650 flops. Where a chain passes from one tree to
another, a lockup latch (``DLLx1``) clocked by the launching tree holds the
data for half a cycle. The run needed two, from the core tree to the link tree
and from the link tree to the APB tree. No chain ends on a synchronizer's
first stage. Once the clock trees are built, the tree stage stitches the
chains again before hold repair: the flops of each tree leaf by leaf, the
leaves in east-west passes over the same bands and the flops of a leaf by
nearest neighbour, cut again into 16 chains at the same ports. Consecutive
flops then share a leaf at 10,028 of the 10,369 links, and a flop's
clock-to-output covers the next scan input's hold without a delay cell
(record "Hold recovery"). The scan flop has only an inverting output, so
every chain inverts at each flop. ``scan_en`` drives a buffer at its pin, and repair grows
a tree of 459 buffers and inverters behind it.

Placement
---------

Global placement is timing driven at a target density of 0.62, followed by the
scan stitching, electrical repair and detailed placement. Signal routing is
limited to M2 to M7 and clock routing to M4 to M7, since M1 holds the cell
pins and rails and M8 and M9 the grid. M7, and M5 over the register files,
also carry straps of the grid.

.. list-table::
   :header-rows: 1

   * - Result at the slow corner, ideal clocks
     - Value
   * - Worst setup slack
     - +19.0 ps
   * - Total negative slack
     - 0 ps
   * - Worst hold slack
     - +10.1 ps
   * - Cells, taps and buffers included
     - 54,429
   * - Utilization after repair
     - 49.5%

Clock trees
-----------

Each domain has its tree from the merge cell of its clock mux, and every clock
cell is SLVT. ``make cts`` builds the trees on the placed design, sources the
flow constraints again with the trees in place, so that the port budgets
count from the registers' mean clock arrival, and repairs setup and hold at
the slow and fast corners. Ahead of the trees it puts a buffer on every data
port, and four ``BUFx2_ASAP7_75t_R`` behind each scan input. Shift times the
scan inputs from the core tree's mean arrival, which the flow constraints do
not, and the first flop of a chain whose clock comes late needs that delay
for hold. Repair may not touch these chains. Setup repair aims at 55 ps, the
specification's 50 ps in ``high`` at SS and the 5 ps by which the estimates
read pessimistic. Hold repair aims 5 ps above the constraints, the 95th
percentile of the gap between the estimates and the sign-off at the endpoints
that it serves, and may use the library's delay cells (``HB1xp67`` to
``HB4xp67``), which every other step leaves alone. Hold repair after the
tree, in ``shift`` and on the global routes puts no cell where it would leave
a path less than 88.9 ps of setup slack (a tenth of the ``clk_a`` period),
and delays the short branch of such a path instead. The ECO stage keeps
52 ps of setup and 1 ps of hold on the sign-off's extraction. The session that repairs hold in ``shift`` holds the flow
constraints as a second mode, so that it sees the functional setup too.

The core tree starts at the mux in the middle of the die. A
``BUFx12f_ASAP7_75t_SL`` behind the merge cell drives a scripted H-tree of four
levels, 31 buffers in all, down to 16 taps. The trunk nets carry a rule of
double width and spacing on M5 and M6. Each lane clock gate, and each queue
gate of the pack and the multiplexer, is copied to every tap that has
registers behind it, so that a gate takes the place of a buffer level, and
the 46 gates at the taps are ``ICGx4_ASAP7_75t_SL``, since each drives a
whole leaf tree. The ungated registers of a tap hang on a
``BUFx4_ASAP7_75t_SL`` at the tap. The tree step builds only the leaves below
the gates and tap buffers, with a skew bound of 40 ps, from
``BUFx4_ASAP7_75t_SL`` and ``BUFx6f_ASAP7_75t_SL`` below a
``BUFx8_ASAP7_75t_SL`` at each leaf's root. Release 2.0 used
``BUFx16f_ASAP7_75t_SL`` in the trunk, at the taps and at the leaf roots and
``BUFx8`` and ``BUFx12f`` in the leaves, loading no cell past 8.4% of its
capacitance limit, and the smaller cells take a sixth off the tree's power
(record "Clock tree power"). Each
register-file clock pin has its own clock gate in the netlist (specification,
Register-file clock gates). The tree steps find these 20 gates by their
wrapper instance (``*.u_ram.u_write_gate.u_icg``, ``*.u_ram.u_read_gate.u_icg``)
and place each one 2 um out from its macro's edge at the height of the pin
that it drives, with no buffer between gate and pin. Each is sized up to
``ICGx4_ASAP7_75t_SL``, which puts the macro pin about 50 ps behind its gate at
the slow corner, against 74 ps with the netlist's ``ICGx2``. The 18 gates on the core
clock are held back from the tree step and then joined to the tap that serves
their place, so the register files keep their level in the tree. The two read
gates of the output FIFOs are sinks of the link tree. A leaf whose registers
see the clock more than 30 ps before the latest leaf then gets a
``BUFx2_ASAP7_75t_SL`` named ``clock_pad_*`` at the root of its own tree, one a
pass. The register-file gates stay on the tap ahead of the pads, so that a pad
delays only registers. The run in the record "Repair placement" took 32 pads in two
passes.

The link and APB trees are small, 333 and 142 clock pins, and are built by the
tree step from their muxes near the east edge and near the APB pins. The 36
flops of the muxes themselves run on the raw source clocks, ahead of the
trees. Each source port drives its mux gate directly and its nine flops
through a buffer and a small tree of their own, so that no port drives
registers without a tree.

``make clock-report`` measures the insertion from each clock port to every
register and register-file clock pin, mux included, in each mode of both
speed grades at the slow, typical and fast corners, with the constraints'
derates. Insertion is the late arrival
of the rising edge, and skew is the spread of those arrivals over a domain.
The mux's own flops are listed apart and are not counted in a domain's skew.
The report fails when ``clk_a``, ``clk_b``, ``lnk_a``, ``lnk_b`` or ``pclk``
reaches a pin later than 350 ps, or when a domain's skew exceeds 80 ps, and a
limit of 100 ps was seen to fail it. ``scan_clk`` is reported and not held to
the limits. The figures below are those of ``high``; ``low`` differs by under
2 ps.

.. list-table::
   :header-rows: 1

   * - Domain and clock
     - Corner
     - After the tree, estimated wires (ps)
     - Skew (ps)
     - Routed, extracted wires (ps)
     - Skew (ps)
   * - core, ``clk_a``
     - slow
     - 267.3 to 303.4
     - 36.1
     - 250.0 to 285.3
     - 35.3
   * - core, ``clk_a``
     - fast
     - 174.2 to 196.5
     - 22.3
     - 160.1 to 182.2
     - 22.0
   * - link, ``lnk_a``
     - slow
     - 153.4 to 163.2
     - 9.8
     - 142.7 to 151.8
     - 9.0
   * - APB, ``pclk``
     - slow
     - 147.4 to 150.7
     - 3.3
     - 138.6 to 144.7
     - 6.1
   * - mux flops, ``clk_a``
     - slow
     - 123.5 to 124.9
     -
     - 105.7 to 106.7
     -

The routed figures are those of ``make signoff-clocks`` on ``route-12``. The
estimates after the tree lie 6 to 18 ps above them at the slow corner. The
flow extracts the routed layout as the sign-off does, with OpenROAD from its
DEF, and reads the SPEF back, so that its slack is the sign-off's to 0.1 ps
(run records "Extraction against the sign-off's" and "Correlation of the
flow's timing with the sign-off's").

Routing
-------

``make route`` routes signals on M2 to M7 and clocks on M4 to M7. Global
routing keeps the platform's adjustment of 0.25 on every layer and ends with no
edge over its capacity. 69 edges, scattered over the core, exceed the adjusted
capacity by one or two tracks, and 40 after repair. Repair then works on the global routes, and
detailed routing ends with no violation. The kit states no antenna rules, and
the antenna check finds nothing on the global or the detailed routes.
``make eco`` repairs setup, hold and the electrical limits on extracted wires
at both corners, under the flow constraints and then in ``shift``, and routes
again only the nets that the repair touched (run record "ECO stage"). Its
hold repair pads only the ends below its margin.
``make finish`` fills every row with the fillers of its threshold, joins all
supply pins with ``global_connect`` and writes ``build/flow/final.odb`` and
``final.def``. ``make gds`` merges the cells' own layouts into
``build/flow/final.gds`` with the platform's layer map, the cells kept as
instances and the register files as empty black boxes.

The abstract of the 128x64 register file starts its supply stripes 0.048 um
from the pin edge, 0.024 um from the nearest pins, which is inside the M4
spacing of 0.072 um to a wide shape. The stripes and pins are fixed and are
not judged against each other, but any routed metal past a pin's inner edge
or in front of a stripe's end is. The flow therefore reads a copy of the kit's
abstract, with its pins and stripes unchanged and an M4 obstruction from 0.024
to 0.048 um along the pin edge, so that via landings and wire ends stay on the
pins. Detailed routing ends with no violation, and the sign-off's
routing check, which reads the kit's own abstract, found no marker on route-11
(the record of the pin access at the 128x64 register files).

.. image:: images/layout.png
   :width: 800

.. list-table::
   :header-rows: 1

   * - Result of the final database
     - Value
   * - Worst setup slack, slow corner, extracted (``route-12``)
     - +19.9 ps
   * - Worst hold slack, fast corner, extracted (``route-12``)
     - +23.2 ps
   * - Router violations
     - 0
   * - Cells, without taps and fillers
     - 62,651
   * - Utilization
     - 54%

Spare cells
-----------

The base of release 1.2 carries spare groups, so that a later change to the
control logic can be made in metal alone. A group holds the cells below, about
2.16 um2 in all.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs tied
     - For
   * - ``SDFHx1``
     - 2
     - low
     - a new register, which joins a scan chain in metal
   * - ``INVx1``, ``BUFx2``
     - 2, 1
     - low
     - polarity, drive
   * - ``HB1xp67``
     - 1
     - low
     - hold repair in metal
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - high, low
     - any function
   * - ``AND2x2``, ``OR2x2``
     - 1, 1
     - high, low
     - set and clear terms
   * - ``AO22x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - high
     - read multiplexing, an input term ORed into a next state
   * - ``XOR2x1``
     - 1
     - low
     - edge detection
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     -
     - the group's ties

The group is sized from the commit-done change of release 1.2 and from what a
change to control logic usually needs. That change needs three registers and
18 gates on its own (eight two-input NORs, three NANDs, three AO22, three ORs,
an AND and an inverter), so two groups hold its registers and a little more
than one group its gates. A two-input NOR also maps onto an ``AOI22`` and an
OR onto an ``AO22`` whose second pair stays tied high, and an inverter onto a
NAND or a NOR, which is why those cells take the high tie. The ties split the
38 inputs of a group into 20 low and 18 high, so neither drives more than 20
pins. Every input, clock and scan pins included, is on a tie, and outputs are
open. The gates and ties are ``dont_touch``. The flops are not, since a
``dont_touch`` flop stops the tree builder, and their tied clock keeps them off
every tree, off the chains and out of repair.

The groups go in after global placement, named ``spare_gNN_*``, and are
legalized with the rest. A grid of 20 um over the core gives 9 by 6 points, and
46 of them lie off the macros and their halos. On a full 20 um grid no point is
more than 14.1 um from a group. Where a macro took a point, the registers
beside it can lie further, and a group goes to each register still beyond
15 um, farthest first: five groups. Where at least 12 registers of the control
blocks (APB registers, core and link control, the clock muxes) lie within 5 um
of a point of a 10 um grid, and no group lies within 7 um, one more group goes
there: seven groups, most of them beside the APB registers at the south edge.
The base holds 58 groups, 1,044 cells and 125.2 um2, 1.49% of the sign-off's
cell area of 8,387.9 um2, and the starting utilization rises from 47.91% to
48.48%. The plan's estimate of 45 groups and 1.1% counted the grid alone.
``make spare-reach`` measures the reach: every register lies within 14.8 um of
a group and 14.4 um of a spare flop (base of release 1.2).

From release 2.0 the spare stage starts from release 1.2's 58 groups, whose
points ``make spare-points`` took from that layout as the mean origin of each
group's cells (``flow/spare_points.csv``), and adds a group only for a
register still beyond reach. It adds groups until every register lies within
14.5 um of one after global placement, since legalization and repair still
move registers. The routed layout of release 2.0 holds the 58 groups within 0.63 um of
their places in release 1.2 (0.18 um on average) and two more for reach.

.. figure:: images/spares.png
   :width: 80%

   Spare groups of the base, highlighted on the placed design.

Checks
------

``make place-check`` holds the placed design and the flow's settings to the
floorplan and scan targets: die aspect 1.5 within 0.02 with the long side east
to west, starting utilization 48% within 1 with the spare groups counted, a
keep-out on every macro with no cell inside it, every pin on its side, the
macro orientations and edges above, 16 chains whose lengths differ by at most
10% and that hold every scan flop but the spares, which it counts apart, and no
signal or clock routing above M7. ``make place-check-selftest`` breaks
a copy of the placed design or of the settings for each of these targets and
expects the check to fail on it.
