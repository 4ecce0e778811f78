Integration notes
=================

Sapele-ESM is delivered as a hard block of 183.492 x 122.310 um with the views
below. ``make handoff`` writes them into ``build/handoff/``, and ``make
handoff-check`` reads each of them back in a fresh session of OpenROAD,
OpenSTA or KLayout. This page lists what the SoC must provide and what it can
rely on at the block's boundary. The ports and registers are defined in the
interface description, the coding and the timing of resets and switches in
the specification.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - Layout
     - ``sapele_esm.gds``
     - top cell ``sapele_esm``, cells as instances, the register files as
       empty black boxes
   * - Abstract
     - ``sapele_esm.lef``
     - class ``BLOCK``, signal pins on M4 to M7, supply straps on M9
   * - Netlist
     - ``sapele_esm.v``
     - without tap, fill and decap cells
   * - Parasitics
     - ``sapele_esm_slow.spef``, ``_typical``, ``_fast``
     - one file for each corner; the kit's extraction rules hold one model,
       so the three carry the same values
   * - Timing
     - ``sapele_esm_MODE_CORNER.lib``, ``sapele_esm_1350_MODE_CORNER.lib``
     - one cell a speed grade, mode and corner, written with only that corner
       loaded and without input drivers, which the SoC's timing supplies, and
       with each arc timed from its own tables as the sign-off times the block
   * - Constraints
     - ``sapele_esm_MODE.sdc``, ``sapele_esm_1350_MODE.sdc``
     - one file a speed grade and mode, for the netlist with its parasitics

The timing views' delay arcs carry no derates, so that the SoC's derates on
the block's instance apply to them. Their setup and hold checks carry the
block's own derates, so the SoC's derates on the instance must leave checks
out (no ``-cell_check``), or they count twice.

Speed grades
------------

The block is delivered in two speed grades from one layout, with the core
clock at 1.125 GHz or at 1.35 GHz. The layout, abstract, netlist and
parasitics are the same files for both grades, so the die, the pins and the
SoC's floorplan do not depend on the grade. The timing views and the
hand-off constraints are written for each grade under its own clocks and
budgets.

.. list-table::
   :header-rows: 1

   * - Grade
     - Timing views
     - Constraints
   * - 1.125 GHz
     - ``sapele_esm_MODE_CORNER.lib``
     - ``sapele_esm_MODE.sdc``
   * - 1.35 GHz
     - ``sapele_esm_1350_MODE_CORNER.lib``
     - ``sapele_esm_1350_MODE.sdc``

MODE is ``high``, ``low`` or ``shift``, and CORNER is ``slow``, ``typical`` or
``fast``.

The grades differ in the core clocks and in what follows from their periods.
The setup uncertainty is 3% of the period, and the budget at a residual port
45% of its core clock's period, in both grades. To take the 1.35 GHz grade,
the SoC reads that grade's timing views and constraints and changes these
figures in its own constraints:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz
     - 1.35 GHz
   * - ``clk_a`` period
     - 888.9 ps
     - 740.7 ps
   * - ``clk_b`` period
     - 1,777.8 ps
     - 1,481.5 ps
   * - ``clk_a`` setup uncertainty
     - 26.7 ps
     - 22.2 ps
   * - ``clk_b`` setup uncertainty
     - 53.4 ps
     - 44.4 ps
   * - ``res0_*``, ``res1_*`` budget in ``high``
     - 400.0 ps
     - 333.3 ps
   * - ``res0_*``, ``res1_*`` budget in ``low``
     - 800.0 ps
     - 666.7 ps

``lnk_a``, ``lnk_b``, ``pclk`` and ``scan_clk``, the budgets at the link, APB
and scan ports, the bounds without clock latency, the loads and the hold
uncertainty are the same in both grades. The bound on the block's own clock
crossings also follows the grade (800 ps at 1.125 GHz, 660 ps at 1.35 GHz).
It lies inside the block and is carried by each grade's constraints, so the
SoC sets nothing for it.

Clocks
------

Each functional clock enters at its own port and is selected inside the block
by a glitch-free mux at the root of its tree. The SoC supplies the two core
sources and the two link sources at all times during a rate switch, because a
mux's gate for the new source opens only after it has seen the old source's
gate closed, and that handshake runs on both clocks. A switch takes at most
five cycles of the slower clock (the specification defines its start and end).

``pclk`` runs at 50 to 100 MHz. Each framing-error and over-size event reaches
the APB domain as a toggle held for 32 cycles of its source clock, and a
``pclk`` period must be shorter than 32 periods of the fastest core source
(23.7 ns for ``clk_a`` at 1.35 GHz).

Clock insertion
~~~~~~~~~~~~~~~

The neighbours balance their port registers to the block's insertion delay.
Insertion is the late arrival of the rising edge at a register or
register-file clock pin, with the constraints' derates, and skew is the spread
of those arrivals over a domain. The clock mux's own flops run on the raw
source clocks and are listed apart, without a skew. The figures are measured
on the routed layout with wires extracted by the flow and the cells of each
corner. A row marked as an estimate holds register-file clock pins, whose
load comes from the register files' typical view at every corner. Both
grades share the tree, and each mode is timed under its own grade's
constraints, which set the same derates, so the two grades' tables agree.

Each register-file clock pin is driven by its own clock gate, which stands
about 2 um from the pin (specification, Register-file clock gates). The last
tables give the late arrival at each gate's clock pin and the gate's lead on
the macro pin, which is the gate's delay into the pin. A gate's enable is
timed to the gate's clock pin, so the SoC's view of the block needs no
change for it. The tables are generated by ``scripts/clock_table.py`` from
the clock report of ``make signoff-clocks`` on the layout of the working tree
before release 2.1 (``make handoff-clocks`` runs both).

.. begin clock table
.. generated by scripts/clock_table.py from the clock report of ``make signoff-clocks`` on commit 3dd0a4e with uncommitted changes; edit the script, not the table

.. list-table:: Clock insertion in ``high`` at 1.125 GHz, ps
   :header-rows: 1

   * - Domain
     - Clock
     - Corner
     - Pins
     - Min
     - Mean
     - Max
     - Skew
   * - core
     - ``clk_a``
     - SS, estimate
     - 10,005
     - 265.4
     - 280.7
     - 300.1
     - 34.7
   * - core
     - ``clk_a``
     - TT
     - 10,005
     - 198.0
     - 210.6
     - 224.2
     - 26.2
   * - core
     - ``clk_a``
     - FF, estimate
     - 10,005
     - 161.7
     - 173.2
     - 183.6
     - 21.9
   * - link
     - ``lnk_a``
     - SS, estimate
     - 333
     - 172.3
     - 179.5
     - 182.1
     - 9.8
   * - link
     - ``lnk_a``
     - TT
     - 333
     - 126.3
     - 132.1
     - 134.2
     - 7.9
   * - link
     - ``lnk_a``
     - FF, estimate
     - 333
     - 101.3
     - 106.1
     - 108.4
     - 7.1
   * - APB
     - ``pclk``
     - SS
     - 145
     - 126.9
     - 128.8
     - 130.2
     - 3.3
   * - APB
     - ``pclk``
     - TT
     - 145
     - 92.6
     - 94.1
     - 95.5
     - 2.9
   * - APB
     - ``pclk``
     - FF
     - 145
     - 73.4
     - 75.3
     - 77.3
     - 3.9
   * - mux flops
     - ``clk_a``
     - SS
     - 11
     - 90.5
     - 90.7
     - 90.8
     - 
   * - mux flops
     - ``clk_a``
     - TT
     - 11
     - 65.2
     - 65.5
     - 65.5
     - 
   * - mux flops
     - ``clk_a``
     - FF
     - 11
     - 51.8
     - 52.0
     - 52.1
     - 
   * - mux flops
     - ``clk_b``
     - SS
     - 10
     - 88.8
     - 89.1
     - 89.2
     - 
   * - mux flops
     - ``clk_b``
     - TT
     - 10
     - 63.9
     - 64.2
     - 64.3
     - 
   * - mux flops
     - ``clk_b``
     - FF
     - 10
     - 50.8
     - 51.0
     - 51.1
     - 
   * - mux flops
     - ``lnk_a``
     - SS
     - 11
     - 68.5
     - 68.7
     - 68.8
     - 
   * - mux flops
     - ``lnk_a``
     - TT
     - 11
     - 49.8
     - 50.0
     - 50.1
     - 
   * - mux flops
     - ``lnk_a``
     - FF
     - 11
     - 40.1
     - 40.4
     - 40.5
     - 
   * - mux flops
     - ``lnk_b``
     - SS
     - 10
     - 67.6
     - 67.7
     - 67.9
     - 
   * - mux flops
     - ``lnk_b``
     - TT
     - 10
     - 49.2
     - 49.3
     - 49.4
     - 
   * - mux flops
     - ``lnk_b``
     - FF
     - 10
     - 39.7
     - 39.8
     - 39.9
     - 

