First placement of the full netlist
===================================

The first synthesis of the whole RTL (46,936 cells, 10,430 registers) went
through the floorplan, the power grid, the scan swap and placement with the
flow constraints. It fixed the die size and showed one functional path through
a lockup latch. A second synthesis of a later RTL (47,489 cells, 10,486
registers) then went through the same flow unchanged.

Die size
--------

The floorplan step recomputed the die from the synthesized area, with every
plain flop counted as its scan twin.

.. code-block:: text

   floorplan: cells 7690.1 um2 after scan swap, macros 2715.3 um2
   floorplan: die 183.060 x 122.040 um, core 180.900 x 119.880 um, utilization 47.98 %
   scan swap: 10450 flops swapped, 36 clock mux flops kept plain

The plan's estimate of 176 x 117 um rested on 7,400 um2 of cells. The scan
flops alone add 0.073 um2 for each of about 10,450 registers, 760 um2 in all,
and the die grew by 4% in area.

Lockup latch path
-----------------

The first run ended with a single failing endpoint:

.. code-block:: text

   Startpoint: scan_lockup_0 (negative level-sensitive latch clocked by clk_a)
   Endpoint: u_lane1.u_link_out.data_q[28]$_DFFE_PP_
           -167.69   slack (VIOLATED)

The chains are ordered by clock tree, so a chain that passes from the core
tree to the link tree does so through a lockup latch clocked by the core
clock. The flow constraints leave ``scan_en`` free, so that shift paths get
hold repair, and they time the latch's output into the scan input of the link
flop as a path from ``clk_a`` to ``lnk_a``. That path only carries data in
shift, where ``scan_clk`` runs both trees. The placement stage now sets a false
path from the lockup latches, which it creates itself, once they are stitched.
The sign-off modes hold ``scan_en`` at 0 in ``high`` and ``low``, which turns
off the scan input checks of the flops, and time the latches on ``scan_clk``
in ``shift``.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - place-1, lockup path timed
     - 46,936 cells
     - -167.7
     - -167.7
     - +13.1
   * - place-2, false path from the lockup latches
     - 46,936 cells
     - +14.0
     - 0
     - +13.1
   * - place-3, later RTL
     - 47,489 cells
     - +30.5
     - 0
     - +7.3

The worst setup path of place-3 runs inside the pack stage of lane 0, from
``u_lane0.u_pack.p1_a_component[0]`` to
``u_lane0.u_pack.component_stream[1].bits_q[8]``.

Floorplan check
---------------

``make place-check`` passed on place-3, and ``make place-check-selftest``
caught each of its seven broken copies.

.. code-block:: text

   PASS die_aspect: 183.06 x 122.04 um, 1.500 wide to high (target 1.50 +- 0.02, long side east-west)
   PASS utilization: 47.97 % of a 21686.3 um2 core (target 48.0 +- 1.0)
   PASS keepouts: 10 macros with keep-outs, no cell inside one
   PASS pin_sides: 688 signal pins on their sides
   PASS macro_orientation: balance FIFOs R0 and MY in pairs, flush with the outer edges
   PASS scan_chains: 16 chains of 653 to 654 flops, 10450 flops in all
   PASS routing_layers: signal and clock routing at most M7

On place-1 the keep-out check first failed on end caps that abut the keep-out
of ``u_lane1.u_ofifo.u_ram``, by a rounding error in the sum of position and
width. The check now allows half a database unit.

Not checked
-----------

Hold at placement is read with ideal clocks and says little. No routing, no
extraction and no sign-off run (``signoff run --early`` included) followed
these placements, because the sign-off configuration of the block does not
exist yet. Both netlists were synthesized from RTL that still changed.
