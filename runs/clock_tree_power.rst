Clock-tree power by level
=========================

The core clock of release 2.0 reaches its registers through an H-tree of 31
``BUFx16f`` on M5 and M6 under the double-width rule, 16 tap buffers
``clock_tap_*`` beside 49 lane gate copies, leaf trees that the tree builder
grows below each tap under ``-max_skew 40``, and 43 pad buffers on the early
leaves. Eighteen ``BUFx4`` (``clock_memory_buffer_*``) drive the register
files' core-clock pins, and two buffers of the link tree drive the output
FIFOs' ``rclk``. The next release gates each of these 20 pins and must bring
the tree's buffers and inverters at 1.35 GHz, other than the cells that drive
a register-file clock pin, to at most 90% of the same group of release 2.0,
that is from 6.78 to at most 6.10 mW.

Method
------

``make clock-tree-levels`` runs ``scripts/clock_tree_levels.tcl`` in the
layout tool and then ``scripts/clock_tree_levels.py``. The session reads the
database (``LEVELS_DB``), the sign-off's SPEF (``LEVELS_SPEF``), the
constraints of ``high`` (``LEVELS_SDC``) and the typical Liberty. It walks
forward from the six clock ports through buffers, inverters, clock gates and
the muxes' merge cells, and writes for each cell its driven net's fanout, pin
and wire capacitance, the worst slew at the output and at the loads, and the
routed length. The script sorts the cells into levels by name and by their
place in the tree, and takes each cell's power from the ``instances.tsv`` of a
``make power-groups`` result of the same layout and grade. The limits are the
output pin's ``max_capacitance`` and the cell's ``max_transition`` (320 ps)
in the Liberty. The script fails where the walk finds other cells or another
power than the power split's clock network, or where the levels do not add
up to the clock-tree group.

.. code-block:: text

   make clock-tree-levels THREADS=4 BUILD=<build> LEVELS_DB=<run 15>/flow/final.odb \
       LEVELS_SPEF=<run 15>/signoff/sapele_esm_1350/parasitics/TT.spef \
       LEVELS_SDC=constraints/sapele_esm_1350_high.sdc LEVELS_POWER=<the 1.35 GHz power split> \
       LEVELS_DIR=<build>/levels-1350

Here ``<run 15>`` is the build of whole sign-off run 15 and the power split is
``make power-groups`` of the 1.35 GHz grade on the same inputs. The session
takes about 5 s.

Power by level
--------------

.. list-table:: Core tree of release 2.0 at 1.35 GHz, typical corner
   :header-rows: 1

   * - Level
     - Cells
     - Load, mean / max fF
     - Load of max_capacitance, max %
     - Worst slew, ps
     - Wire, um
     - mW
   * - Trunk levels 0 to 4, ``BUFx16f``
     - 31
     - 9.8 to 17.8 / 17.8
     - 2.4
     - 23.2
     - 718
     - 0.617
   * - Tap buffers, ``BUFx16f``
     - 16
     - 3.4 / 11.6
     - 1.6
     - 16.0
     - 221
     - 0.243
   * - Tap gate copies, ``ICGx4``
     - 49
     - 2.5 / 5.9
     - 6.4
     - 16.3
     - 362
     - 0.147
   * - Pad buffers, ``BUFx2``
     - 43
     - 3.8 / 6.8
     - 7.4
     - 28.9
     - 538
     - 0.121
   * - Leaf level 1, ``BUFx16f``
     - 65
     - 17.1 / 31.8
     - 4.3
     - 28.1
     - 2,712
     - 0.989
   * - Leaf level 2, 223 ``BUFx12f`` and 140 ``BUFx8``
     - 363
     - 14.6 / 31.0
     - 8.4
     - 26.9
     - 9,402
     - 3.713
   * - Leaf level 3, 19 ``BUFx12f`` and 40 ``BUFx8``
     - 59
     - 16.7 / 21.6
     - 5.9
     - 23.8
     - 1,741
     - 0.906
   * - Register-file buffers, ``BUFx4``
     - 18
     - 25.3 / 25.7
     - 13.9
     - 51.6
     - 42
     - 0.356

The link tree draws 0.15 mW in 23 cells, the APB tree 0.02 mW, the source
buffers and the mux flops' trees 0.05 mW. Every clock cell together draws
7.32 mW, and the tree target (the buffers and inverters other than the 20
register-file clock drivers) 6.78 mW. The three leaf levels hold 487 of the
697 cells and 5.61 mW, 83% of the target. Columns of the report's
``levels.tsv`` for these levels:

.. code-block:: text

   level                        count  fanout_max  load_mean  load_max  load_limit_max  slew_max  internal_mw  switching_mw  total_mw
   Tap buffers ``clock_tap_*``  16     7.0000      3.4345     11.5654   1.5687          16.0200   0.2055       0.0364        0.2427
   Leaf level 1                 65     33.0000     17.1066    31.7517   4.3066          28.0900   0.5272       0.4578        0.9890
   Leaf level 2                 363    49.0000     14.5562    30.9792   8.4036          26.8900   1.8719       1.8258        3.7132
   Leaf level 3                 59     37.0000     16.6701    21.5985   5.8590          23.8000   0.3586       0.5455        0.9059

Every level drives well under what its cells allow. Apart from the
register-file buffers (13.9%), no core level loads a cell to more than 8.4% of
its ``max_capacitance``, and the worst slew of those levels is 28.9 ps against
320 ps. About half of each leaf level's power is internal power of the cells,
which follows their drive more than their load. Twelve of the 16 tap buffers
drive a single input, nine of them a ``BUFx2`` pad (0.57 fF of pin), with a
load of 0.65 to 4.0 fF each.

Changes
-------

Each saving below scales the level's internal power by the ratio of the two
cells' switching energy in the typical SLVT Liberty at 20 ps and 15 fF
(``BUFx16f`` 4.82 fJ, ``BUFx12f`` 3.52, ``BUFx8`` 2.40, ``BUFx6f`` 1.73,
``BUFx4`` 1.18), and adds the switching power that the smaller input pins take
off the level above. None of them was built or timed.

.. list-table:: Proposed tree changes, 1.35 GHz
   :header-rows: 1

   * - Change
     - Setting
     - Saving, mW
     - Cost
   * - Leaf levels 2 and 3 from ``BUFx12f`` and ``BUFx8`` to ``BUFx6f`` and ``BUFx4``
     - ``leaf_cells`` of the clock-tree settings
     - 1.1 (level 2) and 0.18 (level 3)
     - slew at the registers from about 27 to 40 to 50 ps, leaf insertion up by
       some 5 to 10 ps, which the tree builder balances, and possibly more hold
       cells at the fast corner
   * - Leaf roots from ``BUFx16f`` to ``BUFx8``
     - the tree builder's ``-root_buf``, now the trunk cell
     - 0.29
     - some 3 to 5 ps more insertion; the largest root load (31.8 fF) is 8.6%
       of a ``BUFx8``'s limit
   * - Tap buffers from ``BUFx16f`` to ``BUFx4``
     - a tap cell of its own in the trunk script
     - 0.17
     - the tap level no longer matches the ``ICGx4`` gate copies in delay, so
       gated and ungated leaves part by a few ps until the pads are recomputed
   * - Trunk levels 1 to 4 from ``BUFx16f`` to ``BUFx12f``
     - ``trunk_cell`` for the levels below the root
     - 0.10
     - some ps of insertion on each level; the root keeps ``BUFx16f`` for its
       96 um branch
   * - Leaf skew bound from 40 to 60 ps
     - ``leaf_skew``
     - 0.1 to 0.4, not predicted
     - skew between leaves up to 60 ps of the 80 ps limit, taken from hold at
       the fast corner and from setup between leaves at 740.7 ps

The first two reach the target alone (1.6 mW, 6.78 to about 5.2 mW, 77% of
release 2.0) and the smaller ones add margin. The leaf skew bound is tighter
than the 80 ps limit needs, but the reading cannot say how many buffers the
tree builder would leave out under a looser bound. The 43 pads come from the
leaf window (30 ps) and not from the bound, and cost 0.12 mW.

Two changes are not justified. Every one of the 16 trunk ends drives at least
three cells (the tap buffer and two to five gate copies), so no trunk wire is
unused. The trunk's levels 0 to 3 carry 94 fF of wire, which switches about
0.06 mW at 0.7 V and 1.35 GHz, so dropping the double-width rule would save
at most some 0.02 mW and would raise the trunk's resistance and slew.

Not checked
-----------