.. list-table:: Clock insertion in ``low`` at 1.125 GHz, ps
   :header-rows: 1

   * - Domain
     - Clock
     - Corner
     - Pins
     - Min
     - Mean
     - Max
     - Skew
   * - core
     - ``clk_b``
     - SS, estimate
     - 10,005
     - 265.2
     - 280.5
     - 299.9
     - 34.7
   * - core
     - ``clk_b``
     - TT
     - 10,005
     - 197.9
     - 210.5
     - 224.1
     - 26.2
   * - core
     - ``clk_b``
     - FF, estimate
     - 10,005
     - 161.7
     - 173.3
     - 183.6
     - 21.9
   * - link
     - ``lnk_b``
     - SS, estimate
     - 333
     - 172.3
     - 179.5
     - 182.0
     - 9.8
   * - link
     - ``lnk_b``
     - TT
     - 333
     - 126.4
     - 132.2
     - 134.3
     - 7.9
   * - link
     - ``lnk_b``
     - FF, estimate
     - 333
     - 101.5
     - 106.3
     - 108.5
     - 7.1
   * - APB
     - ``pclk``
     - SS
     - 145
     - 126.9
     - 128.8
     - 130.2
     - 3.3
   * - APB
     - ``pclk``
     - TT
     - 145
     - 92.6
     - 94.1
     - 95.5
     - 2.9
   * - APB
     - ``pclk``
     - FF
     - 145
     - 73.4
     - 75.3
     - 77.3
     - 3.9
   * - mux flops
     - ``clk_a``
     - SS
     - 11
     - 90.5
     - 90.7
     - 90.8
     - 
   * - mux flops
     - ``clk_a``
     - TT
     - 11
     - 65.2
     - 65.5
     - 65.5
     - 
   * - mux flops
     - ``clk_a``
     - FF
     - 11
     - 51.8
     - 52.0
     - 52.1
     - 
   * - mux flops
     - ``clk_b``
     - SS
     - 10
     - 88.8
     - 89.1
     - 89.2
     - 
   * - mux flops
     - ``clk_b``
     - TT
     - 10
     - 63.9
     - 64.2
     - 64.3
     - 
   * - mux flops
     - ``clk_b``
     - FF
     - 10
     - 50.8
     - 51.0
     - 51.1
     - 
   * - mux flops
     - ``lnk_a``
     - SS
     - 11
     - 68.5
     - 68.7
     - 68.8
     - 
   * - mux flops
     - ``lnk_a``
     - TT
     - 11
     - 49.8
     - 50.0
     - 50.1
     - 
   * - mux flops
     - ``lnk_a``
     - FF
     - 11
     - 40.1
     - 40.4
     - 40.5
     - 
   * - mux flops
     - ``lnk_b``
     - SS
     - 10
     - 67.6
     - 67.7
     - 67.9
     - 
   * - mux flops
     - ``lnk_b``
     - TT
     - 10
     - 49.2
     - 49.3
     - 49.4
     - 
   * - mux flops
     - ``lnk_b``
     - FF
     - 10
     - 39.7
     - 39.8
     - 39.9
     - 

.. list-table:: Clock insertion in ``shift`` at 1.125 GHz, ps
   :header-rows: 1

   * - Domain
     - Clock
     - Corner
     - Pins
     - Min
     - Mean
     - Max
     - Skew
   * - core
     - ``scan_clk``
     - SS, estimate
     - 10,005
     - 286.6
     - 301.9
     - 321.3
     - 34.7
   * - core
     - ``scan_clk``
     - TT
     - 10,005
     - 220.6
     - 233.2
     - 246.8
     - 26.2
   * - core
     - ``scan_clk``
     - FF, estimate
     - 10,005
     - 185.6
     - 197.1
     - 207.4
     - 21.9
   * - link
     - ``scan_clk``
     - SS, estimate
     - 333
     - 219.8
     - 227.0
     - 229.6
     - 9.8
   * - link
     - ``scan_clk``
     - TT
     - 333
     - 169.8
     - 175.5
     - 177.7
     - 7.9
   * - link
     - ``scan_clk``
     - FF, estimate
     - 333
     - 143.1
     - 148.0
     - 150.2
     - 7.1
   * - APB
     - ``scan_clk``
     - SS
     - 145
     - 178.5
     - 180.3
     - 181.7
     - 3.3
   * - APB
     - ``scan_clk``
     - TT
     - 145
     - 138.0
     - 139.5
     - 140.9
     - 2.9
   * - APB
     - ``scan_clk``
     - FF
     - 145
     - 116.3
     - 118.2
     - 120.3
     - 3.9
   * - mux flops
     - ``clk_a``
     - SS
     - 11
     - 90.5
     - 90.7
     - 90.8
     - 
   * - mux flops
     - ``clk_a``
     - TT
     - 11
     - 65.2
     - 65.5
     - 65.5
     - 
   * - mux flops
     - ``clk_a``
     - FF
     - 11
     - 51.8
     - 52.0
     - 52.1
     - 
   * - mux flops
     - ``clk_b``
     - SS
     - 10
     - 88.8
     - 89.1
     - 89.2
     - 
   * - mux flops
     - ``clk_b``
     - TT
     - 10
     - 63.9
     - 64.2
     - 64.3
     - 
   * - mux flops
     - ``clk_b``
     - FF
     - 10
     - 50.8
     - 51.0
     - 51.1
     - 
   * - mux flops
     - ``lnk_a``
     - SS
     - 11
     - 68.5
     - 68.7
     - 68.8
     - 
   * - mux flops
     - ``lnk_a``
     - TT
     - 11
     - 49.8
     - 50.0
     - 50.1
     - 
   * - mux flops
     - ``lnk_a``
     - FF
     - 11
     - 40.1
     - 40.4
     - 40.5
     - 
   * - mux flops
     - ``lnk_b``
     - SS
     - 10
     - 67.6
     - 67.7
     - 67.9
     - 
   * - mux flops
     - ``lnk_b``
     - TT
     - 10
     - 49.2
     - 49.3
     - 49.4
     - 
   * - mux flops
     - ``lnk_b``
     - FF
     - 10
     - 39.7
     - 39.8
     - 39.9
     - 

.. list-table:: Clock insertion in ``high`` at 1.35 GHz, ps
   :header-rows: 1

   * - Domain
     - Clock
     - Corner
     - Pins
     - Min
     - Mean
     - Max
     - Skew
   * - core
     - ``clk_a``
     - SS, estimate
     - 10,005
     - 265.4
     - 280.7
     - 300.1
     - 34.7
   * - core
     - ``clk_a``
     - TT
     - 10,005
     - 198.0
     - 210.6
     - 224.2
     - 26.2
   * - core
     - ``clk_a``
     - FF, estimate
     - 10,005
     - 161.7
     - 173.2
     - 183.6
     - 21.9
   * - link
     - ``lnk_a``
     - SS, estimate
     - 333
     - 172.3
     - 179.5
     - 182.1
     - 9.8
   * - link
     - ``lnk_a``
     - TT
     - 333
     - 126.3
     - 132.1
     - 134.2
     - 7.9
   * - link
     - ``lnk_a``
     - FF, estimate
     - 333
     - 101.3
     - 106.1
     - 108.4
     - 7.1
   * - APB
     - ``pclk``
     - SS
     - 145
     - 126.9
     - 128.8
     - 130.2
     - 3.3
   * - APB
     - ``pclk``
     - TT
     - 145
     - 92.6
     - 94.1
     - 95.5
     - 2.9
   * - APB
     - ``pclk``
     - FF
     - 145
     - 73.4
     - 75.3
     - 77.3
     - 3.9
   * - mux flops
     - ``clk_a``
     - SS
     - 11
     - 90.5
     - 90.7
     - 90.8
     - 
   * - mux flops
     - ``clk_a``
     - TT
     - 11
     - 65.2
     - 65.5
     - 65.5
     - 
   * - mux flops
     - ``clk_a``
     - FF
     - 11
     - 51.8
     - 52.0
     - 52.1
     - 
   * - mux flops
     - ``clk_b``
     - SS
     - 10
     - 88.8
     - 89.1
     - 89.2
     - 
   * - mux flops
     - ``clk_b``
     - TT
     - 10
     - 63.9
     - 64.2
     - 64.3
     - 
   * - mux flops
     - ``clk_b``
     - FF
     - 10
     - 50.8
     - 51.0
     - 51.1
     - 
   * - mux flops
     - ``lnk_a``
     - SS
     - 11
     - 68.5
     - 68.7
     - 68.8
     - 
   * - mux flops
     - ``lnk_a``
     - TT
     - 11
     - 49.8
     - 50.0
     - 50.1
     - 
   * - mux flops
     - ``lnk_a``
     - FF
     - 11
     - 40.1
     - 40.4
     - 40.5
     - 
   * - mux flops
     - ``lnk_b``
     - SS
     - 10
     - 67.6
     - 67.7
     - 67.9
     - 
   * - mux flops
     - ``lnk_b``
     - TT
     - 10
     - 49.2
     - 49.3
     - 49.4
     - 
   * - mux flops
     - ``lnk_b``
     - FF
     - 10
     - 39.7
     - 39.8
     - 39.9
     - 

