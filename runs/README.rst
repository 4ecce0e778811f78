Runs
====

Each run that decided something has a record in this folder. Figures are at
the slow corner. Placement figures use ideal clocks and estimated wires, and
the register files have a typical view only, so every figure that rests on
them is an estimate.

Routed figures are those of the flow constraints on extracted wires, with
hold at the fast corner. Sign-off rows carry the sign-off's worst figures over
all modes and corners, and their netlist column names the routed run. Up to
route-11 the extraction never reached the flow's timer, so those routed
figures rest on pin loads without wires (the record on extraction against the
sign-off's).

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - place-1
     - 46,936 cells
     - detailed placement
     - -167.7
     - -167.7
     - +13.1
     - not routed
     - not routed
     -
     - First placement of the full netlist
   * - place-2
     - 46,936 cells
     - detailed placement
     - +14.0
     - 0
     - +13.1
     - not routed
     - not routed
     -
     - First placement of the full netlist
   * - place-3
     - 47,489 cells
     - detailed placement
     - +30.5
     - 0
     - +7.3
     - not routed
     - not routed
     - 10,730
     - First placement of the full netlist
   * - cts-trial-3
     - 47,489 cells
     - core clock tree on place-3, latency 308.3 ps
     -
     -
     -
     - not routed
     - not routed
     -
     - Clock tree trial
   * - route-1
     - 48,091 cells
     - detailed route, stopped in iteration 16
     - +24.4
     - 0
     - +5.7
     - none over capacity
     - 1,427
     -
     - First routing of the full netlist
   * - route-2
     - 48,091 cells
     - final database, extracted
     - +68.8
     - 0
     - -10.9
     - none over capacity
     - 0
     -
     - First routing of the full netlist
   * - route-3
     - 48,147 cells
     - final database, extracted
     - +53.9
     - 0
     - -8.5
     - none over capacity
     - 0
     -
     - First routing of the full netlist
   * - signoff-timing-1
     - route-3
     - sign-off slack, electrical, clocks
     - -236.7
     - -236.7
     - -66.5
     -
     -
     -
     - First sign-off runs of the routed layout
   * - route-4
     - 48,147 cells
     - final database, extracted
     - +64.3
     - 0
     - +5.5
     - none over capacity
     - 0
     -
     - First routing of the full netlist
   * - route-5
     - 48,147 cells
     - final database, extracted
     - +44.8
     - 0
     - +4.9
     - none over capacity
     - 0
     - 11,771
     - Clock trees of the first routed layout
   * - signoff-timing-2
     - route-5
     - sign-off slack, electrical, clocks
     - -209.2
     - -209.2
     - -32.2
     -
     -
     -
     - First sign-off runs of the routed layout
   * - route-6
     - 48,147 cells
     - final database, extracted, GDS
     - +44.6
     - 0
     - +5.9
     - none over capacity
     - 0
     - 11,789
     - First sign-off runs of the routed layout
   * - signoff-timing-3
     - route-6
     - sign-off slack, electrical, clocks
     - -226.7
     - -227.3
     - -64.2
     -
     -
     -
     - First sign-off runs of the routed layout
   * - signoff-layout-1
     - route-6
     - sign-off placement, macros, grid, routing, antenna
     -
     -
     -
     -
     - 62
     - 11,789
     - First sign-off runs of the routed layout
   * - route-7
     - 48,147 cells
     - final database, extracted, GDS
     - +45.5
     - 0
     - +3.9
     - none over capacity
     - 0
     - 11,759
     - First sign-off runs of the routed layout
   * - signoff-timing-4
     - route-7
     - sign-off slack, electrical, clocks, all passed
     - +21.4
     - 0
     - +8.8
     -
     -
     -
     - First sign-off runs of the routed layout
   * - signoff-layout-2
     - route-7
     - sign-off placement, macros, grid, routing, antenna
     -
     -
     -
     -
     - 68
     - 11,759
     - First sign-off runs of the routed layout
   * - signoff-whole-1
     - clean clone of b15a9e4
     - whole sign-off, all modes
     - +21.4
     - 0
     - +8.8
     - none over capacity
     - 68 routing, 4,108 DRC (M7.W.2)
     - 8,943
     - Whole sign-off runs
   * - signoff-whole-2
     - clean clone of 0f4a0e4
     - whole sign-off, stopped after DRC
     -
     -
     -
     -
     - 27 DRC (M7.W.2)
     -
     - Whole sign-off runs
   * - signoff-whole-3
     - clean clone of 62e7088
     - whole sign-off, all modes
     - +21.4
     - 0
     - -11.4 (APB port, shift)
     - none over capacity
     - 27 DRC (M7.W.2), routing as run 1
     - 8,943
     - Whole sign-off runs
   * - signoff-drc-3
     - 898ddac
     - sign-off drc
     -
     -
     -
     -
     - 0 DRC
     -
     - Whole sign-off runs
   * - signoff-ir-0
     - layout of 3660667, rebuilt
     - sign-off power and ir
     -
     -
     -
     -
     -
     -
     - Static drop and hold in shift
   * - route-8
     - 48,137 cells, shift hold stage, M7 and M8 across the core
     - final database, extracted, GDS
     - +64.1
     - 0
     - +0.8
     - none over capacity
     - 0; sign-off drc 11 (M6.W.2)
     -
     - Static drop and hold in shift
   * - signoff-slack-5
     - route-8
     - sign-off slack and electrical, all passed
     - +39.6
     - 0
     - +16.5
     -
     -
     -
     - Static drop and hold in shift
   * - route-9
     - 48,137 cells
     - final database, extracted, GDS
     - +44.9
     - 0
     - +5.2
     - none over capacity
     - 0; sign-off drc 0
     - 11,846
     - Static drop and hold in shift
   * - route-10
     - 48,137 cells
     - final database, extracted, GDS
     - +41.3
     - 0
     - +3.6
     - none over capacity
     - 0
     - 11,834
     - Static drop and hold in shift
   * - signoff-whole-4
     - clean clone of 4e827e2
     - whole sign-off, all modes, verdict open
     - +17.5
     - 0
     - +16.4
     - none over capacity
     - 88 routing (128x64 pins), 0 DRC
     - 9,019
     - Whole sign-off runs
   * - signoff-whole-5
     - clean clone of d0b86c5
     - whole sign-off, all modes, verdict open
     - +17.5
     - 0
     - +16.4
     - none over capacity
     - 88 routing (128x64 pins), 0 DRC
     - 9,019
     - Whole sign-off runs
   * - route-11
     - 48,137 cells, kit's 128x64 abstract with an obstruction over the pin gap
     - final database, extracted, GDS
     - +66.8
     - 0
     - +2.6
     - none over capacity
     - 0
     - 11,839
     - Pin access at the 128x64 register files
   * - signoff-routing-1
     - route-11
     - sign-off routing with no marker (only the stale pending row failed), then macros and grid, passed
     -
     -
     -
     -
     - 0 routing
     -
     - Pin access at the 128x64 register files
   * - signoff-routing-2
     - route-11
     - sign-off routing with no pending row, passed
     -
     -
     -
     -
     - 0 routing
     -
     - Pin access at the 128x64 register files
   * - signoff-slack-6
     - route-11
     - sign-off slack, all passed
     - +40.0
     - 0
     - +18.2
     -
     -
     -
     - Pin access at the 128x64 register files
   * - route-12
     - 48,137 cells, extraction read back from SPEF, ECO stage
     - final database, extracted, GDS
     - +19.9
     - 0
     - +23.2
     - none over capacity
     - 0
     - 11,834
     - Extraction against the sign-off's; ECO stage
   * - signoff-slack-7
     - route-12
     - sign-off slack and clocks, all passed
     - +26.6
     - 0
     - +16.4
     -
     -
     -
     - Extraction against the sign-off's
   * - signoff-whole-6
     - clean clone of 3ab444b
     - whole sign-off, all modes, every check but record passed
     - +46.9
     - 0
     - +21.2
     - none over capacity
     - 0 routing, 0 DRC
     - 9,026
     - Whole sign-off runs
   * - signoff-whole-7
     - clean clone of 5bede65
     - whole sign-off, all modes, SIGNOFF PASS
     - +39.8
     - 0
     - +15.5
     - none over capacity
     - 0 routing, 0 DRC
     - 9,057
     - Whole sign-off runs
   * - signoff-whole-8
     - clean clone of 71650dd, release 1.0
     - whole sign-off, all modes, SIGNOFF PASS, record compared
     - +39.8
     - 0
     - +15.5
     - none over capacity
     - 0 routing, 0 DRC
     - 9,057
     - Whole sign-off runs
   * - route-13
     - 62,196 cells, hold repair with a setup margin, leaf pads on their own trees
     - final database, extracted, GDS
     - +65.9
     - 0
     - +21.7
     - none over capacity
     - 0
     - 11,799
     - Repair placement
   * - signoff-whole-9
     - clean clone of e402ff2, release 1.0.1
     - whole sign-off, all modes, SIGNOFF PASS, record written
     - +71.5
     - 0
     - +19.5
     - none over capacity
     - 0 routing, 0 DRC
     - 8,983
     - Whole sign-off runs
   * - hold-xa
     - 59,498 cells, delay cells for hold repair
     - final database, extracted
     - +31.2
     - 0
     - +23.0
     - none over capacity
     - 0
     - 11,465
     - Hold recovery
   * - hold-xb
     - 60,046 cells, and chains stitched again along the leaves
     - final database, extracted
     - +22.6
     - 0
     - +22.7
     - none over capacity
     - 0
     - 11,500
     - Hold recovery
   * - hold-xc
     - 55,546 cells, and hold margins of 5 ps
     - final database, extracted; sign-off slack +28.2 / +12.3
     - +22.4
     - 0
     - +12.7
     - none over capacity
     - 0
     - 11,225
     - Hold recovery
   * - hold-xd
     - 54,697 cells, and setup margins of 55 ps
     - final database, extracted; sign-off slack +91.1 / +8.9
     - +83.1
     - 0
     - +12.8
     - none over capacity
     - 0
     - 11,189
     - Hold recovery
   * - route-14
     - 52,673 cells, the sign-off's extraction, gate inputs timed one by one, margins from the measured gaps (ee88d80)
     - final database, extracted; sign-off slack +84.0 / +5.8
     - +84.0
     - 0
     - +5.8
     - none over capacity
     - 0
     - 11,044
     - Hold recovery; Correlation of the flow's timing with the sign-off's
   * - hold-xe
     - 52,915 cells, route-14 with joint-input timing
     - final database, extracted
     - +78.9
     - 0
     - +6.9
     - none over capacity
     - 0
     - 11,071
     - Correlation of the flow's timing with the sign-off's
   * - hold-xf
     - 52,915 cells, route-14 without the second stitching
     - final database, extracted
     - +76.7
     - 0
     - +4.7
     - none over capacity
     - 0
     - 11,069
     - Hold recovery
   * - route-15
     - 52,870 cells, gated queues (000c40d)
     - final database, extracted; sign-off slack +78.6 / +8.4, power 90.52 mW
     - +78.5
     - 0
     - +8.4
     - none over capacity
     - 0
     - 11,082
     - Power by group and clock gating
   * - signoff-whole-10
     - clean clone of 000c40d
     - whole sign-off, all modes, SIGNOFF PASS, record written
     - +78.6
     - 0
     - +8.4
     - none over capacity
     - 0 routing, 0 DRC
     - 8,267
     - Whole sign-off runs
   * - signoff-whole-11
     - clean clone of 247bfc8, release 1.1
     - whole sign-off, all modes, SIGNOFF PASS, record compared
     - +78.6
     - 0
     - +8.4
     - none over capacity
     - 0 routing, 0 DRC
     - 8,267
     - Whole sign-off runs
   * - route-16
     - 53,844 cells, 1,044 of them spares (14dbac9)
     - final database, extracted; sign-off slack +76.6 / +8.7, power 90.57 mW, SIGNOFF PASS in the working tree
     - +76.6
     - 0
     - +8.7
     - none over capacity
     - 0
     - 11,203
     - Spare cells in the base
   * - eco-change-1
     - route-16 with 21 spares in use, the commit-done flag
     - changed nets routed on M2 to M4, spliced, extracted; the change's sign-off passed all but the bench list's run count, which the next commit fixed
     - +76.6
     - 0
     - +8.7
     - scratch session only
     - 0
     - 11,203
     - Metal-only change: the commit-done flag
   * - signoff-whole-12
     - clean clone of 478561f
     - whole sign-off of the base and of the change, both SIGNOFF PASS, records compared; the change's rate-switch run failed
     - +76.6
     - 0
     - +8.7
     - none over capacity
     - 0 routing, 0 DRC
     - 8,388
     - Whole sign-off runs
   * - signoff-whole-13
     - clean clone of c0f0e27, release 1.2
     - whole sign-off of the base and of the change, both SIGNOFF PASS, records compared, every own check passed
     - +76.6
     - 0
     - +8.7
     - none over capacity
     - 0 routing, 0 DRC
     - 8,388
     - Whole sign-off runs
   * - grade-place-1
     - 48,108 cells, the commit-done flag folded in, synthesized at 1.35 GHz (31c6a92)
     - detailed placement on release 1.2's die, pins and spare groups; 1.35 GHz, ideal clocks
     - +4.6
     - 0
     - +12.8
     - not routed
     - not routed
     - 7,904 after the scan swap with spares
     - The 1.35 GHz grade, First placement
   * - grade-route-1
     - grade-place-1 (31c6a92)
     - final database, extracted, 1.35 GHz; sign-off slack +73.9 / +8.9, every check but the record passed (run so-1350-a)
     - +73.9
     - 0
     - +8.9
     - none over capacity
     - 0
     - 8,459
     - The 1.35 GHz grade
   * - grade-route-2
     - pack and residual input changed at the cause (0bb50c0)
     - final database, extracted, 1.35 GHz
     - +77.3
     - 0
     - +7.8
     - none over capacity
     - 0
     -
     - The 1.35 GHz grade, Threshold plan
   * - grade-route-3
     - grade-route-2 with LVT before SLVT in setup repair (85821d6)
     - final database, extracted, 1.35 GHz
     - +81.6
     - 0
     - +6.5
     - none over capacity
     - 0
     -
     - The 1.35 GHz grade, Threshold plan
   * - grade-route-4
     - grade-route-3 with spare groups to 14.5 um (38e0fca)
     - final database, extracted, 1.35 GHz; sign-off equiv and rtl failed at one register that scan reordering had rewired
     - +77.5
     - 0
     - +7.8
     - none over capacity
     - 0
     -
     - The 1.35 GHz grade, Threshold plan
   * - grade-route-5
     - grade-route-4 with the scan reordering mended (525c2c8)
     - final database, extracted, 1.35 GHz; the layout of release 2.0
     - +76.0
     - 0
     - +7.4
     - none over capacity
     - 0
     - 8,498
     - The 1.35 GHz grade, Scan reordering
   * - signoff-whole-14
     - clean clone of 1977ddf, release 2.0 candidate (not in the published history; Commits below)
     - whole sign-off of the one layout for 1.35 GHz and for 1.125 GHz, both SIGNOFF PASS, records compared, every own check passed; hand-off views of both grades read back
     - +77.4
     - 0
     - +7.4
     - none over capacity
     - 0 routing, 0 DRC
     - 8,498
     - Whole sign-off runs
   * - signoff-whole-15
     - clean clone of 6292328, release 2.0
     - whole sign-off of the one layout for 1.35 GHz and for 1.125 GHz, both SIGNOFF PASS, records compared, every own check passed; the same final DEF and figures as run 14; hand-off views of both grades read back
     - +77.4
     - 0
     - +7.4
     - none over capacity
     - 0 routing, 0 DRC
     - 8,498
     - Whole sign-off runs
   * - rf-route-1
     - register-file gates in the wrappers (81c7ea3), release 2.0's tree, 8 threads
     - final database, extracted, 1.35 GHz; macro pins 71 to 77 ps behind their ``ICGx2`` gates
     - +70.0
     - 0
     - +8.8
     - none over capacity
     - 0
     -
     - Register-file clock gates; Clock-tree power by level
   * - rf-route-2
     - rf-route-1 with the smaller tree cells, 4 threads
     - final database, extracted, 1.35 GHz; tree 5.64 mW, 2,114 hold cells
     - +74.1
     - 0
     - +8.8
     - none over capacity
     - 0
     -
     - Clock-tree power by level
   * - rf-route-3
     - rf-route-2 with the register-file gates sized to ``ICGx4`` (dcfe76d), 8 threads
     - final database, extracted, 1.35 GHz; tree 5.67 mW, 1,367 hold cells, workload 45.15 mW; the layout of release 2.1
     - +71.2
     - 0
     - +8.3
     - none over capacity
     - 0
     -
     - Clock-tree power by level; Power by group and clock gating, Release 2.1
   * - signoff-whole-16
     - clean clone of c4d8041, release 2.1
     - whole sign-off of the one layout for 1.35 GHz and for 1.125 GHz, both SIGNOFF PASS, records compared, every own check passed; the same final DEF as rf-route-3; hand-off views of both grades read back
     - +71.3
     - 0
     - +8.2
     - none over capacity
     - 0 routing, 0 DRC
     - 8,459
     - Whole sign-off runs
   * - r22-route-1
     - 48,072 cells, the RTL of release 2.2 (df2fb45, 366a06b), 8 threads
     - final database, extracted, 1.35 GHz; tree 5.63 mW, 1,323 hold cells, workload 45.07 mW; the layout of release 2.2
     - +80.6
     - 0
     - +8.8
     - none over capacity
     - 0
     -
     - Release 2.2: three RTL repairs
   * - signoff-whole-17
     - clean clone of 7b7d391, release 2.2
     - whole sign-off of the one layout for 1.35 GHz and for 1.125 GHz, both SIGNOFF PASS, records compared, every own check passed; the same final DEF as r22-route-1; hand-off views of both grades read back
     - +80.6
     - 0
     - +8.8
     - none over capacity
     - 0 routing, 0 DRC
     - 8,445
     - Whole sign-off runs

Commits
-------

The records of the 1.35 GHz grade name the commits that their runs were made
on: 58271ee, 31c6a92, 0bb50c0, 85821d6, 38e0fca, 180c7bc, 525c2c8 and the
release candidate 1977ddf. Those commits are not in the published history,
which was lost before it was published. The same work was committed again,
from the working tree that followed them, as the series that starts at commit
4eb60f2, and the records keep the old names for the states that their runs
read. Those states cannot be checked out; a run whose figures the README
states for release 2.0 is made again on the published commits.
