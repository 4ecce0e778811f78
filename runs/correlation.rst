Correlation of the flow's timing with the sign-off's
====================================================

The figures of this record come from the databases of release 1.0.1 (commit
e402ff2, whole sign-off run 9): ``build/flow/cts.odb``, ``route.odb``,
``final.odb``, ``final.def`` and ``final.spef``, and the sign-off's
``parasitics/SS.spef`` and timing reports of that run. No stage of the release
build was run again. Timing is in mode ``high``, setup at the slow corner and
hold at the fast corner, unless a table says otherwise.

The sign-off's timing was repeated in an OpenROAD session that reads what
``timing/high/SS/sta.tcl`` and ``timing/high/FF/sta.tcl`` read (the same
Liberty files, the sign-off's layout database and SPEF, the mode's constraints,
propagated clocks, on-chip variation). It gives the slack of run 9 at every one
of the 21,875 setup and 21,778 hold endpoints within 0.001 ps, so its slack at
other pins stands for the sign-off's. The flow's side is a session of the
layout tool on ``final.odb`` with the same constraints and the stated SPEF,
read before and after the constraints as the hand-off sessions do.

Extraction
----------

The flow's extraction of the final layout holds 11.7% more wire capacitance
than the sign-off's:

.. list-table::
   :header-rows: 1

   * - SPEF of run 9
     - Nets
     - Total (pF)
     - Grounded (pF)
     - Coupling (pF)
   * - ``build/flow/final.spef``, the flow's
     - 63,616
     - 56.23
     - 45.32
     - 10.91
   * - ``parasitics/SS.spef``, the sign-off's
     - 63,600
     - 50.33
     - 26.71
     - 23.62

Over the 63,600 nets in both, the flow's total is 1.117 times the sign-off's,
1.174 times on the median net (1.061 at the 5th and 1.459 at the 95th
percentile). Its resistance is 2.0% lower in sum. The 16 nets of the flow's
file alone are unloaded input ports.

Cause
~~~~~

Both extractions were repeated on the release's ``final.def``. OpenROAD with
the kit's abstracts, the cut resistances of ``flow/settings.tcl`` and V0 at
0 ohm, ``define_process_corner -ext_model_index 0`` and the platform's rules
wrote the sign-off's ``SS.spef`` again, equal below its header. The layout
tool with the flow's extraction lines wrote the flow's ``final.spef`` again,
equal in every net. Each candidate was then tried in both tools, and none
moved the total:

.. list-table::
   :header-rows: 1

   * - Candidate
     - Layout tool
     - OpenROAD
   * - Model index 0 set, or left out
     - unchanged
     - unchanged, the rules hold one model
   * - The flow's 128x64 abstract with its obstruction, or the kit's
     - unchanged
     - unchanged
   * - The platform's layer values for estimates sourced, or not
     - unchanged
     - unchanged
   * - V0 set, cut resistances left out
     - resistance only
     - resistance only
   * - Power wires taken out of the DEF
     - 52.99 pF
     - 47.31 pF, still 12.0% apart
   * - Coupling threshold 0 fF in place of 0.1 fF
     - 32.08 pF grounded, 24.15 pF coupling, same total
     -

The difference lies in the extractors. A fit of each net's capacitance to its
routed length on each layer (DEF, 63,600 nets) gives the layout tool more
capacitance per micron on the lower layers and less on the upper ones:

.. list-table::
   :header-rows: 1

   * - Layer
     - Layout tool (fF/um)
     - OpenROAD (fF/um)
     - Ratio
   * - M2
     - 0.197
     - 0.166
     - 1.18
   * - M3
     - 0.141
     - 0.130
     - 1.09
   * - M4
     - 0.154
     - 0.143
     - 1.07
   * - M5
     - 0.122
     - 0.111
     - 1.10
   * - M6
     - 0.153
     - 0.157
     - 0.97
   * - M7
     - 0.114
     - 0.122
     - 0.93

Metal resistance per micron agrees within 0.3%. Each via counts about 3%
less in the layout tool (17.1 against 17.7 ohm for a V1 cut set to 17.2 ohm),
which is the 2% of resistance.

Small layouts of straight 20 um wires on an empty die show where the two part.
A lone wire, two or five parallel wires at the minimum pitch and a wire over
or under a layer filled with crossing wires read within 0.2% on M2 to M5. On
M6 and M7 the layout tool reads the coupling between parallel wires 8% lower.
Over or under a layer that is only partly filled, with a crossing wire on
every second, fourth or eighth track, the layout tool reads from 0.84 to 1.42
times OpenROAD, in either direction by layer and density. Cell shapes below
the wires count in neither tool. A routed block is mostly such partly filled
neighbourhoods, so no single factor maps one extractor onto the other.