.. list-table:: Clock insertion in ``low`` at 1.35 GHz, ps
   :header-rows: 1

   * - Domain
     - Clock
     - Corner
     - Pins
     - Min
     - Mean
     - Max
     - Skew
   * - core
     - ``clk_b``
     - SS, estimate
     - 10,005
     - 265.2
     - 280.5
     - 299.9
     - 34.7
   * - core
     - ``clk_b``
     - TT
     - 10,005
     - 197.9
     - 210.5
     - 224.1
     - 26.2
   * - core
     - ``clk_b``
     - FF, estimate
     - 10,005
     - 161.7
     - 173.3
     - 183.6
     - 21.9
   * - link
     - ``lnk_b``
     - SS, estimate
     - 333
     - 172.3
     - 179.5
     - 182.0
     - 9.8
   * - link
     - ``lnk_b``
     - TT
     - 333
     - 126.4
     - 132.2
     - 134.3
     - 7.9
   * - link
     - ``lnk_b``
     - FF, estimate
     - 333
     - 101.5
     - 106.3
     - 108.5
     - 7.1
   * - APB
     - ``pclk``
     - SS
     - 145
     - 126.9
     - 128.8
     - 130.2
     - 3.3
   * - APB
     - ``pclk``
     - TT
     - 145
     - 92.6
     - 94.1
     - 95.5
     - 2.9
   * - APB
     - ``pclk``
     - FF
     - 145
     - 73.4
     - 75.3
     - 77.3
     - 3.9
   * - mux flops
     - ``clk_a``
     - SS
     - 11
     - 90.5
     - 90.7
     - 90.8
     - 
   * - mux flops
     - ``clk_a``
     - TT
     - 11
     - 65.2
     - 65.5
     - 65.5
     - 
   * - mux flops
     - ``clk_a``
     - FF
     - 11
     - 51.8
     - 52.0
     - 52.1
     - 
   * - mux flops
     - ``clk_b``
     - SS
     - 10
     - 88.8
     - 89.1
     - 89.2
     - 
   * - mux flops
     - ``clk_b``
     - TT
     - 10
     - 63.9
     - 64.2
     - 64.3
     - 
   * - mux flops
     - ``clk_b``
     - FF
     - 10
     - 50.8
     - 51.0
     - 51.1
     - 
   * - mux flops
     - ``lnk_a``
     - SS
     - 11
     - 68.5
     - 68.7
     - 68.8
     - 
   * - mux flops
     - ``lnk_a``
     - TT
     - 11
     - 49.8
     - 50.0
     - 50.1
     - 
   * - mux flops
     - ``lnk_a``
     - FF
     - 11
     - 40.1
     - 40.4
     - 40.5
     - 
   * - mux flops
     - ``lnk_b``
     - SS
     - 10
     - 67.6
     - 67.7
     - 67.9
     - 
   * - mux flops
     - ``lnk_b``
     - TT
     - 10
     - 49.2
     - 49.3
     - 49.4
     - 
   * - mux flops
     - ``lnk_b``
     - FF
     - 10
     - 39.7
     - 39.8
     - 39.9
     - 

.. list-table:: Clock insertion in ``shift`` at 1.35 GHz, ps
   :header-rows: 1

   * - Domain
     - Clock
     - Corner
     - Pins
     - Min
     - Mean
     - Max
     - Skew
   * - core
     - ``scan_clk``
     - SS, estimate
     - 10,005
     - 286.6
     - 301.9
     - 321.3
     - 34.7
   * - core
     - ``scan_clk``
     - TT
     - 10,005
     - 220.6
     - 233.2
     - 246.8
     - 26.2
   * - core
     - ``scan_clk``
     - FF, estimate
     - 10,005
     - 185.6
     - 197.1
     - 207.4
     - 21.9
   * - link
     - ``scan_clk``
     - SS, estimate
     - 333
     - 219.8
     - 227.0
     - 229.6
     - 9.8
   * - link
     - ``scan_clk``
     - TT
     - 333
     - 169.8
     - 175.5
     - 177.7
     - 7.9
   * - link
     - ``scan_clk``
     - FF, estimate
     - 333
     - 143.1
     - 148.0
     - 150.2
     - 7.1
   * - APB
     - ``scan_clk``
     - SS
     - 145
     - 178.5
     - 180.3
     - 181.7
     - 3.3
   * - APB
     - ``scan_clk``
     - TT
     - 145
     - 138.0
     - 139.5
     - 140.9
     - 2.9
   * - APB
     - ``scan_clk``
     - FF
     - 145
     - 116.3
     - 118.2
     - 120.3
     - 3.9
   * - mux flops
     - ``clk_a``
     - SS
     - 11
     - 90.5
     - 90.7
     - 90.8
     - 
   * - mux flops
     - ``clk_a``
     - TT
     - 11
     - 65.2
     - 65.5
     - 65.5
     - 
   * - mux flops
     - ``clk_a``
     - FF
     - 11
     - 51.8
     - 52.0
     - 52.1
     - 
   * - mux flops
     - ``clk_b``
     - SS
     - 10
     - 88.8
     - 89.1
     - 89.2
     - 
   * - mux flops
     - ``clk_b``
     - TT
     - 10
     - 63.9
     - 64.2
     - 64.3
     - 
   * - mux flops
     - ``clk_b``
     - FF
     - 10
     - 50.8
     - 51.0
     - 51.1
     - 
   * - mux flops
     - ``lnk_a``
     - SS
     - 11
     - 68.5
     - 68.7
     - 68.8
     - 
   * - mux flops
     - ``lnk_a``
     - TT
     - 11
     - 49.8
     - 50.0
     - 50.1
     - 
   * - mux flops
     - ``lnk_a``
     - FF
     - 11
     - 40.1
     - 40.4
     - 40.5
     - 
   * - mux flops
     - ``lnk_b``
     - SS
     - 10
     - 67.6
     - 67.7
     - 67.9
     - 
   * - mux flops
     - ``lnk_b``
     - TT
     - 10
     - 49.2
     - 49.3
     - 49.4
     - 
   * - mux flops
     - ``lnk_b``
     - FF
     - 10
     - 39.7
     - 39.8
     - 39.9
     - 

