Whole sign-off runs
===================

Each run below is ``make signoff`` in a fresh clone of the commit named in
its row, so that every result is rebuilt from committed files: synthesis,
layout to GDS, then ``signoff run signoff/sapele_esm.toml`` in all three
modes and the project's own checks. Both runs took about 25 minutes for the
sign-off command and under 3 minutes for the layout.

First run (commit b15a9e4)
--------------------------

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       27 of 27 items passed
   PASS  sdc, constrained, exceptions, corners, lvs, grid, macros, placement
   PASS  design, bench, coverage, size, goals
   OPEN  mutants      25 of 30 caught (bar 26), 16 of 20 in control logic
   FAIL  parasitics   65 of 64044 loaded nets have no or partial parasitics: clock_memory_0 ...
   FAIL  drc          rule/M7.W.2: 4108 of 'Max. horizontal width of M7 : 640nm' at (79.08, 79.92) ...
   FAIL  routing      rules/Metal_Spacing/M4: 40, Corner_Spacing/M4: 14, Lef58SpacingEndOfLine/M4: 14
   ERROR rtl, equiv, structure, crossings, gatesim (final), power, ir
         final.v: Cannot add cell `\clock_memory_0' because a signal with the same name was already created
   ERROR record       runs/signoff.csv has no row for sapele_esm

Timing closed in every mode and corner: worst setup +21.4 ps (``high``, SS),
worst hold +8.8 ps (``shift``, FF), clock slew 28.6 ps at the typical corner.
The mean ``clk_a`` arrival at the registers in ``high`` at SS is 227.4 ps.

Five checks could not read the final netlist. The clock tree stage created
each register file's clock buffer and its output net under the same name, and
Yosys refuses a cell named like a net. The buffers and nets now have distinct
names (commit 0f4a0e4). The same commit limits the stacked supply vias from
the M2 rails to the M9 straps to four columns of cuts: the 0.96 um M9 straps
gave each stack an M7 landing 0.96 um wide on a vertical layer whose width
limit is 0.64 um.

Second run (commit 0f4a0e4)
---------------------------

.. code-block:: text

   FAIL  drc          rule/M7.W.2: 27 of 'Max. horizontal width of M7 : 640nm' at (97.32, 10.75) ...
   OPEN  structure    Cannot add cell `\clock_tap_0' because a signal with the same name was already created

The M7 markers fell from 4,108 to 27, all over the balance FIFOs, where the
macro grid's stacks from the M4 stripes to the M8 straps pass M7. The trunk's
tap buffers had the same fault as the register-file buffers. Every inserted
clock and scan buffer now drives a net with a ``_net`` name (commit b87efd0), and a scan of the final netlist finds no name used for both a
cell and a net. The macro stacks are limited to four columns too (commit 898ddac). The run
was stopped after these results to start the next one.

Routing at the register files
-----------------------------

The routing markers of the first run are the 68 that the layout's own router
does not see. The 128x64 register file's abstract starts its M4 supply
stripes 0.048 um from the pin edge, inside the end-of-line and corner spacing
of a wire that reaches a neighbouring signal pin. The router was given a copy
of the abstract with the stripes 0.096 um in, as the 64x64 abstract has them,
and finished with no violation (the first routing record). The sign-off reads
the kit's abstract, as the configuration names it, and finds the markers
between the real stripe ends and those pin wires. The configuration keeps the
kit's abstract, because the copy does not describe the macro, and the item
stays open.

Third run (commit 62e7088)
--------------------------

The run was started with ``--record``, which wrote ``runs/signoff.csv`` as it
is committed. Its verdict was ``SIGNOFF FAIL`` with 21 checks passed; failed:
crossings (the stale row only), routing, ir, drc, slack; open: mutants,
structure. Setup +25.1 ps (``high``, SS), the routing check 62 M4 markers,
and the project's own checks passed (16 chains of 649 to 650 flops, SLVT
3.21%, utilization 47.93%, no unknown control output after each reset).

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  parasitics, power, lvs, grid, macros, placement, electrical, corners
   PASS  design, bench, coverage, size
   OPEN  structure    latch: scan_lockup_0, scan_lockup_1; constant_output: apb_pready;
                      unread_input: apb_paddr[0], apb_paddr[1], apb_pprot[0], ... (16)
   FAIL  crossings    only the stale open row: nothing fails under sapele_esm:crossings
   FAIL  slack        output_hold/shift/FF: -0.011448 ns, u_regs.prdata_q[25]$_DFF_P_/QN to apb_prdata[25]; 33 of 184 endpoints miss
   FAIL  drc          rule/M7.W.2: 27 of 'Max. horizontal width of M7 : 640nm' at (97.32, 10.75) ...
   OPEN  mutants      25 of 30 caught (bar 26), 16 of 20 in control logic
   FAIL  ir           drop/VDD: 74.861 % (at most 3), 524 mV at u_lane1.u_bfifo[2].u_ram.u_ram
                      drop/VSS: 42.358 % (at most 3), 297 mV at u_lane1.u_bfifo[3].u_ram.u_ram

With the netlist readable, equivalence, the RTL comparison and the gate-level
runs on both netlists pass. The structure items are the two lockup latches,
the APB ready that the interface fixes high, and the APB inputs that it
ignores; the configuration now lists them with their reasons, and
``--only structure`` then passes but for the stale open row, which is gone.
The M7 markers are those that commit 898ddac removes; ``--only drc`` on that
commit passes (3 of 3 items).

Two findings are new and open. The APB outputs miss hold in ``shift`` at the
fast corner, because the layout's hold repair sees only the functional
clocks. The static drop at the balance FIFOs is far over the limit: the
register files' current reaches the M9 straps only through the M8 straps over
the macros and the stacks from their M4 stripes, and the stacks now have four
columns of cuts. The grid over the macros needs more cuts or M9 straps over
the macros with their own connection; neither has been tried.

Fourth run (commit 4e827e2)
---------------------------

The fourth run carries the power grid with M7 and M8 straps across the core,
the M5 straps over the register files, the hold stage for ``shift`` and the
slower ``clk_b`` in ``low_rate_resets`` (``runs/power_grid.rst`` and
``runs/mutants.rst``). It was started with ``--record``, and its
``runs/signoff.csv`` is committed. The sign-off command took 23 minutes and
the layout 2 minutes.