Only the 1.35 GHz grade was read by level. The savings are estimates from the
Liberty's energy tables at one slew and load, with the activity of release
2.0. The register-file gates of the next release change the loads of the taps
and leaves that drive them, which this reading does not include. The core
skew of release 2.0 (30.4 ps at SS) is that of ``make signoff-clocks`` in
whole sign-off run 15 and was not measured again here.

Release 2.1
-----------

The reading above chose the first attempt: every cell that it showed driving
far below its limit was made smaller in one run (``flow/settings.tcl``,
clock trees), and the register-file gates replaced the 20 drivers that the
target leaves out. The leaf skew bound stayed at 40 ps, since the reading
could not say what a looser bound would save. Three layouts were built on the
gated netlist, each to the final database with the flow's extraction, and
timed and powered at 1.35 GHz with ``signoff run signoff/sapele_esm_1350.toml
--only slack,electrical,power`` into a folder of its own, then split with
``make power-groups``:

- rf-route-1: release 2.0's tree with the register-file gates as the
  netlist has them (``ICGx2``), 8 threads
- rf-route-2: the smaller tree cells, 4 threads
- rf-route-3: the smaller tree cells and the register-file gates sized to
  ``ICGx4``, 8 threads, the layout of the release

.. list-table:: Tree changes at 1.35 GHz, ``high``, SS for timing and insertion
   :header-rows: 1

   * - Figure
     - Release 2.0
     - rf-route-1
     - rf-route-2
     - rf-route-3
   * - Tree buffers and inverters, other than register-file drivers, mW
     - 6.78
     - 6.62
     - 5.64
     - 5.67
   * - Share of release 2.0's group
     - 100%
     - 97.6%
     - 83.2%
     - 83.6%
   * - Standard cells, mW
     - 21.32
     - 20.76
     - 19.79
     - 19.83
   * - Workload, mW
     - 107.60
     - 46.09
     - 45.11
     - 45.15
   * - Core insertion, latest pin, ps
     - 286.0
     - 290.2
     - 307.2
     - 302.6
   * - Core skew, ps
     - 30.4
     - 35.2
     - 36.2
     - 38.8
   * - Register-file gate lead on the macro pin, ps
     - 
     - 71.0 to 74.4
     - 72.4 to 76.6
     - 48.7 to 54.1
   * - Hold cells
     - 1,615
     - 1,893
     - 2,114
     - 1,367
   * - Setup slack, ps
     - +77.4
     - +70.0
     - +74.1
     - +71.3
   * - Hold slack at FF, ps
     - +7.4
     - +8.8
     - +8.6
     - +8.2

Insertion and skew come from ``make signoff-clocks`` on each layout, hold
cells from ``make hold-account``, the rest from the sign-off's reports. In
rf-route-1 and rf-route-2 the macros' clock pins were the latest of the core
tree, up to 74 to 77 ps behind their ``ICGx2`` gates, and ``make hold-account`` put 1,209
of rf-route-2's 2,114 hold buffers at register-file inputs, against 702 in
release 2.0, with the worst slack without buffers at -38.1 ps against
-21.8 ps. With ``ICGx4`` the lead is about 50 ps and the hold buffers fell to
1,367. The smaller leaf cells cost 17 ps of insertion and a few ps of skew,
well inside the 350 and 80 ps limits, and no setup slack that the sign-off
reads.

``make clock-tree-levels`` on rf-route-3 reads the new tree by level:

.. code-block:: text

   core  Trunk level 4   BUFx12f_SL x16                16  load 8.1/12.9 fF   2/4 %    0.235 mW
   core  Tap buffers     BUFx4_SL x16                  16  load 4.8/22.2 fF   3/12 %   0.109 mW
   core  Pad buffers     BUFx2_SL x94                  94  load 2.1/5.4 fF    2/6 %    0.175 mW
   core  Leaf level 1    BUFx8_SL x65                  65  load 16.5/42.4 fF  4/12 %   0.703 mW
   core  Leaf level 2    BUFx6f_SL x501               501  load 9.9/17.8 fF   5/10 %   3.614 mW
   core  Leaf level 3    BUFx6f_SL x82                 82  load 15.0/17.2 fF  8/9 %    0.385 mW
   all                                               934                              5.668 mW in the tree group

The leaves are still the bulk of the tree, 4.70 of its 5.67 mW, and still
drive well below their limits, so ``BUFx4`` alone, a looser leaf skew bound
or larger clusters may save more. Those were not tried, since the target was
met with the first attempt. The smaller leaves also took the pads from 43 to
94, which draw 0.18 mW.