.. list-table:: Register-file clock gates, arrival at the gate and lead on the macro pin, ps
   :header-rows: 1

   * - Mode
     - Clock
     - Corner
     - Gates
     - Gate, min
     - Gate, max
     - Pin, max
     - Lead, min
     - Lead, max
   * - ``high``
     - ``clk_a``
     - SS
     - 18
     - 204.4
     - 230.4
     - 284.4
     - 48.6
     - 54.0
   * - ``high``
     - ``clk_a``
     - TT
     - 18
     - 154.3
     - 173.6
     - 211.9
     - 34.5
     - 38.3
   * - ``high``
     - ``clk_a``
     - FF
     - 18
     - 127.8
     - 143.4
     - 173.0
     - 26.5
     - 29.6
   * - ``high``
     - ``lnk_a``
     - SS
     - 2
     - 131.5
     - 132.1
     - 178.5
     - 46.5
     - 46.8
   * - ``high``
     - ``lnk_a``
     - TT
     - 2
     - 96.1
     - 96.8
     - 129.8
     - 33.0
     - 33.3
   * - ``high``
     - ``lnk_a``
     - FF
     - 2
     - 76.9
     - 77.8
     - 103.2
     - 25.4
     - 25.7
   * - ``low``
     - ``clk_b``
     - SS
     - 18
     - 204.2
     - 230.2
     - 284.2
     - 48.6
     - 54.0
   * - ``low``
     - ``clk_b``
     - TT
     - 18
     - 154.2
     - 173.5
     - 211.8
     - 34.5
     - 38.3
   * - ``low``
     - ``clk_b``
     - FF
     - 18
     - 127.8
     - 143.4
     - 173.0
     - 26.5
     - 29.6
   * - ``low``
     - ``lnk_b``
     - SS
     - 2
     - 131.5
     - 132.1
     - 178.5
     - 46.5
     - 46.8
   * - ``low``
     - ``lnk_b``
     - TT
     - 2
     - 96.2
     - 96.9
     - 129.9
     - 33.0
     - 33.3
   * - ``low``
     - ``lnk_b``
     - FF
     - 2
     - 77.1
     - 78.0
     - 103.4
     - 25.4
     - 25.7
   * - ``shift``
     - ``scan_clk``
     - SS
     - 20
     - 179.0
     - 251.6
     - 305.6
     - 46.5
     - 54.0
   * - ``shift``
     - ``scan_clk``
     - TT
     - 20
     - 139.5
     - 196.2
     - 234.5
     - 33.0
     - 38.3
   * - ``shift``
     - ``scan_clk``
     - FF
     - 20
     - 118.8
     - 167.3
     - 196.8
     - 25.4
     - 29.6
   * - ``1350_high``
     - ``clk_a``
     - SS
     - 18
     - 204.4
     - 230.4
     - 284.4
     - 48.6
     - 54.0
   * - ``1350_high``
     - ``clk_a``
     - TT
     - 18
     - 154.3
     - 173.6
     - 211.9
     - 34.5
     - 38.3
   * - ``1350_high``
     - ``clk_a``
     - FF
     - 18
     - 127.8
     - 143.4
     - 173.0
     - 26.5
     - 29.6
   * - ``1350_high``
     - ``lnk_a``
     - SS
     - 2
     - 131.5
     - 132.1
     - 178.5
     - 46.5
     - 46.8
   * - ``1350_high``
     - ``lnk_a``
     - TT
     - 2
     - 96.1
     - 96.8
     - 129.8
     - 33.0
     - 33.3
   * - ``1350_high``
     - ``lnk_a``
     - FF
     - 2
     - 76.9
     - 77.8
     - 103.2
     - 25.4
     - 25.7
   * - ``1350_low``
     - ``clk_b``
     - SS
     - 18
     - 204.2
     - 230.2
     - 284.2
     - 48.6
     - 54.0
   * - ``1350_low``
     - ``clk_b``
     - TT
     - 18
     - 154.2
     - 173.5
     - 211.8
     - 34.5
     - 38.3
   * - ``1350_low``
     - ``clk_b``
     - FF
     - 18
     - 127.8
     - 143.4
     - 173.0
     - 26.5
     - 29.6
   * - ``1350_low``
     - ``lnk_b``
     - SS
     - 2
     - 131.5
     - 132.1
     - 178.5
     - 46.5
     - 46.8
   * - ``1350_low``
     - ``lnk_b``
     - TT
     - 2
     - 96.2
     - 96.9
     - 129.9
     - 33.0
     - 33.3
   * - ``1350_low``
     - ``lnk_b``
     - FF
     - 2
     - 77.1
     - 78.0
     - 103.4
     - 25.4
     - 25.7
   * - ``1350_shift``
     - ``scan_clk``
     - SS
     - 20
     - 179.0
     - 251.6
     - 305.6
     - 46.5
     - 54.0
   * - ``1350_shift``
     - ``scan_clk``
     - TT
     - 20
     - 139.5
     - 196.2
     - 234.5
     - 33.0
     - 38.3
   * - ``1350_shift``
     - ``scan_clk``
     - FF
     - 20
     - 118.8
     - 167.3
     - 196.8
     - 25.4
     - 29.6

.. list-table:: Register-file clock gates in ``high`` at SS, ps
   :header-rows: 1

   * - Gate
     - Clock
     - Gate
     - Pin
     - Lead
   * - ``u_lane0.u_bfifo[0].u_ram.u_read_gate.u_icg``
     - ``clk_a``
     - 230.1
     - 283.8
     - 53.7
   * - ``u_lane0.u_bfifo[0].u_ram.u_write_gate.u_icg``
     - ``clk_a``
     - 230.1
     - 283.9
     - 53.7
   * - ``u_lane0.u_bfifo[1].u_ram.u_read_gate.u_icg``
     - ``clk_a``
     - 228.8
     - 282.2
     - 53.4
   * - ``u_lane0.u_bfifo[1].u_ram.u_write_gate.u_icg``
     - ``clk_a``
     - 228.8
     - 282.2
     - 53.4
   * - ``u_lane0.u_bfifo[2].u_ram.u_read_gate.u_icg``
     - ``clk_a``
     - 229.5
     - 282.9
     - 53.4
   * - ``u_lane0.u_bfifo[2].u_ram.u_write_gate.u_icg``
     - ``clk_a``
     - 229.4
     - 282.9
     - 53.4
   * - ``u_lane0.u_bfifo[3].u_ram.u_read_gate.u_icg``
     - ``clk_a``
     - 215.4
     - 266.8
     - 51.4
   * - ``u_lane0.u_bfifo[3].u_ram.u_write_gate.u_icg``
     - ``clk_a``
     - 215.4
     - 266.7
     - 51.3
   * - ``u_lane0.u_ofifo.u_ram.u_read_gate.u_icg``
     - ``lnk_a``
     - 132.1
     - 178.5
     - 46.5
   * - ``u_lane0.u_ofifo.u_ram.u_write_gate.u_icg``
     - ``clk_a``
     - 214.2
     - 265.1
     - 50.9
   * - ``u_lane1.u_bfifo[0].u_ram.u_read_gate.u_icg``
     - ``clk_a``
     - 230.4
     - 284.4
     - 54.0
   * - ``u_lane1.u_bfifo[0].u_ram.u_write_gate.u_icg``
     - ``clk_a``
     - 230.4
     - 283.8
     - 53.4
   * - ``u_lane1.u_bfifo[1].u_ram.u_read_gate.u_icg``
     - ``clk_a``
     - 228.7
     - 282.2
     - 53.5
   * - ``u_lane1.u_bfifo[1].u_ram.u_write_gate.u_icg``
     - ``clk_a``
     - 228.6
     - 282.2
     - 53.6
   * - ``u_lane1.u_bfifo[2].u_ram.u_read_gate.u_icg``
     - ``clk_a``
     - 229.3
     - 282.9
     - 53.7
   * - ``u_lane1.u_bfifo[2].u_ram.u_write_gate.u_icg``
     - ``clk_a``
     - 229.3
     - 282.8
     - 53.4
   * - ``u_lane1.u_bfifo[3].u_ram.u_read_gate.u_icg``
     - ``clk_a``
     - 214.5
     - 265.4
     - 50.8
   * - ``u_lane1.u_bfifo[3].u_ram.u_write_gate.u_icg``
     - ``clk_a``
     - 214.5
     - 265.3
     - 50.8
   * - ``u_lane1.u_ofifo.u_ram.u_read_gate.u_icg``
     - ``lnk_a``
     - 131.5
     - 178.3
     - 46.8
   * - ``u_lane1.u_ofifo.u_ram.u_write_gate.u_icg``
     - ``clk_a``
     - 204.4
     - 253.0
     - 48.6

.. list-table:: Register-file clock gates in ``1350_high`` at SS, ps
   :header-rows: 1

   * - Gate
     - Clock
     - Gate
     - Pin
     - Lead
   * - ``u_lane0.u_bfifo[0].u_ram.u_read_gate.u_icg``
     - ``clk_a``
     - 230.1
     - 283.8
     - 53.7
   * - ``u_lane0.u_bfifo[0].u_ram.u_write_gate.u_icg``
     - ``clk_a``
     - 230.1
     - 283.9
     - 53.7
   * - ``u_lane0.u_bfifo[1].u_ram.u_read_gate.u_icg``
     - ``clk_a``
     - 228.8
     - 282.2
     - 53.4
   * - ``u_lane0.u_bfifo[1].u_ram.u_write_gate.u_icg``
     - ``clk_a``
     - 228.8
     - 282.2
     - 53.4
   * - ``u_lane0.u_bfifo[2].u_ram.u_read_gate.u_icg``
     - ``clk_a``
     - 229.5
     - 282.9
     - 53.4
   * - ``u_lane0.u_bfifo[2].u_ram.u_write_gate.u_icg``
     - ``clk_a``
     - 229.4
     - 282.9
     - 53.4
   * - ``u_lane0.u_bfifo[3].u_ram.u_read_gate.u_icg``
     - ``clk_a``
     - 215.4
     - 266.8
     - 51.4
   * - ``u_lane0.u_bfifo[3].u_ram.u_write_gate.u_icg``
     - ``clk_a``
     - 215.4
     - 266.7
     - 51.3
   * - ``u_lane0.u_ofifo.u_ram.u_read_gate.u_icg``
     - ``lnk_a``
     - 132.1
     - 178.5
     - 46.5
   * - ``u_lane0.u_ofifo.u_ram.u_write_gate.u_icg``
     - ``clk_a``
     - 214.2
     - 265.1
     - 50.9
   * - ``u_lane1.u_bfifo[0].u_ram.u_read_gate.u_icg``
     - ``clk_a``
     - 230.4
     - 284.4
     - 54.0
   * - ``u_lane1.u_bfifo[0].u_ram.u_write_gate.u_icg``
     - ``clk_a``
     - 230.4
     - 283.8
     - 53.4
   * - ``u_lane1.u_bfifo[1].u_ram.u_read_gate.u_icg``
     - ``clk_a``
     - 228.7
     - 282.2
     - 53.5
   * - ``u_lane1.u_bfifo[1].u_ram.u_write_gate.u_icg``
     - ``clk_a``
     - 228.6
     - 282.2
     - 53.6
   * - ``u_lane1.u_bfifo[2].u_ram.u_read_gate.u_icg``
     - ``clk_a``
     - 229.3
     - 282.9
     - 53.7
   * - ``u_lane1.u_bfifo[2].u_ram.u_write_gate.u_icg``
     - ``clk_a``
     - 229.3
     - 282.8
     - 53.4
   * - ``u_lane1.u_bfifo[3].u_ram.u_read_gate.u_icg``
     - ``clk_a``
     - 214.5
     - 265.4
     - 50.8
   * - ``u_lane1.u_bfifo[3].u_ram.u_write_gate.u_icg``
     - ``clk_a``
     - 214.5
     - 265.3
     - 50.8
   * - ``u_lane1.u_ofifo.u_ram.u_read_gate.u_icg``
     - ``lnk_a``
     - 131.5
     - 178.3
     - 46.8
   * - ``u_lane1.u_ofifo.u_ram.u_write_gate.u_icg``
     - ``clk_a``
     - 204.4
     - 253.0
     - 48.6