Its verdict was ``SIGNOFF OPEN``: every check passed but ``routing``, which
has only the open item of the 128x64 abstract. The project's own checks
passed.

.. code-block:: text

   PASS  lock, size, placement, design, structure, bench, coverage, grid
   PASS  equiv, macros, crossings, gatesim, mutants, lvs, electrical
   PASS  parasitics, corners, slack, power, drc, rtl, ir
   PASS  exceptions, clocks, constrained, sdc, goals
   OPEN  routing      5 of 8 items passed
         fail rules/Corner_Spacing/M4: 20 ... VDD and _010617_ at 110.810 87.972 um
         fail rules/Lef58SpacingEndOfLine/M4: 20
         fail rules/Metal_Spacing/M4: 48
   figures: setup_slack_ns=0.017501 hold_slack_ns=0.016402 ir_drop_pct=1.826
            power_mw=95.998 mutants_percent=86.7 router_violations=88

   PASS scan shift: 16 chains of 649 to 650 flops shift as traced
   PASS xprop: 9 outputs known through 4 reset sequences
   PASS slvt_share: 1.80 % (1138 of 63397 standard cells, at most 28 %)
   PASS utilization: 47.93 % of a 21787.0 um2 core (target 48.0 +- 1.0)

The static drop is 1.33% on VDD and 1.83% on VSS, both at the clock buffers
of the register files near the top edge. Hold in ``shift`` at the fast corner
is +16.4 ps, and the worst port hold in ``shift`` +40.9 ps at ``dsi1_data``.

The 88 routing markers lie at the same pins as before. Each is a via landing
or a wire end on a 0.024 um signal pin of a 128x64 file, or a wire passing
the pin edge, that comes within the M4 spacing, end-of-line or corner rules of
a supply stripe that the kit's abstract ends 0.024 um from the pins. The
router sees the stripes 0.096 um in and has room there. The count moves with
the routing (62 in run 3) and not with the grid.

A router abstract closer to the kit's was tried with the flow of run 4: the
kit's stripes, with each signal pin cut to its outer 0.008 um so that the
router's access points would sit at the die side of the pins. The router then
found no legal access point for 524 pins of the eight 128x64 files, about
every pin within 0.05 um of a stripe in y, and stopped. The
flow keeps the copy with the stripes 0.096 um in.

Fifth run (commit d0b86c5)
--------------------------

The fifth run repeats the fourth on the commit that adds the hand-off views,
whose change to the port constraints only moves the input driving cells under
a condition that the hand-off views set. It took 26 minutes with the layout,
ended ``SIGNOFF OPEN`` with 27 checks passed and ``routing`` open, and its
``--record`` wrote the same figures as run 4: setup +17.5 ps, hold +16.4 ps,
static drop 1.83%, 88 routing markers, power 96.0 mW, mutants 26 of 30. The
project's own checks passed with the same chains, SLVT share and utilization.


Sixth run (commit 3ab444b)
--------------------------

The sixth run carries the RTL fixes of the review of the routed design
(R3-1 to R3-3 and R3-7 in the design review, before the last change to the
clock mux), the router's abstract with the obstruction over the register
files' pin gap, the extraction read back from SPEF, the ECO stage and the
output FIFO's crossing bound outside ``shift`` (L-3). It ran without
``--record`` and took 27 minutes for the sign-off command and 3 for the
layout.

Every check passed but ``record``, whose figures had moved against the
committed ``runs/signoff.csv`` of run 4. The project's own checks, the
rate-switch run among them, passed.

.. code-block:: text

   PASS  lock, size, placement, design, structure, bench, coverage, equiv
   PASS  grid, lvs, crossings, macros, electrical, parasitics, corners
   PASS  slack, gatesim, rtl, drc, mutants, power, routing, ir, clocks
   PASS  exceptions, constrained, sdc, goals
   FAIL  record       14 of 16 items passed
         fail excepted_endpoints: 1226, recorded as 3002 (within 0.02)
         fail setup_slack_ns: 0.04689, recorded as 0.017501 (within 0.0178)

   PASS scan shift: 16 chains of 649 to 650 flops shift as traced
   PASS rate switch: phases, switch times and words on both lanes
   PASS xprop: 9 outputs known through 4 reset sequences
   PASS slvt_share: 1.44 % (898 of 62278 standard cells, at most 28 %)
   PASS utilization: 47.89 % of a 21787.0 um2 core (target 48.0 +- 1.0)

Routing passed with no marker. Setup was +46.9 ps (``high``, SS), hold
+21.2 ps at FF in every mode, static drop 1.83% on VSS, power 95.7 mW and
mutants 26 of 30. The endpoints that an exception covers fell from 3,002 to
1,226, because the output FIFO's bound to the link clock no longer takes the
scan paths in ``shift``. The next run records the figures.

Seventh run (commit 5bede65)
----------------------------

The seventh run adds the clock mux's wait in power-on for B's report from
within its own power-on (R3-1 in the design review) to the sixth. It was
started with ``--record``, and its ``runs/signoff.csv`` is committed. The
sign-off command took 27 minutes and the layout 3.

Its verdict was ``SIGNOFF PASS``, and the project's own checks passed.

.. code-block:: text

   PASS  lock, size, structure, design, bench, placement, coverage, equiv
   PASS  grid, lvs, crossings, macros, electrical, parasitics, slack
   PASS  corners, gatesim, drc, power, routing, mutants, rtl, ir
   PASS  exceptions, constrained, clocks, sdc, goals
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=47409 die_area_um2=22443 power_mw=96.071
            setup_slack_ns=0.039777 hold_slack_ns=0.01549 excepted_endpoints=1238
   SIGNOFF PASS sapele_esm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS scan shift: 16 chains of 649 to 650 flops shift as traced
   PASS rate switch: phases, switch times and words on both lanes
   PASS xprop: 9 outputs known through 4 reset sequences
   PASS slvt_share: 1.86 % (1176 of 63114 standard cells, at most 28 %)
   PASS utilization: 47.90 % of a 21787.0 um2 core (target 48.0 +- 1.0)