Every extraction option of the layout tool was tried on the release DEF: the
coupling threshold, the reach of the coupling search (1 to 10 tracks), the
context depth (1 to 8 layers), resistance from the LEF, its older extraction
engines, its legacy engine, couplings by pairs of nets and exact pricing. The
closest total, 1.003 times the sign-off's, came from an older engine with a
context of one layer. It still read the median net 3.6% high, with the 5th and
95th percentiles at 0.958 and 1.190, and in the timer it read the setup slack
of single endpoints up to 20.3 ps above the sign-off's, where the present
extraction reads at most 3.5 ps above (joint-input timing off in both). No
option closes the gap.

Fix
~~~

The flow's extractions are now made by OpenROAD, as the sign-off makes them,
on the layout written as DEF, and read into the layout tool as SPEF. The
script ``flow/extract.tcl`` reads the flow's abstracts and the DEF, sets the
cut resistances of ``flow/settings.tcl`` and model 0, extracts with the
platform's rules and writes the SPEF. The finish and ECO stages,
``make power``, the hand-off parasitics and ``make clock-report`` (through
the finish stage's SPEF) use it in place of their own extraction lines.
``make power`` keeps the cut resistances on its own database for the grid
analysis. Before the change the script was tried in a scratch copy of the
ECO and finish stages on the release's ``route.odb``. On the release's ``eco.odb`` the finish stage wrote
the same ``final.def`` (SHA-256 8c0d120b...) and a ``final.spef`` equal to the
sign-off's ``SS.spef`` below the header. Each extraction takes about 30 s
(27 s for the final layout on one thread). A missing DEF stops the stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run 9
     - Extraction by OpenROAD
     - Sign-off, run 9
   * - Total wire capacitance (pF)
     - 56.23
     - 50.33
     - 50.33
   * - Finish stage, flow constraints, worst setup / hold (ps)
     - +65.9 / +21.7
     - +71.1 / +21.1
     - ``high``: +71.5 / +21.1
   * - ECO functional pass, cells added, resized
     - 83, 8
     - 142, 22
     -
   * - ECO functional pass, worst hold at the fast corner after (ps)
     - +21.7
     - +18.3
     -

At the 21,691 register and register-file endpoints, in the layout tool's
timer as the stages run it, the flow's slack less the sign-off's (ps):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup, median
     - Setup, 95th percentile of the size
     - Setup, largest
     - Hold, median
     - Hold, 95th percentile of the size
     - Hold, largest
   * - ``final.spef`` of run 9
     - -3.3
     - 13.7
     - -46.5
     - +0.5
     - 6.6
     - -16.7
   * - ``SS.spef`` of run 9
     - 0.0
     - 1.4
     - -27.8
     - 0.0
     - 7.3
     - -18.2

Most of what remains is the joint-input timing of the next section. With
that off as well, the 95th percentiles fall to 0.2 ps for setup and 0.1 ps
for hold.
The 184 port endpoints differ by up to 28 ps with either SPEF. Their budgets
are set when the constraints are read, and the difference was not traced.

Joint-input timing
------------------

By default the layout tool times the inputs of a gate that one signal reaches
by several ways as switching together, which makes late arcs later and early
arcs earlier. The hand-off views turned this off, and the layout stages of release 1.0.1
kept it.
The sessions here set it through a scratch copy of the timer settings that
``tools/timer.tcl`` now holds for every stage.

The pins are those that the 10,296 ``hold<N>`` buffers of the release serve,
each chain followed through buffers and inverters to the first other cell.
They are 5,424 register inputs (4,975 ``SI``, 449 ``D``), 785 register-file
inputs and 1,741 inputs of other gates, and in addition the 2,000 endpoints
with the least hold slack at the fast corner in the sign-off. The flow's
slack less the sign-off's, in ps, median, 95th percentile of the size and
largest:

.. list-table::
   :header-rows: 1

   * - Pins
     - Check
     - ``final.spef``, joint on
     - ``final.spef``, joint off
     - ``SS.spef``, joint on
     - ``SS.spef``, joint off
   * - Register inputs, 5,424
     - hold, FF
     - +0.5, 1.1, -8.2
     - +0.5, 1.1, +2.7
     - 0.0, 0.5, -8.6
     - 0.0, 0.7, +0.8
   * - Register inputs, 5,424
     - setup, SS
     - -1.3, 3.5, -26.3
     - -1.3, 3.3, -14.0
     - 0.0, 0.5, -12.0
     - 0.0, 0.1, +0.4
   * - Register-file inputs, 785
     - hold, FF
     - -3.5, 6.8, -10.9
     - +2.2, 4.2, +7.0
     - -5.8, 7.8, -8.9
     - +0.7, 0.9, +0.9
   * - Register-file inputs, 785
     - setup, SS
     - -7.7, 13.8, -20.5
     - -7.3, 13.5, -20.1
     - -0.8, 1.4, -1.6
     - -0.7, 0.8, -1.0
   * - Inputs of other gates, 1,741
     - hold, FF
     - -0.2, 7.2, -22.1
     - +1.1, 6.9, +18.1
     - -1.4, 7.4, -23.9
     - +0.7, 6.3, -18.0
   * - Inputs of other gates, 1,741
     - setup, SS
     - -2.3, 21.0, +34.9
     - -1.9, 19.7, +39.8
     - -0.2, 22.3, +37.5
     - -0.2, 22.3, +42.2
   * - 2,000 least hold slack
     - hold, FF
     - +0.6, 1.1, +3.2
     - +0.6, 1.1, +3.2
     - 0.0, 0.0, -0.1
     - 0.0, 0.0, +0.1
   * - 2,000 least hold slack
     - setup, SS
     - -1.4, 2.8, -18.7
     - -1.4, 2.8, -10.4
     - 0.0, 0.0, -11.5
     - 0.0, 0.0, -0.2

With joint-input timing off, the layout tool's timer tracks the sign-off at
the endpoints. With the sign-off's SPEF it agrees within 1.0 ps at every
register and register-file endpoint, and with the setting on it reads the
register files' hold 5.8 ps low on the median. Hold at the 2,000 endpoints
nearest to failing does not depend on the setting. The slack through the
inputs of other gates differs by up to 42 ps in both settings, even with the
sign-off's SPEF. The two timers are known to carry different slews through a
gate with several inputs (record Hand-off views read back). These pins were
not traced, and they measure neither the extraction nor the setting.

With the flow's own extraction and the setting off, the register files' hold
reads 2.2 ps high on the median and 7.0 ps at most. The setting should
therefore go off in the stages together with the extraction fix, not before
it. In the scratch ECO pass with OpenROAD's extraction and the setting off,
hold repair added 49 cells and resized 11, against 142 and 22 with it on,
and ended at +21.1 ps at the fast corner. The other stages were not run with
it.

Hold at the register files
--------------------------

The record of the first routing gives 34 ps by which repair on estimated wires
saw the register files' write pins better than the extracted database, and
``memory_hold_uncertainty`` (50 ps in ``flow/settings.tcl``) keeps 40 ps more
than the constraints' 10 ps there. Those runs predate ``route-12``, so their
extracted figures were timed with pin loads and no wires (record Extraction
against the sign-off's).

Each stage database was timed at the fast corner under the flow constraints,
without the extra uncertainty and with joint-input timing on as in the stages.
``cts.odb`` was timed on placement estimates with the clock wires on the trunk
layer, as ``flow/cts.tcl`` times it, ``route.odb`` on a fresh global route, as
``flow/route.tcl`` repairs it, and ``final.odb`` on the flow's extraction and
with no parasitics. The hold slack of each of the 796 register-file inputs,
less the sign-off's at the same pin, in ps:

.. list-table::
   :header-rows: 1

   * - View
     - Median
     - 95th percentile
     - Largest
     - Smallest
   * - ``cts.odb``, placement estimates
     - -3.9
     - +4.6
     - +13.5
     - -29.9
   * - ``route.odb``, global route
     - 0.0
     - +4.3
     - +15.9
     - -21.8
   * - ``final.odb``, the flow's extraction
     - -3.5
     - +2.3
     - +4.4
     - -10.9
   * - ``final.odb``, no parasitics
     - -31.6
     - -6.5
     - -0.5
     - -62.7
   * - ``final.odb``, the sign-off's SPEF, joint off
     - +0.7
     - +0.9
     - +0.9
     - -0.1

The views agree on the median within 4 ps, and the largest single reading
above the sign-off's is 15.9 ps, on the global route. Without wires the
register files' inputs read 31.6 ps below the sign-off on the median (36.1 ps
at ``wdata_in``). The data and its launch clock then arrive 68.2 ps earlier
on the median, and the register file's clock pin only 42.1 ps earlier. That
is the 34 ps of the first routing. The write pin that record names,
``u_lane1.u_bfifo[0].u_ram.u_ram/wdata_in[1]``, reads 72.2 ps on placement
estimates, 76.8 ps on the global route, 74.8 ps on the flow's extraction,
51.7 ps without wires and 79.1 ps in the sign-off.

Against the sign-off, the global route as the route stage times it puts the
register files' clock pins 2.0 ps late on the median and the data 1.7 ps
late. The placement view of ``cts.odb`` puts the clock pins 12.9 ps late. In
``cts.odb`` and ``shift_hold.odb`` the net from the ``clk_a`` port to its mux
gate is still a signal net, so it is estimated with the signal wire values
(17.7 ps of wire against 8.3 ps in ``route.odb``, where it is a clock net).
The launch clock shares that delay, so it costs little slack. The wire from
the last cell to a register-file pin reads up to 28.5 ps slower than the
sign-off's on placement estimates (5.1 ps at the 95th percentile), up to
7.8 ps on the global route and within 0.5 ps on the flow's extraction. On the
global route the largest gaps lie further up the data path. At
``u_lane1.u_bfifo[2].u_ram.u_ram/wdata_in[6]`` (+15.9 ps) the global route
estimates the net into ``hold8507`` at 11.6 fF, where the extraction gives
6.8 fF (10 ps), and joint-input timing takes 6.4 ps off the early arc of
``_050271_`` (OA331x1). Repair on global-route parasitics, which the route
stage already does, reads these pins no closer than the placement estimates
(95th percentile +4.3 against +4.6 ps), so it would not close the gap.

Repair before routing keeps a hold margin of 25 ps at every endpoint
(``hold_margin``), and that alone exceeds the largest gap measured at the
register files. The other 20,814 endpoints show a gap of the same size:

.. list-table::
   :header-rows: 1

   * - View, less the sign-off (ps)
     - Register-file inputs, 95th and 99th percentile, largest
     - Other endpoints, 95th and 99th percentile, largest
   * - ``cts.odb``, placement estimates
     - +4.6, +10.2, +13.5
     - +2.1, +4.8, +34.0
   * - ``route.odb``, global route
     - +4.3, +8.7, +15.9
     - +2.0, +3.5, +14.2
   * - ``final.odb``, the flow's extraction
     - +2.3, +3.1, +4.4
     - +1.3, +2.0, +5.2

On the release layout the extra 40 ps buys hold slack that the sign-off does
not need. The sign-off's least hold slack at a register-file input is
+62.4 ps, against +21.1 ps for the whole block, and 2,783 of the 10,296 hold
buffers lie on chains that reach a register-file input. The measured gap
supports no uncertainty beyond the constraints' 10 ps at these pins. With
joint-input timing off in the stages the largest readings grow to +21.5 ps
on placement estimates and +22.5 ps on the global route, still within the
25 ps margin, and the ECO stage repairs hold on extracted wires after routing.
A layout with fewer buffers at these pins may show other gaps, so a
``memory_hold_uncertainty`` of 10 ps must be tried in a layout run and
checked in the sign-off before it is taken.

Margins of the flow
-------------------

The repair margins now follow these gaps (``flow/settings.tcl``). Hold repair
on placement estimates, in ``shift`` and on the global routes aims 5 ps above
the constraints, the 95th percentile of the gap at the endpoints that it
serves (4.6 ps at the register files, 2.1 ps elsewhere). The few endpoints
that read more optimistic than that are left to the ECO stage, which works on
the sign-off's extraction with the timer settings of the hand-off views and
keeps 1 ps, above the largest gap measured there (+0.9 ps). The register
files keep the constraints' 10 ps of uncertainty and no more, since the 34 ps
that called for the extra 40 ps was a reading without wires. Setup repair
aims at 55 ps after the tree and on the global routes, and 52 ps on extracted
wires, for the specification's +50 ps in ``high`` at SS and the 1.4 ps 95th
percentile of the extracted gap.

The whole flow was run with these settings on the netlist of release 1.0.1,
once with joint-input timing off in every stage (the flow) and once with it
on (scratch build ``xe``), both with OpenROAD's extraction and the other changes of
the record "Hold recovery". Hold cells put in by each stage:

.. list-table::
   :header-rows: 1

   * - Run
     - Tree stage
     - Shift stage
     - Global route
     - ECO
     - Hold cells in the final database
     - Flow's worst setup / hold (ps)
   * - joint-input timing on
     - 710
     - 216
     - 236
     - 0
     - 1,162
     - +78.9 / +6.9
   * - joint-input timing off
     - 689
     - 176
     - 120
     - 0
     - 985
     - +84.0 / +5.8

Joint-input timing cost 177 hold cells, half of them at the global routes,
where it reads early arcs earlier than the sign-off. The ECO stage found
nothing below its margin in either run. ``signoff run --only slack`` on the
layout of the second run (``build/so-slack1``) read setup +84.0 ps and hold
+5.8 ps, the flow's own figures to 0.1 ps, and every item passed. The least
hold slack at a register-file input with a hold cell was +20.1 ps on the
flow's extraction.

Not checked
-----------

- The comparisons of the first sections were made on the databases of
  release 1.0.1 and not repeated on the new layout. Only ``high`` was
  compared, at the slow and fast corners. The typical corner and modes
  ``low`` and ``shift`` were not.
- The port endpoints, which differ by up to 28 ps with either SPEF, were not
  traced.
- The inputs of other gates, which differ by up to 42 ps in every setting,
  were not traced.
- The 34 ps of the first routing was explained with the release's databases,
  not with those of ``route-2`` and ``route-3``.