.. end clock table

Port budgets
------------

Each budget below is the block's share, counted from the mean clock arrival
at the block's port registers. The hand-off constraints name, for each clock,
the register clock pin whose arrival at the slow corner lies nearest that
mean. The neighbour's share is the rest of the period, less the clock
uncertainty. Minimum delays are 0 at every port. Every output is loaded with
5 fF, and the sign-off drives every input from a ``BUFx4_ASAP7_75t_R``. The
periods and setup uncertainties of ``clk_a`` and ``clk_b``, and the residual
budgets in ps, are given for each grade under Speed grades.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``high``
     - ``low``
     - ``shift``
   * - ``res0_*``, ``res1_*``, in and out
     - 45% of ``clk_a``
     - 45% of ``clk_b``
     - 45% of ``scan_clk``, 4,500 ps
   * - ``dsi0_*``, ``dsi1_*``, in and out
     - 50% of ``lnk_a``, 1,000 ps
     - 50% of ``lnk_b``, 2,000 ps
     - 50% of ``scan_clk``, 5,000 ps
   * - ``apb_*``, in and out
     - 4,000 ps of ``pclk``
     - 4,000 ps of ``pclk``
     - 4,000 ps of ``scan_clk``
   * - ``scan_in``, ``scan_out``
     - at most 5,000 ps without clock latency, no hold check
     - at most 5,000 ps without clock latency, no hold check
     - 5,000 ps of ``scan_clk``
   * - ``core_rst_n``, ``link_rst_n``, ``presetn``
     - at most 800 ps to the first synchronizer stage without clock
       latency, no hold check
     - the same
     - the same

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Setup uncertainty (ps)
     - Modes
   * - ``lnk_a``
     - 2.0
     - 60
     - all
   * - ``lnk_b``
     - 4.0
     - 120
     - all
   * - ``pclk``
     - 10.0
     - 300
     - all
   * - ``scan_clk``
     - 10.0
     - 300
     - ``shift``

Hold uncertainty is 10 ps on every clock. ``scan_mode``, ``scan_en`` and
``scan_clk`` are held at 0 in ``high`` and ``low``, and ``scan_mode`` and
``scan_en`` at 1 in ``shift``.

Bounds without clock latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The resets in every mode, and ``scan_in`` and ``scan_out`` outside
``shift``, are bounded without clock latency (``set_max_delay
-ignore_clock_latency``) and have no hold check. A reset has 800 ps from its
port to the first stage of each synchronizer that it reaches, at both grades.
That is more than the 740.7 ps period of ``clk_a`` at 1.35 GHz, and need not
be less, because a reset input meets only two-flop synchronizers, which take it
at any point of a cycle. The bound keeps the spread between the synchronizers
that one reset reaches far below the four cycles of the slowest clock for which
a reset must be held (specification, Resets). The crossings' bound follows the
grade instead, because a Gray-coded pointer must reach its synchronizer within
one period of the receiving clock. A ``scan_in``
has 5,000 ps to the first flop of its chain, and a ``scan_out`` 5,000 ps from
the last flop of its chain. In ``shift`` the chain ends are timed against
``scan_clk`` like the other ports.

A timing view counts the block's clock latency into each of its checks and
arcs, so it can't carry such a bound, and its figure at these ports must not
be used. At the slow corner of release 1.1 a view reads up to 76.9 ps more
slack than the block has at ``link_rst_n`` and up to 224.1 ps more at
``scan_in``, and up to 264.1 ps less at ``scan_out``.

The SoC applies each bound in one of two forms instead. Timed flat, with the
block's netlist and parasitics, the whole path through the block's pin is
bounded by the bound itself, without clock latency. Timed against a view, the
SoC's own part of the path is bounded by the share in its grade's table
below, without clock latency. For an input that part runs from the SoC's source
(the clock pin of its register, or its port) to the block's pin, and for
``scan_out`` from the block's pin to the data pin of the SoC's register, with
that register's setup time.

The share is the bound less the block's own part. For an input the block's
part runs from its pin to the data pin of the register named in the table,
with that register's setup time, and for ``scan_out`` from the clock pin of
the register named to the pin. It is timed with an ideal edge at each input
and 5 fF on each output, as in the hand-off constraints, so a slower edge from
the SoC's driver or a larger load takes some of the share. Neither the
bounds nor the block's part depend on the core period, so the two grades'
tables hold the same figures. Each is checked against the netlist under its
own grade's constraints. The tables are generated by
``scripts/bound_table.py`` from the figures of ``make handoff-check`` (``make
handoff-bounds`` writes them), and ``make handoff-check`` fails where a table
differs from the netlist by more than 0.1 ps or names another register.

.. begin bound table
.. generated by scripts/bound_table.py from ``make handoff-check`` on commit 3dd0a4e; edit the script, not the table