Setup is +39.8 ps (``high``, SS), hold +15.5 ps (``shift``, FF) and +21.5 ps
in ``high`` and ``low`` at FF. The mean ``clk_a`` arrival at the registers in
``high`` at SS is 272.6 ps, 19.7 ps more than in run 6, whose tree the mux
change rebuilt. The static drop is 1.35% on VDD and 1.92% on VSS, power
96.1 mW, coverage 99.7% of lines and 99.8% of branches, and mutants 26 of 30
and 16 of 20. The DRC deck ran on its default window draw with no marker,
and routing found none.

Eighth run, release 1.0 (commit 71650dd)
----------------------------------------

The eighth run is the release run: ``make signoff`` in a clean clone of commit
71650dd, which adds to run 7's commit the clock bench's check at the end of
power-on, the hand-off read-back, the records of run 7 with its
``runs/signoff.csv``, the README and the layout picture. The RTL, the
constraints and the layout scripts are those of run 7. The layout took 2
minutes and the sign-off command 26.

.. code-block:: text

   PASS  lock, size, structure, design, bench, placement, coverage, equiv
   PASS  grid, lvs, crossings, macros, electrical, parasitics, slack
   PASS  corners, gatesim, drc, power, routing, mutants, rtl, ir, record
   PASS  exceptions, constrained, clocks, sdc, goals
   figures: synth_cells=47409 die_area_um2=22443 power_mw=96.071
            setup_slack_ns=0.039777 hold_slack_ns=0.01549 excepted_endpoints=1238
   SIGNOFF PASS sapele_esm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS scan shift: 16 chains of 649 to 650 flops shift as traced
   PASS rate switch: phases, switch times and words on both lanes
   PASS xprop: 9 outputs known through 4 reset sequences
   PASS slvt_share: 1.86 % (1176 of 63114 standard cells, at most 28 %)
   PASS utilization: 47.90 % of a 21787.0 um2 core (target 48.0 +- 1.0)

Every figure equals run 7's, and ``record`` compared them with the committed
``runs/signoff.csv`` and passed.

In the same clone, ``signoff run signoff/sapele_esm.toml --only drc --seed N``
for N from 2 to 5, each into an output folder of its own, passed (3 of 3
items each), so five draws of the deck's windows are clean on the release
layout.

Ninth run, release 1.0.1 (commit e402ff2)
-----------------------------------------

