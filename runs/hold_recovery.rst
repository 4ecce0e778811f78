Hold recovery
=============

The final database of release 1.0.1 (whole sign-off run 9) held 10,296 hold
cells, 16.6% of its 62,196 standard cells, and the record "Hold buffers of
release 1.0.1" accounts for each of them. Only 1,102 were needed by the
constraints' own 10 ps of hold uncertainty. The flow's 25 ps margin asked for
6,752, the register files' extra 40 ps for 1,514 and the shift stage's 25 ps
for 572, and 4,892 served scan inputs. This record gives the runs that took
the count down and what each change gained.

Every run below starts from the synthesized netlist and the placement of
release 1.0.1 and builds the flow to the final database at 4 threads in a
scratch build folder (``xa`` to ``xf``, runs hold-xa to hold-xf of the runs
table), each with one change more than the run before, except where the
table says otherwise. "Flow" is the flow of commit ee88d80, built in
``build`` (route-14).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells
     - Share of standard cells
     - Cell area (um2)
     - Sign-off slack, setup / hold (ps)
   * - run 9
     - release 1.0.1
     - 10,296
     - 16.6%
     - 8,983.4
     - +71.5 / +19.5
   * - ``xa``
     - delay cells for hold repair
     - 7,598
     - 12.8%
     - 8,649.5
     - not run
   * - ``xb``
     - chains stitched again along the clock leaves
     - 8,133
     - 13.5%
     - 8,684.5
     - not run
   * - ``xc``
     - hold margins 5 ps before routing
     - 3,633
     - 6.5%
     - 8,409.9
     - +28.2 / +12.3
   * - ``xd``
     - setup margin 55 ps after the tree and on the global routes
     - 2,893
     - 5.3%
     - 8,373.3
     - +91.1 / +8.9
   * - flow
     - sign-off's extraction, gate inputs timed one by one, no extra
       register-file uncertainty, ECO margins 1 ps and 52 ps
     - 985
     - 1.9%
     - 8,228.0
     - +84.0 / +5.8
   * - ``xe``
     - the flow with joint-input timing on
     - 1,162
     - 2.2%
     - 8,255.6
     - not run
   * - ``xf``
     - the flow without the second stitching
     - 1,233
     - 2.3%
     - 8,253.4
     - not run

The sign-off slack is that of ``signoff run --only slack`` on the run's
layout, the worst over every mode and corner. Cell area counts the standard
cells without fill and taps, as the sign-off's ``cell_area_um2`` does (8,983.4
for run 9 by both).

Delay cells for hold repair
---------------------------

The don't-use list bars ``*xp*_ASAP7_75t_*``, which takes the library's delay
cells ``HB1xp67`` to ``HB4xp67`` away from every step. Each hold repair now
frees the RVT delay cells (``hold_cells`` in ``flow/settings.tcl``) just
before it runs and bars them again after it, so that synthesis, setup repair
and the tree keep their list. Hold repair chose them for almost every cell
once free. Run ``xa``, which changes nothing else, put in 7,598 hold cells
against 10,296, and their area fell from 821.9 to 498.4 um2.

At the fast corner, on each cell's worst hold path (``make hold-account``):

.. list-table::
   :header-rows: 1

   * - Cell
     - Cells
     - Area (um2)
     - Delay, median (ps)
     - Area per ps of delay (um2)
     - Worst setup slack through them at SS (ps)
   * - ``BUFx2_ASAP7_75t_R``, run 9
     - 7,849
     - 0.0729
     - 15.7
     - 0.0049
     - +105.0
   * - ``BUFx4_ASAP7_75t_R``, run 9
     - 2,445
     - 0.1021
     - 16.4
     - 0.0057
     - +104.7
   * - ``HB1xp67_ASAP7_75t_R``, flow
     - 311
     - 0.0583
     - 29.5
     - 0.0025
     - +121.4
   * - ``HB2xp67_ASAP7_75t_R``, flow
     - 157
     - 0.0729
     - 38.7
     - 0.0022
     - +212.3
   * - ``HB3xp67_ASAP7_75t_R``, flow
     - 508
     - 0.0875
     - 30.8
     - 0.0025
     - +200.3

A delay cell gives about twice the delay of a ``BUFx2`` for half the area per
picosecond, so a repair takes half the cells. The setup repair's guard
(``hold_setup_margin``, 88.9 ps) holds for both kinds: no path through a hold
cell keeps less than +105.0 ps of setup at SS in run 9, nor less than
+121.4 ps in the flow.

Scan order along the clock tree
-------------------------------

The placement stage stitches the chains before the tree exists, in
east-west passes over 16 bands, so that consecutive flops often sit on
different leaves. The tree stage now stitches them again once the leaves are
built and before hold repair (``flow/scan_order.tcl``). The flops of each
tree are taken leaf by leaf, the leaves in east-west passes over the bands
and the flops of a leaf by nearest neighbour from where the last leaf ended.
The order is cut into 16 chains of equal length at the same ports, behind the
same scan-in delay cells, with a lockup latch only where a chain passes to
another tree, and no chain ends on a synchronizer's first stage. Buffers
that drove only scan inputs are taken out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stitched at placement (``xf``)
     - Stitched again along the leaves (flow)
   * - Chains, flops
     - 16, 649 to 650
     - 16, 649 to 650
   * - Lockup latches
     - 2
     - 2
   * - Links within one leaf
     - not counted
     - 10,028 of 10,369
   * - Flop to flop distance along the chains (um)
     - 29,748
     - 16,911
   * - Hold cells at scan inputs
     - 308
     - 52
   * - Hold cells in all
     - 1,233
     - 985

The distance is the sum over each chain of the Manhattan distance between the
centres of consecutive flops, as the tree stage logs it. A scan input on the
same leaf as the flop that feeds it keeps +7.7 ps of hold at the least and
+19.7 ps on the median at the fast corner without a buffer (run 9), since the
common clock path pessimism takes off all but 2.4 ps of skew and the flop's
clock-to-output (38.8 ps median) covers the check (9.2 ps median) and the
uncertainty. At the old margin of 25 ps each such input still needed a cell,
which is why the second stitching alone saved little in ``xb``. At 5 ps it
needs none. ``make scan-shift`` on the flow's netlist shifted every chain as
traced (``build/own/scan``).

Setup after the global routes
-----------------------------

In run 9 the route stage's setup repair resized 760 cells and took the flow's
worst setup from +28.2 to +65.1 ps, although nothing missed its margin of 0.
In runs ``xa`` to ``xc`` the same step changed no cell, and the sign-off read
+28.2 ps for ``xc``, under the specification's +50 ps in ``high`` at SS. The
release figure had rested on a repair that the tool makes only in some
states. The tree and route stages now aim at 55 ps of setup, and run ``xd``
read +91.1 ps in the sign-off with 740 fewer hold cells than ``xc``.

Not checked
-----------

- Runs ``xa``, ``xb``, ``xe`` and ``xf`` were not signed off, and no scratch
  run was taken through the DRC, power or clock checks.
- Runs ``xa`` to ``xd`` kept the layout tool's extraction, so their flow
  figures read about 12% more wire capacitance than the sign-off's.
- The chain order does not look at the data paths between consecutive flops'
  functional outputs, and no run measured the power that the shorter scan
  wires save on their own.