.. list-table:: The SoC's share of each bound without clock latency at 1.125 GHz, ps
   :header-rows: 1

   * - Port
     - Modes
     - Bound
     - Register in the block
     - SS
     - TT
     - FF
   * - ``core_rst_n``
     - ``high``, ``low``, ``shift``
     - 800
     - SS ``u_core_rst_sync.u_sync.stage1_q$_DFF_P_``, TT ``u_core_rst_sync.u_sync.stage1_q$_DFF_P_``, FF ``u_core_a_rst_sync.u_sync.stage1_q$_DFF_P_``
     - 727.2
     - 750.0
     - 762.9
   * - ``link_rst_n``
     - ``high``, ``low``, ``shift``
     - 800
     - SS ``u_link_b_rst_sync.u_sync.stage1_q$_DFF_P_``, TT ``u_apb_link_rst_sync.u_sync.stage1_q$_DFF_P_``, FF ``u_core_ctrl.u_link_rst_sync.u_sync.stage1_q$_DFF_P_``
     - 744.5
     - 763.1
     - 771.1
   * - ``presetn``
     - ``high``, ``low``, ``shift``
     - 800
     - ``u_link_b_presetn_sync.u_sync.stage1_q$_DFF_P_``
     - 650.4
     - 699.3
     - 725.1
   * - ``scan_in[0]``
     - ``high``, ``low``
     - 5000
     - ``u_lane1.u_pack.u_queue0.assembly_q[15]$_DFFE_PP_``
     - 4776.9
     - 4848.4
     - 4886.3
   * - ``scan_in[1]``
     - ``high``, ``low``
     - 5000
     - ``u_lane1.u_pack.component_stream[1].u_queue.entry_q[1][14]$_DFFE_PP_``
     - 4771.6
     - 4844.1
     - 4883.2
   * - ``scan_in[2]``
     - ``high``, ``low``
     - 5000
     - ``u_lane1.u_ofifo.sideband[41][0]$_DFFE_PP_``
     - 4672.0
     - 4778.9
     - 4836.3
   * - ``scan_in[3]``
     - ``high``, ``low``
     - 5000
     - ``u_lane1.u_pack.u_queue0.entry_q[4][60]$_DFFE_PP_``
     - 4815.7
     - 4872.9
     - 4904.9
   * - ``scan_in[4]``
     - ``high``, ``low``
     - 5000
     - ``u_lane1.u_ssm.queue[38][16]$_DFFE_PP_``
     - 4665.1
     - 4776.5
     - 4837.8
   * - ``scan_in[5]``
     - ``high``, ``low``
     - 5000
     - ``u_lane1.u_coder.c1_data[5]$_DFF_P_``
     - 4827.8
     - 4882.6
     - 4911.2
   * - ``scan_in[6]``
     - ``high``, ``low``
     - 5000
     - ``u_lane0.u_res_in.bpp_q[5]$_DFFE_PP_``
     - 4720.0
     - 4813.2
     - 4866.0
   * - ``scan_in[7]``
     - ``high``, ``low``
     - 5000
     - ``u_lane0.u_coder.c2_words[6]$_DFFE_PP_``
     - 4709.7
     - 4806.2
     - 4858.5
   * - ``scan_in[8]``
     - ``high``, ``low``
     - 5000
     - ``u_lane1.u_pack.component_stream[3].lag_q[4]$_DFFE_PP_``
     - 4814.6
     - 4871.8
     - 4903.0
   * - ``scan_in[9]``
     - ``high``, ``low``
     - 5000
     - ``u_lane0.u_ssm.queue[12][5]$_DFFE_PP_``
     - 4682.0
     - 4785.7
     - 4840.6
   * - ``scan_in[10]``
     - ``high``, ``low``
     - 5000
     - ``u_lane0.u_pack.component_stream[1].u_queue.assembly_q[13]$_DFFE_PP_``
     - 4827.2
     - 4881.4
     - 4909.7
   * - ``scan_in[11]``
     - ``high``, ``low``
     - 5000
     - ``u_lane0.u_ssm.queue[1][19]$_DFFE_PP_``
     - 4716.3
     - 4810.6
     - 4861.8
   * - ``scan_in[12]``
     - ``high``, ``low``
     - 5000
     - ``u_lane0.u_pack.p1_a_code[78]$_DFF_P_``
     - 4833.5
     - 4887.8
     - 4916.4
   * - ``scan_in[13]``
     - ``high``, ``low``
     - 5000
     - ``u_lane0.u_pack.component_stream[2].u_queue.assembly_q[10]$_DFFE_PP_``
     - 4815.0
     - 4869.6
     - 4899.8
   * - ``scan_in[14]``
     - ``high``, ``low``
     - 5000
     - ``u_lane0.u_pack.u_queue0.entry_q[4][58]$_DFFE_PP_``
     - 4840.3
     - 4891.5
     - 4920.3
   * - ``scan_in[15]``
     - ``high``, ``low``
     - 5000
     - ``u_lane0.u_ofifo.write_pointer[4]$_DFFE_PP_``
     - 4775.3
     - 4847.1
     - 4885.5
   * - ``scan_out[0]``
     - ``high``, ``low``
     - 5000
     - ``u_lane1.u_pack.component_stream[1].u_queue.entry_q[0][7]$_DFFE_PP_``
     - 4706.1
     - 4801.4
     - 4855.1
   * - ``scan_out[1]``
     - ``high``, ``low``
     - 5000
     - ``u_lane1.u_ofifo.sideband[41][1]$_DFFE_PP_``
     - 4614.0
     - 4746.3
     - 4820.7
   * - ``scan_out[2]``
     - ``high``, ``low``
     - 5000
     - ``u_lane1.u_pack.u_queue0.entry_q[4][52]$_DFFE_PP_``
     - 4702.3
     - 4804.4
     - 4861.4
   * - ``scan_out[3]``
     - ``high``, ``low``
     - 5000
     - ``u_lane1.u_ssm.queue[38][15]$_DFFE_PP_``
     - 4709.6
     - 4806.5
     - 4860.6
   * - ``scan_out[4]``
     - ``high``, ``low``
     - 5000
     - ``u_lane1.u_coder.c1_data[8]$_DFF_P_``
     - 4693.0
     - 4797.2
     - 4856.6
   * - ``scan_out[5]``
     - ``high``, ``low``
     - 5000
     - ``u_lane1.u_coder.c2_bpp_x16[0]$_DFFE_PP_``
     - 4727.7
     - 4818.7
     - 4868.7
   * - ``scan_out[6]``
     - ``high``, ``low``
     - 5000
     - ``u_lane0.u_coder.c2_words[9]$_DFFE_PP_``
     - 4713.6
     - 4811.4
     - 4865.6
   * - ``scan_out[7]``
     - ``high``, ``low``
     - 5000
     - ``u_lane1.u_pack.component_stream[3].lag_q[7]$_DFFE_PP_``
     - 4779.6
     - 4853.6
     - 4896.3
   * - ``scan_out[8]``
     - ``high``, ``low``
     - 5000
     - ``u_lane0.u_ssm.queue[14][5]$_DFFE_PP_``
     - 4700.0
     - 4799.7
     - 4854.8
   * - ``scan_out[9]``
     - ``high``, ``low``
     - 5000
     - ``u_lane0.u_pack.component_stream[1].u_queue.assembly_q[1]$_DFFE_PP_``
     - 4777.5
     - 4853.5
     - 4896.7
   * - ``scan_out[10]``
     - ``high``, ``low``
     - 5000
     - ``u_lane0.u_ssm.queue[1][6]$_DFFE_PP_``
     - 4767.8
     - 4840.5
     - 4882.5
   * - ``scan_out[11]``
     - ``high``, ``low``
     - 5000
     - ``u_lane0.u_pack.p1_a_code[73]$_DFF_P_``
     - 4839.0
     - 4890.3
     - 4920.0
   * - ``scan_out[12]``
     - ``high``, ``low``
     - 5000
     - ``u_lane0.u_pack.component_stream[2].u_queue.assembly_q[42]$_DFFE_PP_``
     - 4793.2
     - 4864.7
     - 4904.4
   * - ``scan_out[13]``
     - ``high``, ``low``
     - 5000
     - ``u_lane0.u_pack.u_queue0.entry_q[3][62]$_DFFE_PP_``
     - 4796.8
     - 4866.6
     - 4905.6
   * - ``scan_out[14]``
     - ``high``, ``low``
     - 5000
     - ``u_lane0.u_ofifo.sideband[52][1]$_DFFE_PP_``
     - 4811.4
     - 4871.1
     - 4905.7
   * - ``scan_out[15]``
     - ``high``, ``low``
     - 5000
     - ``u_regs.commit_bpp_x16_q[4]$_DFFE_PP_``
     - 4735.1
     - 4821.1
     - 4870.0