The ninth run is the release run of 1.0.1: ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` in a clean clone of commit e402ff2, which carries the
changes of the review of release 1.0 (design review, Review of release 1.0):
hold repair with a setup margin and leaf pads on their own trees in the
layout, the hand-off views timed arc by arc, the bench with every test in the
sign-off's list and the new power-on bound. The RTL and the constraints are
those of run 8. The layout took 3 minutes and the sign-off command 27. The
run wrote ``runs/signoff.csv``, since setup, hold, cell area and power moved
by more than the record's 2% from run 8's.

.. code-block:: text

   PASS  lock, size, design, placement, structure, bench, coverage, equiv
   PASS  grid, lvs, crossings, electrical, parasitics, corners, slack
   PASS  gatesim, macros, power, drc, routing, mutants, rtl, ir
   PASS  exceptions, clocks, constrained, sdc, goals
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=47409 die_area_um2=22443 cell_area_um2=8983.4 power_mw=95.979
            setup_slack_ns=0.071513 hold_slack_ns=0.019506 excepted_endpoints=1238
   SIGNOFF PASS sapele_esm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS scan shift: 16 chains of 649 to 650 flops shift as traced
   PASS rate switch: phases, switch times and words on both lanes
   PASS xprop: 9 outputs known through 4 reset sequences
   PASS slvt_share: 2.47 % (1535 of 62196 standard cells, at most 28 %)
   PASS utilization: 47.90 % of a 21787.0 um2 core (target 48.0 +- 1.0)

The layout changed. The final DEF has SHA-256 ``8c0d120be46eba71...``
against run 8's ``af60596b86a8b50f...``, and it equals the DEF that the same
commit built in the working tree, on which the DRC draws of the record on DRC
windows ran.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8, release 1.0
     - Run 9, release 1.0.1
   * - Worst setup at SS, ``high``, ``low``, ``shift`` (ps)
     - +39.8, +445.9, +451.0
     - +71.5, +454.5, +454.5
   * - Worst hold at FF, ``high``, ``low``, ``shift`` (ps)
     - +21.5, +21.5, +15.5
     - +21.1, +21.1, +19.5
   * - Mean ``clk_a`` arrival, ``high``, SS (ps)
     - 272.6
     - 259.1
   * - Standard cells, cell area (um2)
     - 63,114, 9,057.1
     - 62,196, 8,983.4
   * - Power, workload (mW)
     - 96.07
     - 95.98
   * - Static drop, VDD, VSS
     - 1.35%, 1.92%
     - 1.34%, 1.84%
   * - Mutants, all modules, control logic
     - 26 of 30, 16 of 20
     - 27 of 30, 16 of 20

Worst paths
~~~~~~~~~~~

Excerpts from the sign-off's reports of this run (``timing/MODE/CORNER``),
made by ``scripts/path_excerpts.py``. The arrivals are the clock arrivals at
the launching and capturing registers, and places are those of the cells in
the final DEF, in um from the die's south-west corner.

.. code-block:: text

   high, SS, worst setup
      start u_lane1.u_pack.component_stream[1].position_q[0]  clk_a at 259.5 ps  (64.9, 56.2) um
      end   u_lane1.u_pack.component_stream[1].bits_q[8]/D    clk_a at 243.3 ps  (67.7, 61.8) um
      slack +71.5 ps, 25 cells in the data path
   high, FF, worst hold
      start u_lane0.u_pack.component_stream[2].position_q[3]  clk_a at 167.7 ps  (102.6, 73.2) um
      end   u_lane0.u_pack.component_stream[2].position_q[0]/SI  clk_a at 167.7 ps  (102.4, 74.5) um
      slack +21.1 ps, no cell in the data path
   low, SS, worst setup
      start u_regs.commit_words_q[2]  pclk at 135.0 ps  (113.1, 14.8) um
      end   u_core_ctrl.words_q[2]/D  clk_b at 265.0 ps  (113.5, 39.4) um
      slack +454.5 ps, 2 cells in the data path, group path delay
   low, FF, worst hold: as high, +21.1 ps
   shift, SS, worst setup: as low, scan_clk at both ends, +454.5 ps
   shift, FF, worst hold
      start scan_in[10]  port  (3.9, 122.3) um
      end   u_lane0.u_pack.window0_q[55]/SI  scan_clk at 192.6 ps  (46.9, 71.0) um
      slack +19.5 ps, 5 cells in the data path (input buffer, four scan input delay buffers)

The worst setup path of ``high`` runs inside lane 1's pack stage, just below
the die's center line in the western half, over 7 um. It is the bit-position
update of a substream: from the position register through an adder and
compare chain (``MAJx2``, ``FAx1``, ``OA33x2`` and ``XOR`` cells) to the bit
count, 25 cells deep. Logic depth limits it, and the capturing register sees
the clock 16.2 ps before the launching one, which the path pays for. The ten
worst setup end points in ``high`` at SS are all within 25.4 ps of it:

.. code-block:: text

     +71.5 ps  u_lane1.u_pack    component_stream[1].bits_q[8]/D  from component_stream[1].position_q[0]
     +81.7 ps  u_lane0.u_pack    component_stream[2].bits_q[8]/D  from component_stream[2].position_q[0]
     +81.9 ps  u_lane0.u_pack    component_stream[2].bits_q[5]/D  from component_stream[2].position_q[0]
     +87.8 ps  u_lane1.u_pack    component_stream[2].bits_q[8]/D  from component_stream[2].position_q[1]
     +91.0 ps  u_lane0.u_pack    component_stream[2].bits_q[4]/D  from component_stream[2].position_q[0]
     +91.2 ps  u_lane0.u_res_in  block_count_q[2]/D               from res0_valid
     +92.3 ps  u_lane1.u_pack    component_stream[2].bits_q[5]/D  from component_stream[2].position_q[1]
     +95.1 ps  u_lane1.u_pack    component_stream[2].bits_q[7]/D  from component_stream[2].position_q[1]
     +96.4 ps  u_lane0.u_res_in  block_count_q[1]/D               from res0_valid
     +96.9 ps  u_lane1.u_pack    component_stream[1].bits_q[7]/D  from component_stream[1].position_q[0]

For a faster core clock the pack's bit-position update would be the first
thing to change: compute the next position's carry a cycle early or split
the update over two stages in the RTL, and give that cone SLVT cells, of
which the block uses 2.47% against its limit of 28%. The capturing leaf of
the worst path could also take the 16 ps of skew back with a leaf pad. The
next limit after the pack is the input budget of the residual ports
(``res0_valid`` into the block counter), which would need its share of the
cycle renegotiated with the SoC.

The worst hold paths of ``high`` and ``low`` are scan connections from one
flop's output to the next flop's scan input, with no cell between them, on
one leaf of the lane-0 pack. Clock-to-output against the hold time and the
10 ps of hold uncertainty limit them. In ``low`` and ``shift`` the worst setup
is the committed word count's crossing into the core control, bounded at
800 ps without clock latency. It runs 25 um north from the APB registers at
the south edge, and the bound, not a clock, limits it. The worst hold in
``shift`` runs from ``scan_in[10]`` at the north edge through the four delay
buffers that the tree stage puts on each scan input, against the scan clock's
192.6 ps of insertion at the capturing flop.


Tenth run, commit 000c40d
-------------------------

The tenth run is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean
clone of commit 000c40d, which carries the changes of the review of release
1.0.1 (design review, Review of release 1.0.1): delay cells for hold repair,
chains stitched again along the clock leaves, the sign-off's extraction in
the flow, gate inputs timed one by one, repair margins from the measured gaps
and the gated queues of the pack and the multiplexer. The constraints are
those of run 9. The layout took 4 minutes and the sign-off command 23. The
run wrote ``runs/signoff.csv``, since setup, hold, cell area and power moved
by more than the record's 2% from run 9's.

.. code-block:: text

   PASS  lock, size, design, placement, structure, bench, coverage, equiv
   PASS  grid, lvs, crossings, gatesim, electrical, parasitics, corners, slack
   PASS  macros, drc, mutants, power, rtl, routing, ir
   PASS  exceptions, clocks, constrained, sdc, goals
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sapele_esm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS scan shift: 16 chains of 649 to 650 flops shift as traced
   PASS rate switch: phases, switch times and words on both lanes
   PASS xprop: 9 outputs known through 4 reset sequences
   PASS slvt_share: 3.06 % (1619 of 52870 standard cells, at most 28 %)
   PASS utilization: 47.91 % of a 21787.0 um2 core (target 48.0 +- 1.0)

The final DEF has SHA-256 ``37f565c870ee6ad9...``, the DEF that the same
commit built in the working tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9, release 1.0.1
     - Run 10
   * - Worst setup at SS, ``high``, ``low``, ``shift`` (ps)
     - +71.5, +454.5, +454.5
     - +78.6, +509.5, +516.3
   * - Worst hold at FF, ``high``, ``low``, ``shift`` (ps)
     - +21.1, +21.1, +19.5
     - +8.4, +8.4, +8.4
   * - Mean ``clk_a`` arrival, ``high``, SS (ps)
     - 259.1
     - 254.3
   * - Standard cells, hold cells
     - 62,196, 10,296
     - 52,870, 1,087
   * - Cell area (um2)
     - 8,983.4
     - 8,267.2
   * - Power, workload, all and standard cells (mW)
     - 95.98, 23.41
     - 90.52, 17.95
   * - Static drop, VDD, VSS
     - 1.34%, 1.84%
     - 1.22%, 1.88%
   * - Synthesized cells
     - 47,409
     - 47,302
   * - Mutants, all modules, control logic
     - 27 of 30, 16 of 20
     - 26 of 30, 17 of 20
   * - Line and branch coverage
     - 99.7%, 99.8%
     - 99.7%, 99.3%

Worst paths
~~~~~~~~~~~

Excerpts from the sign-off's reports of this run, made by
``scripts/path_excerpts.py`` as for run 9.

.. code-block:: text

   high, SS, worst setup
      start u_lane1.u_res_in.in_slice_q$_DFFE_PP_  clk_a at 250.3 ps  (98.8, 41.9) um
      end   u_lane1.u_res_in.blocks_left_q[15]$_DFFE_PP_/D  clk_a at 250.4 ps  (107.9, 41.6) um
      slack +78.6 ps, 20 cells in the data path, group clk_a
      cells: _076411_ (AND2x2), _076424_ (INVx2), _076477_ (AO32x1), _076478_ (AO32x1), _076479_ (NOR2x1), _076493_ (NAND2x1), _076494_ (NOR2x1), _076502_ (AND2x2), _076511_ (AND2x2), _076519_ (AND2x2), _076528_ (AND2x2), remap4884 (NAND2x1), _076553_ (OR3x1), _076561_ (OR2x2), _076570_ (OR2x2), _076571_ (INVx1), _076580_ (AND2x2), _076585_ (NAND2x1), _076591_ (XNOR2x1), _076592_ (OAI22x1)

   high, FF, worst hold
      start u_lane0.u_pack.component_stream[1].shift_q[0]$_DFFE_PP_  clk_a at 162.9 ps  (99.0, 78.0) um
      end   u_lane0.u_pack.component_stream[1].position_q[3]$_DFFE_PP_/SI  clk_a at 162.9 ps  (100.1, 77.8) um
      slack +8.4 ps, 0 cells in the data path, group clk_a

   low, SS, worst setup
      start u_core_a_rst_sync.u_sync.stage2_q$_DFF_P_  clk_a at 98.8 ps  (90.6, 57.0) um
      end   u_core_mux.u_gate_a/ENA  port  (90.0, 61.0) um
      slack +509.5 ps, 4 cells in the data path, group clk_a
      cells: _050606_ (AND3x1), _050607_ (NAND2x1), _050608_ (AO21x1), _050609_ (AND3x1)

   low, FF, worst hold
      start u_lane0.u_pack.component_stream[1].shift_q[0]$_DFFE_PP_  clk_b at 163.9 ps  (99.0, 78.0) um
      end   u_lane0.u_pack.component_stream[1].position_q[3]$_DFFE_PP_/SI  clk_b at 163.8 ps  (100.1, 77.8) um
      slack +8.4 ps, 0 cells in the data path, group clk_b

   shift, SS, worst setup
      start u_regs.commit_blocks_q[14]$_DFFE_PP_  scan_clk at 171.2 ps  (91.3, 5.4) um
      end   u_core_ctrl.blocks_q[14]$_DFFE_PP_/D  scan_clk at 270.3 ps  (103.5, 39.4) um
      slack +516.3 ps, 2 cells in the data path, group path delay
      cells: _076625_ (INVx1), _076627_ (AO221x1)

   shift, FF, worst hold
      start u_lane0.u_pack.component_stream[1].shift_q[0]$_DFFE_PP_  scan_clk at 184.9 ps  (99.0, 78.0) um
      end   u_lane0.u_pack.component_stream[1].position_q[3]$_DFFE_PP_/SI  scan_clk at 184.9 ps  (100.1, 77.8) um
      slack +8.4 ps, 0 cells in the data path, group scan_clk

   high, SS, the 10 worst setup endpoints
        +78.6 ps  u_lane1.u_res_in         u_lane1.u_res_in.blocks_left_q[15]$_DFFE_PP_/D  from u_lane1.u_res_in.in_slice_q$_DFFE_PP_/QN
        +81.7 ps  u_lane1.u_pack           u_lane1.u_pack.component_stream[3].bits_q[8]$_DFFE_PP_/D  from u_lane1.u_pack.component_stream[3].position_q[0]$_DFFE_PP_/QN
        +82.9 ps  u_lane1.u_pack           u_lane1.u_pack.component_stream[3].bits_q[7]$_DFFE_PP_/D  from u_lane1.u_pack.component_stream[3].position_q[0]$_DFFE_PP_/QN
        +83.0 ps  u_lane1.u_res_in         u_lane1.u_res_in.blocks_left_q[14]$_DFFE_PP_/D  from u_lane1.u_res_in.in_slice_q$_DFFE_PP_/QN
        +86.6 ps  u_lane0.u_pack           u_lane0.u_pack.component_stream[3].bits_q[7]$_DFFE_PP_/D  from u_lane0.u_pack.p1_a_valid$_DFF_P_/QN
        +86.6 ps  u_lane1.u_pack           u_lane1.u_pack.component_stream[2].bits_q[7]$_DFFE_PP_/D  from u_lane1.u_pack.component_stream[2].position_q[5]$_DFFE_PP_/QN
        +87.4 ps  u_lane0.u_pack           u_lane0.u_pack.component_stream[1].bits_q[8]$_DFFE_PP_/D  from u_lane0.u_pack.component_stream[1].position_q[1]$_DFFE_PP_/QN
        +88.2 ps  u_lane0.u_pack           u_lane0.u_pack.component_stream[3].bits_q[8]$_DFFE_PP_/D  from u_lane0.u_pack.p1_a_valid$_DFF_P_/QN
        +91.0 ps  u_lane0.u_pack           u_lane0.u_pack.component_stream[1].push_words_q[2]$_DFFE_PP_/D  from u_lane0.u_pack.component_stream[1].position_q[1]$_DFFE_PP_/QN
        +93.1 ps  u_lane1.u_pack           u_lane1.u_pack.component_stream[1].bits_q[8]$_DFFE_PP_/D  from u_lane1.u_pack.component_stream[1].position_q[0]$_DFFE_PP_/QN

The worst setup path of ``high`` now runs in lane 1's residual input, from
the slice flag to the count of blocks left, 20 cells deep over 9 um, with no
skew between its ends. The pack's bit-position updates follow within 3 ps.
The worst hold of every mode is a scan connection on one leaf of the lane-0
pack with no cell between the flops, at +8.4 ps: the flow's hold margin is
now 5 ps above the constraints' 10 ps of uncertainty, where it was 25 ps in
run 9. The scan inputs, which set the worst hold of ``shift`` in run 9, are
not among the worst paths now.

Eleventh run, release 1.1 (commit 247bfc8)
------------------------------------------

The eleventh run is the release run of 1.1: ``make signoff THREADS=8`` in a
clean clone of commit 247bfc8, which adds the records and documents of the
review of release 1.0.1, and the integration notes' tables from run 10, to
the design of run 10. It built the same final DEF (SHA-256
``37f565c870ee6ad9...``), and every figure of its report equals run 10's but
the RTL simulation time. The record check compared the figures with
``runs/signoff.csv``, which run 10 wrote.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sapele_esm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS scan shift: 16 chains of 649 to 650 flops shift as traced
   PASS rate switch: phases, switch times and words on both lanes
   PASS xprop: 9 outputs known through 4 reset sequences
   PASS slvt_share: 3.06 % (1619 of 52870 standard cells, at most 28 %)
   PASS utilization: 47.91 % of a 21787.0 um2 core (target 48.0 +- 1.0)

In the same clone ``make handoff`` built every hand-off view and ``make
handoff-check`` read them back with no failure. The views agree with the
netlist within 2.9 ps in every mode and corner (``res1_ready`` setup at SS),
and the integration notes' bounds without clock latency, written from the
check of run 10, within 0.05 ps:

.. code-block:: text

   compare high slow:  setup +2.9 ps (res1_ready), hold -0.3 ps (res0_ready)
   bounds  high slow: 35 ports against the integration notes' table, largest difference +0.05 ps (scan_in[11])
   compare shift slow:  setup +1.9 ps (dsi0_ready), hold +1.4 ps (apb_pwdata[9])
   PASS handoff check, 0 failures

``make handoff-check-selftest`` was not run again on this layout.

Twelfth run, commit 478561f
---------------------------

The first release run of 1.2: ``make signoff THREADS=8`` in a clean clone of
commit 478561f. It built the base from scratch to the recorded final DEF
(SHA-256 ``2ea670911e7b2349...``), signed it off, made the change on it (final
DEF ``bee2984f80a6d46d...``, the same as in the working tree) and signed that
off. Both sign-offs passed, each with its record compared:

.. code-block:: text

   SIGNOFF PASS sapele_esm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       15 of 15 items passed, 394 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sapele_esm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed on the base. On the change, the clock comparison (largest
change 1.9 ps), the mask comparison, scan shift (chains of 649 to 653 flops,
three spare flops on chain 15), the four-state run on the patched RTL, the
design figures and the spare reach passed, and the rate-switch run failed:

.. code-block:: text

   FAIL  eco-rate-switch      5 s  log build/own/eco-rate-switch.log
   FAIL run: STATUS after resume: 0x00c reads 0x00000070, expected 0x00000030 under 0xffffffff at 985.394 ns

The rate-switch bench compares ``STATUS`` whole, and on the changed netlist
its first commit sets ``COMMIT_DONE``. The change's test patch now covers
that bench (record "Metal-only change: the commit-done flag", Rate switch),
and the release run was made again on the fixed commit.

Thirteenth run, release 1.2 (commit c0f0e27)
--------------------------------------------

The release run of 1.2: ``make signoff THREADS=8`` in a clean clone of
commit c0f0e27, which adds the rate-switch bench to the change's test patch.
It built the same base (final DEF ``2ea670911e7b2349...``) and the same
changed layout (``bee2984f80a6d46d...``) as run 12 and the working tree, and
both sign-offs passed with their records compared:

.. code-block:: text

   SIGNOFF PASS sapele_esm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       15 of 15 items passed
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=47
   SIGNOFF PASS sapele_esm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed on both layouts:

.. code-block:: text

   PASS scan shift: 16 chains of 649 to 650 flops shift as traced
   PASS rate switch: phases, merged pulses, first-edge placement, switch times and words on both lanes, phase sets 1 and 2
   PASS spare reach: every register within 15.0 um of a group
   PASS clock compare: 63 rows, insertion and skew within 2.0 ps of the base (largest change 1.9 ps)
   PASS mask difference: M1 M5 M6 M7 M8 M9 V4 V5 V6 V7 V8 unchanged as drawn
   PASS scan_chains: 16 chains of 649 to 653 flops, 10385 flops in all; spare flops: 3 on the chains, 113 off them
   sign-off passed

The base took 25.7 minutes of sign-off and the change 16.3. The figures
equal those of the working tree's runs in ``runs/spares.rst`` and
``runs/metal_change.rst``.

In the same clone ``make handoff`` built every hand-off view from the changed
layout and ``make handoff-check`` read them back with no failure. The views
agree with the netlist within 3.0 ps in every mode and corner (``res1_ready``
setup at SS), and the integration notes' bounds without clock latency,
written from the working tree's check of the same layout, within 0.05 ps:

.. code-block:: text

   compare high slow: 1297 port slacks (5 clock ports and 16 unloaded inputs left out), largest difference setup +3.0 ps (res1_ready), hold -0.3 ps (res0_ready)
   bounds  high slow: 35 ports against the integration notes' table, largest difference +0.05 ps (scan_in[8])
   compare shift slow: 1327 port slacks (6 clock ports and 16 unloaded inputs left out), largest difference setup +1.9 ps (dsi0_ready), hold +1.3 ps (apb_pwdata[11])
   PASS handoff check, 0 failures

``make handoff-check-selftest`` was not run again on this layout.

Fourteenth run, release 2.0 (commit 1977ddf)
--------------------------------------------

The release run of 2.0: ``make signoff THREADS=8`` in a clean clone of
commit 1977ddf. It built the layout once (final DEF ``c85f1a78e6ab20c4...``,
the same as the working tree's at commit 525c2c8, on which both records were
written) and signed it off for the 1.35 GHz grade and then for the
1.125 GHz grade, each with its record compared:

.. code-block:: text

   SIGNOFF PASS sapele_esm_1350: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_block_cycles=6 synth_cells=48292 cell_area_um2=8498.1 power_mw=107.6 period_ns=0.7407 setup_slack_ns=0.07735 hold_slack_ns=0.007374
   SIGNOFF PASS sapele_esm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_block_cycles=6 synth_cells=48292 cell_area_um2=8498.1 power_mw=90.854 period_ns=0.8889 setup_slack_ns=0.15436 hold_slack_ns=0.007374
   PASS  record       16 of 16 items passed (each)

Every own check passed:

.. code-block:: text

   pass  gds                275 s
   pass  signoff-run-1350  1821 s
   pass  signoff-run       1528 s
   pass  signoff-clocks      44 s
   PASS scan shift: 16 chains of 650 to 651 flops shift as traced
   PASS rate switch at 1350 MHz: phases, merged pulses, first-edge placement, switch times and words on both lanes, phase sets 1 and 2
   PASS rate switch at 1125 MHz: phases, merged pulses, first-edge placement, switch times and words on both lanes, phase sets 1 and 2
   PASS xprop: 9 outputs known through 4 reset sequences
   PASS slvt_share: 1.77 % (985 of 55544 standard cells, at most 28 %)
   PASS utilization: 48.75 % of a 21787.0 um2 core, 129.5 um2 of it spare cells (target 48.0 +- 1.0)
   PASS scan_chains: 16 chains of 650 to 651 flops, 10406 flops in all; spare flops: 0 on the chains, 120 off them
   PASS spare reach: every register within 15.0 um of a group
   PASS pin compare: outline (0 0) (183492 122310) and 690 pins (2 inout, 503 input, 185 output) with 778 shapes as in signoff/pins_release_1.2.csv
   sign-off passed

The sign-off ran slower than in earlier releases because seeded DRC draws of
the same layout ran beside it.

In the same clone ``make handoff`` built one GDS, LEF, netlist and SPEF
for each corner, an SDC for each grade and mode and a Liberty view for each
grade, mode and corner, and ``make handoff-check`` read them back with no
failure. The views of both grades agree with the netlist within 0.9 ps in
setup and 3.2 ps in hold, and each grade's table of bounds without clock
latency in the integration notes, written from the working tree's check of
the same layout, within 0.05 ps:

.. code-block:: text

   compare high slow: 1297 port slacks (5 clock ports and 16 unloaded inputs left out), largest difference setup -0.8 ps (scan_out[10]), hold -0.2 ps (apb_prdata[31])
   bounds  high slow: 35 ports against the integration notes' table, largest difference -0.05 ps (scan_in[12])
   grade 1.125 GHz: 9 views, largest difference from the netlist setup +0.9 ps (dsi1_data[8], shift slow), hold +3.2 ps (dsi1_last, shift slow)
   grade 1.35 GHz: 9 views, largest difference from the netlist setup +0.9 ps (dsi1_data[8], 1350_shift slow), hold +3.2 ps (dsi1_last, 1350_shift slow)
   PASS handoff check, 0 failures

``make handoff-check-selftest`` was not run again on this layout; it passed
on an earlier layout of the working tree with the tables of that layout.

Fifteenth run, release 2.0 (commit 6292328)
-------------------------------------------

Commit 1977ddf of run 14 is not in the published history (``runs/README.rst``,
Commits), so the release run was made again on the published release commit:
``make signoff THREADS=8`` in a clean clone of commit 6292328. It built the
layout once, to the same final DEF as run 14 (``c85f1a78e6ab20c4...``), and
signed it off for both grades, each with its record compared. Every figure
equals run 14's:

.. code-block:: text

   SIGNOFF PASS sapele_esm_1350: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_block_cycles=6 synth_cells=48292 die_area_um2=22443 core_area_um2=21787 cell_area_um2=8498.1 wire_length_um=3.1726e+05 power_mw=107.6 period_ns=0.7407 setup_slack_ns=0.07735 hold_slack_ns=0.007374 timed_endpoints=65817 exceptions=42 excepted_endpoints=1238 max_delays_ns=8.46
   SIGNOFF PASS sapele_esm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_block_cycles=6 synth_cells=48292 die_area_um2=22443 core_area_um2=21787 cell_area_um2=8498.1 wire_length_um=3.1726e+05 power_mw=90.854 period_ns=0.8889 setup_slack_ns=0.15436 hold_slack_ns=0.007374 timed_endpoints=65817 exceptions=42 excepted_endpoints=1238 max_delays_ns=7.8
   PASS  record       16 of 16 items passed (each)

Every own check passed:

.. code-block:: text

   pass  gds                223 s
   pass  signoff-run-1350  2267 s
   pass  signoff-run       3298 s
   pass  signoff-clocks      70 s
   PASS scan shift: 16 chains of 650 to 651 flops shift as traced
   PASS rate switch at 1350 MHz: phases, merged pulses, first-edge placement, switch times and words on both lanes, phase sets 1 and 2
   PASS rate switch at 1125 MHz: phases, merged pulses, first-edge placement, switch times and words on both lanes, phase sets 1 and 2
   PASS xprop: 9 outputs known through 4 reset sequences
   PASS slvt_share: 1.77 % (985 of 55544 standard cells, at most 28 %)
   PASS die_aspect: 183.49 x 122.31 um, 1.500 wide to high (target 1.50 +- 0.02, long side east-west)
   PASS utilization: 48.75 % of a 21787.0 um2 core, 129.5 um2 of it spare cells (target 48.0 +- 1.0)
   PASS scan_chains: 16 chains of 650 to 651 flops, 10406 flops in all; spare flops: 0 on the chains, 120 off them
   PASS spare reach: every register within 15.0 um of a group
   PASS pin compare: outline (0 0) (183492 122310) and 690 pins (2 inout, 503 input, 185 output) with 778 shapes as in signoff/pins_release_1.2.csv
   sign-off passed

The two sign-offs took longer than in run 14 because DRC survey runs and
seeded draws of the same layout, in another clone, ran beside them.

In the same clone ``make handoff THREADS=8`` built the views of both grades
and ``make handoff-check THREADS=8`` read them back with no failure, with the
same figures as in run 14:

.. code-block:: text

   compare 1350_high slow: 1297 port slacks (5 clock ports and 16 unloaded inputs left out), largest difference setup -0.8 ps (scan_out[10]), hold -0.2 ps (apb_prdata[31])
   bounds  1350_high slow: 35 ports against the integration notes' table, largest difference -0.05 ps (scan_in[12])
   grade 1.125 GHz: 9 views, largest difference from the netlist setup +0.9 ps (dsi1_data[8], shift slow), hold +3.2 ps (dsi1_last, shift slow)
   grade 1.35 GHz: 9 views, largest difference from the netlist setup +0.9 ps (dsi1_data[8], 1350_shift slow), hold +3.2 ps (dsi1_last, 1350_shift slow)
   PASS handoff check, 0 failures

``make handoff-check-selftest`` was not run again.

The read-back's flat session gives ``res1_ready`` -126.0 ps in ``1350_high``
at the slow corner, where the sign-off reads +117.4 ps. Both sessions were
listed again with OpenSTA on run 15's hand-off netlist and slow SPEF, once
with the hand-off constraints (``sapele_esm_1350_high.sdc``) and once with the
read-back's copy of them, which leaves out each ``-reference_pin``. The launch
side is the same in both (``u_lane1.u_res_in.beat_valid_q``, clock at 245.7
ps, data at the port at 511.2 ps). Only the required time differs:

.. code-block:: text

   hand-off constraints                            read-back's copy
   740.7  clock clk_a (rise edge)                  740.7  clock clk_a (rise edge)
   984.2  ...position_q[8]$_DFFE_PP_/CLK (ref.)      0.0  clock network delay (propagated)
   -22.2  clock uncertainty                        -22.2  clock uncertainty
  -333.3  output external delay                   -333.3  output external delay
   628.6  data required time                       385.2  data required time
   117.5  slack (MET)                             -126.0  slack (VIOLATED)

The difference, 243.5 ps, is the clock arrival at the budget's reference pin
(984.2 - 740.7 ps). A view can't carry a reference pin, so in the flat
session every port budget counts from the ideal edge; the integration notes
count each budget from the mean clock arrival, as the sign-off does. At
1.125 GHz the same difference takes the port from +194.4 ps to -49.0 ps.

Sixteenth run, release 2.1 (commit c4d8041)
-------------------------------------------

``make signoff THREADS=8`` in a clean clone of commit c4d8041 built the layout
once, to the same final DEF as the working tree's (``729f4698c3a0c405...``),
and signed it off for both grades, each with its record compared against the
figures that ``--record`` runs of both configurations wrote on the working
tree's layout:

.. code-block:: text

   SIGNOFF PASS sapele_esm_1350: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_block_cycles=6 synth_cells=48185 die_area_um2=22443 core_area_um2=21787 cell_area_um2=8459.4 wire_length_um=3.1421e+05 power_mw=45.146 period_ns=0.7407 setup_slack_ns=0.071311 hold_slack_ns=0.008194 timed_endpoints=65877 exceptions=42 excepted_endpoints=1238 max_delays_ns=8.46
   SIGNOFF PASS sapele_esm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_block_cycles=6 synth_cells=48185 die_area_um2=22443 core_area_um2=21787 cell_area_um2=8459.4 wire_length_um=3.1421e+05 power_mw=38.611 period_ns=0.8889 setup_slack_ns=0.16978 hold_slack_ns=0.008194 timed_endpoints=65877 exceptions=42 excepted_endpoints=1238 max_delays_ns=7.8
   PASS  record       16 of 16 items passed (each)

Every own check passed:

.. code-block:: text

   pass  gds                447 s
   pass  signoff-run-1350  2703 s
   pass  signoff-run       2256 s
   pass  signoff-clocks      64 s
   PASS scan shift: 16 chains of 650 to 651 flops shift as traced
   PASS rate switch at 1350 MHz: phases, merged pulses, first-edge placement, switch times and words on both lanes, phase sets 1 and 2
   PASS rate switch at 1125 MHz: phases, merged pulses, first-edge placement, switch times and words on both lanes, phase sets 1 and 2
   PASS xprop: 9 outputs known through 4 reset sequences
   PASS slvt_share: 2.08 % (1150 of 55372 standard cells, at most 28 %)
   PASS utilization: 48.72 % of a 21787.0 um2 core, 127.3 um2 of it spare cells (target 48.0 +- 1.0)
   PASS scan_chains: 16 chains of 650 to 651 flops, 10406 flops in all; spare flops: 0 on the chains, 118 off them
   PASS spare reach: every register within 15.0 um of a group
   PASS pin compare: outline (0 0) (183492 122310) and 690 pins (2 inout, 503 input, 185 output) with 778 shapes as in signoff/pins_release_1.2.csv
   sign-off passed

The drop at the workload's power is 0.73% on VDD and 0.79% on VSS at
1.35 GHz, and 0.63% and 0.67% at 1.125 GHz. Coverage is 99.7% of lines and
99.3% of branches, and the mutants 28 of 30 and 17 of 20, at both grades. The
sign-offs ran beside seeded DRC draws of the same layout in another folder.

In the same clone ``make handoff THREADS=8`` built the views of both grades
and ``make handoff-check THREADS=8`` read them back with no failure. The
integration notes' bounds tables had been written from ``make handoff-check``
on the working tree's layout, and matched:

.. code-block:: text

   compare 1350_high slow: 1297 port slacks (5 clock ports and 16 unloaded inputs left out), largest difference setup -0.7 ps (scan_out[12]), hold -0.3 ps (res0_ready)
   bounds  1350_high slow: 35 ports against the integration notes' table, largest difference -0.05 ps (scan_in[14])
   grade 1.125 GHz: 9 views, largest difference from the netlist setup +1.9 ps (dsi0_ready, shift slow), hold +1.5 ps (apb_pstrb[0], shift slow)
   grade 1.35 GHz: 9 views, largest difference from the netlist setup +1.9 ps (dsi0_ready, 1350_shift slow), hold +1.5 ps (apb_pstrb[0], 1350_shift slow)
   PASS handoff check, 0 failures

``make handoff-check-selftest`` was not run again.