.. list-table:: The SoC's share of each bound without clock latency at 1.35 GHz, ps
   :header-rows: 1

   * - Port
     - Modes
     - Bound
     - Register in the block
     - SS
     - TT
     - FF
   * - ``core_rst_n``
     - ``high``, ``low``, ``shift``
     - 800
     - SS ``u_core_rst_sync.u_sync.stage1_q$_DFF_P_``, TT ``u_core_rst_sync.u_sync.stage1_q$_DFF_P_``, FF ``u_core_a_rst_sync.u_sync.stage1_q$_DFF_P_``
     - 727.2
     - 750.0
     - 762.9
   * - ``link_rst_n``
     - ``high``, ``low``, ``shift``
     - 800
     - SS ``u_link_b_rst_sync.u_sync.stage1_q$_DFF_P_``, TT ``u_apb_link_rst_sync.u_sync.stage1_q$_DFF_P_``, FF ``u_core_ctrl.u_link_rst_sync.u_sync.stage1_q$_DFF_P_``
     - 744.5
     - 763.1
     - 771.1
   * - ``presetn``
     - ``high``, ``low``, ``shift``
     - 800
     - ``u_link_b_presetn_sync.u_sync.stage1_q$_DFF_P_``
     - 650.4
     - 699.3
     - 725.1
   * - ``scan_in[0]``
     - ``high``, ``low``
     - 5000
     - ``u_lane1.u_pack.u_queue0.assembly_q[15]$_DFFE_PP_``
     - 4776.9
     - 4848.4
     - 4886.3
   * - ``scan_in[1]``
     - ``high``, ``low``
     - 5000
     - ``u_lane1.u_pack.component_stream[1].u_queue.entry_q[1][14]$_DFFE_PP_``
     - 4771.6
     - 4844.1
     - 4883.2
   * - ``scan_in[2]``
     - ``high``, ``low``
     - 5000
     - ``u_lane1.u_ofifo.sideband[41][0]$_DFFE_PP_``
     - 4672.0
     - 4778.9
     - 4836.3
   * - ``scan_in[3]``
     - ``high``, ``low``
     - 5000
     - ``u_lane1.u_pack.u_queue0.entry_q[4][60]$_DFFE_PP_``
     - 4815.7
     - 4872.9
     - 4904.9
   * - ``scan_in[4]``
     - ``high``, ``low``
     - 5000
     - ``u_lane1.u_ssm.queue[38][16]$_DFFE_PP_``
     - 4665.1
     - 4776.5
     - 4837.8
   * - ``scan_in[5]``
     - ``high``, ``low``
     - 5000
     - ``u_lane1.u_coder.c1_data[5]$_DFF_P_``
     - 4827.8
     - 4882.6
     - 4911.2
   * - ``scan_in[6]``
     - ``high``, ``low``
     - 5000
     - ``u_lane0.u_res_in.bpp_q[5]$_DFFE_PP_``
     - 4720.0
     - 4813.2
     - 4866.0
   * - ``scan_in[7]``
     - ``high``, ``low``
     - 5000
     - ``u_lane0.u_coder.c2_words[6]$_DFFE_PP_``
     - 4709.7
     - 4806.2
     - 4858.5
   * - ``scan_in[8]``
     - ``high``, ``low``
     - 5000
     - ``u_lane1.u_pack.component_stream[3].lag_q[4]$_DFFE_PP_``
     - 4814.6
     - 4871.8
     - 4903.0
   * - ``scan_in[9]``
     - ``high``, ``low``
     - 5000
     - ``u_lane0.u_ssm.queue[12][5]$_DFFE_PP_``
     - 4682.0
     - 4785.7
     - 4840.6
   * - ``scan_in[10]``
     - ``high``, ``low``
     - 5000
     - ``u_lane0.u_pack.component_stream[1].u_queue.assembly_q[13]$_DFFE_PP_``
     - 4827.2
     - 4881.4
     - 4909.7
   * - ``scan_in[11]``
     - ``high``, ``low``
     - 5000
     - ``u_lane0.u_ssm.queue[1][19]$_DFFE_PP_``
     - 4716.3
     - 4810.6
     - 4861.8
   * - ``scan_in[12]``
     - ``high``, ``low``
     - 5000
     - ``u_lane0.u_pack.p1_a_code[78]$_DFF_P_``
     - 4833.5
     - 4887.8
     - 4916.4
   * - ``scan_in[13]``
     - ``high``, ``low``
     - 5000
     - ``u_lane0.u_pack.component_stream[2].u_queue.assembly_q[10]$_DFFE_PP_``
     - 4815.0
     - 4869.6
     - 4899.8
   * - ``scan_in[14]``
     - ``high``, ``low``
     - 5000
     - ``u_lane0.u_pack.u_queue0.entry_q[4][58]$_DFFE_PP_``
     - 4840.3
     - 4891.5
     - 4920.3
   * - ``scan_in[15]``
     - ``high``, ``low``
     - 5000
     - ``u_lane0.u_ofifo.write_pointer[4]$_DFFE_PP_``
     - 4775.3
     - 4847.1
     - 4885.5
   * - ``scan_out[0]``
     - ``high``, ``low``
     - 5000
     - ``u_lane1.u_pack.component_stream[1].u_queue.entry_q[0][7]$_DFFE_PP_``
     - 4706.1
     - 4801.4
     - 4855.1
   * - ``scan_out[1]``
     - ``high``, ``low``
     - 5000
     - ``u_lane1.u_ofifo.sideband[41][1]$_DFFE_PP_``
     - 4614.0
     - 4746.3
     - 4820.7
   * - ``scan_out[2]``
     - ``high``, ``low``
     - 5000
     - ``u_lane1.u_pack.u_queue0.entry_q[4][52]$_DFFE_PP_``
     - 4702.3
     - 4804.4
     - 4861.4
   * - ``scan_out[3]``
     - ``high``, ``low``
     - 5000
     - ``u_lane1.u_ssm.queue[38][15]$_DFFE_PP_``
     - 4709.6
     - 4806.5
     - 4860.6
   * - ``scan_out[4]``
     - ``high``, ``low``
     - 5000
     - ``u_lane1.u_coder.c1_data[8]$_DFF_P_``
     - 4693.0
     - 4797.2
     - 4856.6
   * - ``scan_out[5]``
     - ``high``, ``low``
     - 5000
     - ``u_lane1.u_coder.c2_bpp_x16[0]$_DFFE_PP_``
     - 4727.7
     - 4818.7
     - 4868.7
   * - ``scan_out[6]``
     - ``high``, ``low``
     - 5000
     - ``u_lane0.u_coder.c2_words[9]$_DFFE_PP_``
     - 4713.6
     - 4811.4
     - 4865.6
   * - ``scan_out[7]``
     - ``high``, ``low``
     - 5000
     - ``u_lane1.u_pack.component_stream[3].lag_q[7]$_DFFE_PP_``
     - 4779.6
     - 4853.6
     - 4896.3
   * - ``scan_out[8]``
     - ``high``, ``low``
     - 5000
     - ``u_lane0.u_ssm.queue[14][5]$_DFFE_PP_``
     - 4700.0
     - 4799.7
     - 4854.8
   * - ``scan_out[9]``
     - ``high``, ``low``
     - 5000
     - ``u_lane0.u_pack.component_stream[1].u_queue.assembly_q[1]$_DFFE_PP_``
     - 4777.5
     - 4853.5
     - 4896.7
   * - ``scan_out[10]``
     - ``high``, ``low``
     - 5000
     - ``u_lane0.u_ssm.queue[1][6]$_DFFE_PP_``
     - 4767.8
     - 4840.5
     - 4882.5
   * - ``scan_out[11]``
     - ``high``, ``low``
     - 5000
     - ``u_lane0.u_pack.p1_a_code[73]$_DFF_P_``
     - 4839.0
     - 4890.3
     - 4920.0
   * - ``scan_out[12]``
     - ``high``, ``low``
     - 5000
     - ``u_lane0.u_pack.component_stream[2].u_queue.assembly_q[42]$_DFFE_PP_``
     - 4793.2
     - 4864.7
     - 4904.4
   * - ``scan_out[13]``
     - ``high``, ``low``
     - 5000
     - ``u_lane0.u_pack.u_queue0.entry_q[3][62]$_DFFE_PP_``
     - 4796.8
     - 4866.6
     - 4905.6
   * - ``scan_out[14]``
     - ``high``, ``low``
     - 5000
     - ``u_lane0.u_ofifo.sideband[52][1]$_DFFE_PP_``
     - 4811.4
     - 4871.1
     - 4905.7
   * - ``scan_out[15]``
     - ``high``, ``low``
     - 5000
     - ``u_regs.commit_bpp_x16_q[4]$_DFFE_PP_``
     - 4735.1
     - 4821.1
     - 4870.0

.. end bound table

Pins
----

The abstract places every signal pin on the outline, on M4 and M6 on the west
and east edges and on M5 and M7 on the north and south edges. The counts are
those that ``make handoff-check`` read from the abstract of the layout of
commit 2b883d7.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - M4
     - M5
     - M6
     - M7
   * - ``res0_*``
     - west
     - 123
     -
     - 88
     -
   * - ``res1_*``
     - west
     - 121
     -
     - 90
     -
   * - ``dsi0_*``
     - east
     - 37
     -
     - 30
     -
   * - ``dsi1_*``
     - east
     - 37
     -
     - 30
     -
   * - ``lnk_a``, ``lnk_b``, ``link_rst_n``
     - east
     - 2
     -
     - 1
     -
   * - ``clk_a``, ``clk_b``, ``scan_clk``, ``core_rst_n``
     - north
     -
     - 2
     -
     - 2
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - north
     -
     - 19
     -
     - 15
   * - ``apb_*``, ``pclk``, ``presetn``
     - south
     -
     - 51
     -
     - 40

VDD and VSS are 45 straps each on M9, listed as pins of the abstract.

Every later layout of the block, the second speed grade included, must drop
into the place of release 1.2. It keeps that release's outline, and each pin
keeps its direction, layer, shapes and placement. The outline and pins of
release 1.2's base layout are kept as a table in
``signoff/pins_release_1.2.csv``, which ``make pin-table`` writes from that
layout's final DEF and refuses to write from any other. ``make pin-compare``
holds the final DEF of a layout to the table in database units, without
tolerance, and fails on a pin that is missing, added, moved, reshaped or on
another layer.

Resets
------

Each reset input is asynchronous and is synchronized in every domain that it
reaches. It must be held for at least four cycles of the slowest clock in use,
and power-on for at least sixteen. ``link_rst_n`` is asserted together with
the DSI controllers' own reset. Power-on is all three resets asserted
together, with both sources of each mux running. ``presetn`` must be asserted
alone or together with both other resets. Power-on may come at any point of a
rate switch, and it leaves both muxes on source A. No other reset changes the
rate in use, so software that resets a domain at the low rate finds it still
at the low rate.

``presetn`` alone leaves the committed configuration and the rate in use as
they are, so it may come at any cycle around a ``COMMIT`` write. The commit is
then lost to the reset or taken whole.

Rate switch
-----------

Software writes ``RATE``, waits for ``SWITCH_DONE`` (or ``apb_irq``), switches
the clocks of the upstream block and the DSI controllers, and then writes
``RESUME``. The residual and link ports stay idle from the write of ``RATE``
until ``RESUME``, whatever the neighbours' timing, so no transfer is lost or
repeated.

Rate control
------------

The upstream rate control keeps each slice within its size ``W``, counting
the block's own padding and fill bits, which it models from the same rules as
the decoder. The lane pads a slice that falls short with zero words and flags
a slice that exceeds its size. Below about 5.5 bits per pixel even an
all-zero slice exceeds its size, because the fill puts a floor of about 80
bits under every block.

Power
-----

The block takes VDD and VSS on its vertical M9 straps, 0.96 um wide, with a
strap of each net every 4.0 um across the whole block. The SoC feeds them from
its bumps or its own grid above M9. The register files draw their current
through their M4 supply stripes, which the block's grid reaches from M5 straps
over each macro.

The figures below rest on the register files' Liberty views, which have a
typical corner only, and are estimates. Power is that of the sign-off's
workload run on the final netlist at the typical corner, and the drop is the
static drop at that power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power, workload, 1.35 GHz
     - 45.15 mW, estimate
     - whole sign-off run 16 (commit c4d8041), ``power``
   * - of which register files
     - 25.32 mW, estimate (8.52 mW of Liberty, 16.80 mW stated)
     - whole sign-off run 16, ``power``, ``make power-groups``
   * - Power, workload, 1.125 GHz
     - 38.61 mW, estimate
     - whole sign-off run 16, ``power``
   * - of which register files
     - 21.58 mW, estimate (7.58 mW of Liberty, 14.00 mW stated)
     - whole sign-off run 16, ``power``, ``make power-groups``
   * - Static drop, VDD, 1.35 GHz
     - 0.73%, estimate
     - whole sign-off run 16, ``ir``
   * - Static drop, VSS, 1.35 GHz
     - 0.79%, estimate
     - whole sign-off run 16, ``ir``

The drop assumes this feed from the SoC:

.. list-table::
   :header-rows: 1

   * - Item
     - Assumed
   * - Bump pitch
     - 50 um for each rail, VDD on a square grid about the die center, VSS
       offset by 25 um in both directions
   * - Bumps on the die
     - 9 VDD, 8 VSS
   * - Bump pad
     - 16 um, feeding every M9 strap of its net under it
   * - Feed points
     - 2 um apart along each pad, 288 for VDD and 256 for VSS

Macros
------

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Clocks
     - Views
   * - ``fakeregfile_128x64``
     - ``u_lane0`` and ``u_lane1``, ``u_bfifo[0]`` to ``u_bfifo[3]``
     - core clock
     - kit abstract and typical Liberty, no layout
   * - ``fakeregfile_64x64``
     - ``u_lane0.u_ofifo``, ``u_lane1.u_ofifo``
     - core clock to write, link clock to read
     - kit abstract and typical Liberty, no layout

The register files stay black boxes in the GDS. The SoC merges their layout,
and its checks read their abstract. Each register-file clock pin is driven by
a clock gate of its own about 2 um from the pin, which passes only the edges
of the cycles in which the macro writes or reads. The power figures count the
kit model's energy for the edges that remain, so the saving of a real macro
depends on its own energy for an edge without a write or read.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]`` on ``scan_clk``
with ``scan_mode`` and ``scan_en`` high. Each scan flop inverts, so a chain's
polarity depends on its length. The clock muxes' own flops and the first
stages of the synchronizers are not on the chains. In release 1.2 chain 15
holds 653 flops, the three registers of the metal-only change among them,
and the other chains 649. The unused spare flops are not on the chains.

Commit-done flag
----------------

``COMMIT_DONE`` (``STATUS`` bit 6, W1C) and its enable on ``apb_irq``
(``IRQ_ENABLE`` bit 3, RW) are part of the register map; the interface
description gives their behaviour. Both reset to 0, also on ``presetn``.
Release 1.2 added them by a metal-only change on its base layout; from
release 2.0 they are in the RTL and the layout is built with them. A driver
that polls ``COMMIT_PENDING`` keeps working.

Metal-only changes
------------------

The layout carries 58 spare groups (floorplan, Spare cells), so that the next
change to control logic can be made in M2 to M4 and the vias V1 to V3 while
every cell keeps its place. ``eco/`` holds the stage's scripts. The stage was
last run on the base layout of release 1.2, for the commit-done flag, which
is now part of the RTL; that change's patches, its layout patch, its base's
SHA-256 and its sign-off configuration are not in later commits, and release
1.2 with its change is rebuilt from its own commit (c0f0e27, ``make
signoff``). A new change brings its own inputs and records its own base.

Inputs of a change:

- the RTL change and its tests as unified diffs, ``eco/rtl.patch`` and
  ``eco/tb.patch``, which make applies to copies under ``build/eco/src``
  (``make eco-sources``, ``make eco-bench``). The test patch covers every
  bench that reads the changed registers: the top-level bench and the
  rate-switch bench, which compares ``STATUS`` whole;
- the gate-level difference on the base's final netlist,
  ``eco/layout_patch.tcl``: the new registers, the gates with their inputs
  and outputs on base nets or new nets, and the base pins that move to a new
  net. Keep the base's next-state nets and OR one term into each changed
  register and output, rather than copying whole cones;
- the SHA-256 of the base's final DEF, ``eco/base_def.sha256``.

Steps (``make eco-layout``, then ``make eco-gds``):

#. The base is rebuilt from its own scripts, and its final DEF must have the
   recorded SHA-256, or the change stops.
#. ``eco/apply.tcl`` maps each register onto the nearest free spare flop and
   each gate onto the nearest free spare that can serve its function,
   rewires them, stitches the new registers into the chain between two
   ``pclk`` flops on the same clock net as the first, and lists every net to
   route and every spare used (``build/eco/layout/spares_used.csv``).
#. ``eco/route.tcl`` routes the changed nets on M2 to M4 in a scratch session
   from the patched DEF, with every other net held as special wiring. A base
   net that only gains pins keeps its wiring and gets a branch to its nearest
   wire. ``eco/splice.py`` adds the new wiring to the patched DEF.
#. ``eco/finish.tcl`` checks the routed layout against the rules, writes the
   final database, netlist and parasitics, and times every mode at SS and FF.
#. The change is signed off with a configuration of its own, as release 1.2's
   ``signoff/sapele_esm_eco.toml`` was, whose ``[frozen]`` table holds the ports,
   pins, outline, cells and the layers M5 to M9 and V4 to V8 to the base, and
   whose goals allow no cell added, removed or moved. ``make eco-masks``
   compares the two GDS files mask by mask and holds M1 as drawn too.

What a metal-only change cannot do:

- add a port, a clock domain or a crossing, since a new port needs a pin and
  a new synchronizer needs flops on another tree;
- use more spares of a kind than a region holds, or reach a spare far from
  the logic it joins without slowing it; ``make spare-reach`` lists the free
  spares by kind and region;
- need a wire that a net above M4 carries in the base: a base net that loses a
  pin is routed again whole, so it must lie on M2 to M4 already, and the stage
  stops otherwise.

After the change of release 1.2 these spares remain free (``make
eco-spare-reach`` on the changed layout):

.. begin spare table
.. generated by scripts/spare_reach.py from the changed layout of release 1.2; edit the script, not the table

.. list-table:: Free spares by region
   :header-rows: 1

   * - Region
     - ``AND2x2``
     - ``AO22x1``
     - ``AOI22x1``
     - ``BUFx2``
     - ``HB1xp67``
     - ``SDFHx1``
     - ``INVx1``
     - ``NAND2x1``
     - ``NOR2x1``
     - ``OAI22x1``
     - ``OR2x2``
     - ``XOR2x1``
   * - north-west
     - 6
     - 6
     - 6
     - 6
     - 6
     - 12
     - 12
     - 12
     - 12
     - 6
     - 6
     - 6
   * - north
     - 7
     - 5
     - 5
     - 5
     - 5
     - 13
     - 11
     - 12
     - 14
     - 5
     - 6
     - 5
   * - north-east
     - 4
     - 6
     - 6
     - 6
     - 6
     - 9
     - 11
     - 10
     - 8
     - 6
     - 5
     - 6
   * - west
     - 6
     - 6
     - 6
     - 6
     - 6
     - 12
     - 12
     - 12
     - 12
     - 6
     - 6
     - 6
   * - centre
     - 7
     - 7
     - 7
     - 7
     - 7
     - 14
     - 14
     - 14
     - 14
     - 7
     - 7
     - 7
   * - east
     - 7
     - 7
     - 7
     - 7
     - 7
     - 14
     - 14
     - 14
     - 14
     - 7
     - 7
     - 7
   * - south-west
     - 6
     - 6
     - 6
     - 6
     - 6
     - 12
     - 12
     - 12
     - 12
     - 6
     - 6
     - 6
   * - south
     - 8
     - 5
     - 6
     - 9
     - 9
     - 17
     - 17
     - 17
     - 18
     - 9
     - 7
     - 9
   * - south-east
     - 6
     - 6
     - 6
     - 6
     - 6
     - 10
     - 12
     - 10
     - 8
     - 6
     - 6
     - 6

.. end spare table

Open items
----------

- The timing views of release 1.0 read up to 15.6 ps less slack than the
  netlist at the APB and DSI ready inputs, because the layout tool timed the
  inputs of a gate that one signal reaches by several ways as switching at
  once. Since release 1.0.1 the views time each input on its own. Those of
  release 1.2, written from the changed layout, agree with the netlist within
  3.0 ps in every mode and corner (``res1_ready`` setup at SS, where the view
  reads 3.0 ps more slack). The SoC must take the views of release 1.2.
- OpenSTA passes no rising edge through a clock gate whose enable or test
  enable is held at 1: the APB gate in ``high`` and ``low``, and in ``shift``
  the three scan gates and the test enables of the lanes' gates. A SoC that
  times the netlist in OpenSTA must set those pins to don't-care
  (``set_logic_dc``), as ``make handoff-check`` does, or the registers behind
  them go untimed. The timing views and the sign-off time them.
