# Sapele-ESM

Sapele-ESM is a two-lane VDC-M entropy coder and substream multiplexer for an
XR display SoC, in ASAP7 at 1.125 GHz. Each lane takes one panel's quantized
residuals, codes each 8x2 block into four substreams with a group code, orders
the substreams' 64-bit words as the decoder will request them, and hands them
to a DSI-2 controller on the link clock. The block is one flat level,
`sapele_esm`, of 47,409 synthesized cells and ten register-file macros, with
six clocks and three modes (`high`, `low`, `shift`).

![Routed layout](doc/images/layout.png)

The specification, interface, floorplan, integration notes and design review
are in `doc/`. `runs/` holds the table of runs and a record of each run that
decided something.

## Status

**Release 1.0.1 is commit e402ff2, and it is signed off.** Whole sign-off
run 9, a `make signoff` in a clean clone of that commit, ended `SIGNOFF PASS`
in all three modes, and the project's own checks passed (scan shift through
every chain, the rate-switch run on the routed netlist, the four-state run,
clock insertion and skew, SLVT share, outline, utilization and chains). The
run wrote `runs/signoff.csv` with `--record`, since the layout changed. In
the same clone `make handoff` built every hand-off view and `make
handoff-check` read each back (below). The figures below are those of run 9,
and the commits after e402ff2 change records and documents only.

Release 1.0 is commit 71650dd (whole sign-off run 8). Release 1.0.1 carries
the changes of the review of release 1.0 (design review, Review of release
1.0), with the RTL and the constraints of release 1.0. Hold repair keeps its
buffers off paths that are short of setup, and the tree's leaf pads drive
only their own leaf. This changed the layout and raised the worst setup from
+39.8 to +71.5 ps. The timing views are written arc by arc, as the sign-off
times the block, and agree with the netlist. The integration notes give the
SoC the bounds without clock latency. Every test but the two start-state runs
stands in the sign-off's bench list, and a power-on bound catches one more
mutant.

RTL freeze was declared at commit ca50330. The review of the routed design
(design review, Review of the routed design) changed the RTL after it: the
clock mux at power-on, array reads past their end, the commit against
`presetn` and the assertions before reset. Each change names its finding.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core cycles per block and lane (workload) | 6 | 6.00 | whole sign-off 9, `bench` |
| Synthesized cells, 8 samples a cycle | planned 50,000 | 47,409 (61,947 at 12) | whole sign-off 9, `size`; synthesis at 12 on the same RTL |
| Die outline | 1.5:1, long side east-west, at most 22,700 um2 | 183.49 x 122.31 um (22,443 um2) | whole sign-off 9, `placement` |
| Starting utilization | 48% | 47.90% | whole sign-off 9, `make design-figures` |
| Setup slack, every mode and corner | 0 | +71.5 ps (`high`, SS); `low` and `shift` +454.5 at SS | whole sign-off 9, `slack` |
| Hold slack, every mode and corner | 0 | +19.5 ps (`shift`, FF); `high` and `low` +21.1 at FF | whole sign-off 9, `slack` |
| Mean `clk_a` arrival at the registers, `high`, SS | 350 ps insertion | 259.1 ps | whole sign-off 9, `clocks` |
| Core insertion and skew, extracted, SS, with derates | 350 ps, 80 ps | 258.7 to 292.3 ps, 33.6 ps (link 140.3 to 150.4 ps, 10.1 ps; pclk 139.1 to 146.4 ps, 7.3 ps) | whole sign-off 9, `make signoff-clocks` |
| SLVT share | 28% | 2.47% (1,535 of 62,196 cells) | whole sign-off 9, `make design-figures` |
| Static IR drop per rail, workload | 3% | 1.34% VDD, 1.84% VSS | whole sign-off 9, `ir` |
| Scan chains | 16, lengths within 10% | 649 to 650 flops, all 16 shift | whole sign-off 9, `make scan-shift` |
| DRC | no marker beyond a stock block's | none in the default draw and in 33 further draws, which reached 226 of the 247 windows | whole sign-off 9, `drc`; `runs/drc_windows.rst` |
| Routing check | no marker | none | whole sign-off 9, `routing` |
| Rate switch on the routed netlist | phases of at least 444.4 ps (core) and 1,000 ps (link), switch within 8 slow cycles, words bit-exact | 444.5 ps and 1,000.1 ps, 4.17 to 4.99 cycles, 1,536 words a lane | whole sign-off 9, `make rate-switch` |
| Line and branch coverage | 90% | 99.7%, 99.8% | whole sign-off 9, `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | whole sign-off 9, `mutants` |
| Power, workload | | 96.0 mW (register files 72.6 mW from their Liberty views) | whole sign-off 9, `power` |
| Timing views against the netlist | within 5 ps at every port | within 3.2 ps in all nine modes and corners (`res0_ready` setup at SS, the view optimistic); the bounds table within 0.05 ps | `make handoff-check` in the clone of run 9 |

The register files have a typical view only, so every figure that rests on
them (their timing at SS and FF, their power, the drop near them) is an
estimate. What limits the block, with the worst paths of each mode, is in
`runs/signoff_whole.rst` (Ninth run).

Open items:

- Three survivors of the sign-off's draw over all modules and four in
  control logic have no test that catches them (`runs/mutants.rst`, One
  bench list). Each has a reason why no port shows it, and three of the four
  in control logic fail own checks of lane state in `make bench-clocks`,
  which the draw does not count.
- The sign-off's DRC draws did not reach every window of the die. The
  default draw of run 9 and 33 further seeds on the same layout passed and
  reached 226 of the 247 windows. The other 21 hold only fill and tap cells,
  lie over register files or hold a few cells, and no seed of 63 tried on
  release 1.0 drew most of them, so the deck has not been run on them
  (`runs/drc_windows.rst`).

Known weaknesses, not closed by any check:

- Both sources of each clock mux must run throughout power-on. A source B
  that is stopped then keeps its gate's enable, and the A side waits for B's
  report. A time-out for a stopped B was tried and withdrawn (design review,
  R3-1).
- The mux assertion holds off until each side's first reset has acted,
  since the gates' state is undefined before it. A power-up from random
  register state can merge both sources until the resets act.
- The rate-switch run uses one set of source phases and offsets. Its phase
  check would miss an overlap in which B rises during A's high phase, since
  the merged pulse only grows longer; the mux assertion and the clock bench
  cover that case in the RTL.
- The two start-state runs stand in the sign-off's second bench list
  (`[[extra_bench]]`), which counts for coverage and mutants but not at a
  release, because the gate-level check gives every run its own start state
  (`runs/own_checks.rst`). `make bench` runs them with the rest.
- The four-state run only sees unknowns that reach an output through data
  logic (`runs/own_checks.rst`).
- Lockup latches between clock trees are timed only in `shift`; in the
  functional modes their path into the next scan input has an 800 ps bound
  and no hold check.
- The flow's extraction reads about 12% more wire capacitance than the
  sign-off's, so the flow's setup slack stays 10 to 15 ps below it
  (`runs/extraction.rst`).
- The layout stages keep the layout tool's timing of gate inputs that switch
  together, which the hand-off sessions turn off. Its effect on their repairs
  was not measured (`tools/README.rst`, Hand-off timing views).
- The ECO stage inserted 83 hold buffers for one scan input 0.4 ps short of
  its margin, for a reason not traced (`runs/repair_placement.rst`).
- Samples per cycle of 12 have not been simulated at gate level.
- A core reset shorter than the specification's minimum, which the link side
  does not see, leaves the output FIFO's write gate waiting for a discard
  that never comes, so the lane stops until the next reset. A scratch run
  showed it with `core_rst_n` low for 3 to 8 ns and the link at 100 MHz
  (`runs/mutants.rst`, mutant 99).
- A timing view can't carry the bounds without clock latency of the resets
  and, outside `shift`, of the chain ends. The SoC takes them from the
  integration notes (Port budgets, Bounds without clock latency), and `make
  handoff-check` compares that table with the netlist.

The whole sign-off runs are recorded in `runs/signoff_whole.rst`, and
`runs/signoff.csv` was written by run 9's `--record`.

## Building and testing

The project needs the `signoff` command (the project's sign-off), Verilator,
Yosys, OpenROAD, KLayout, Python 3 with pytest, GNU make, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The synthesis, layout,
simulation and equivalence tools, their versions and the step that each runs
are described in `tools/README.rst`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: everything that continuous integration runs (about 15 minutes) |
| `make ci` | model tests, bench, coverage and mutants, the clock-mux bench, flow through placement with its checks in every mode, equivalence of the placed netlist with the RTL, early sign-off on the placed design, floorplan and scan check, each with its self-test |
| `make bench` | the top-level bench in Verilator, every run of both lists |
| `make bench-clocks` | the clock-mux bench: power-on on source B and during switches, with the phases at both mux outputs checked, and lane state that no port shows in most runs of the bench list |
| `make cases` | regenerate the bench's cases from the reference model |
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make gds` | every layout stage to the final database and GDS, the ECO stage included (about 3 minutes on 8 threads) |
| `make eco` | repair of the routed database on extracted wires at both corners and in `shift`, and routing of what changed |
| `make rate-switch` | both clock muxes switched four times on the routed netlist while both lanes stream; `make rate-switch-selftest` shows each check failing on a bad input |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, abstract LEF, netlist, SPEF per corner, a Liberty view for each mode and corner and an SDC for each mode |
| `make handoff-check` | each hand-off view read back in a fresh session, the timing views compared with the netlist, and the integration notes' table of bounds without clock latency compared with the netlist; `make handoff-check-selftest` shows it failing |
| `make handoff-bounds` | that table of the integration notes, written from the last `make handoff-check` |
| `make handoff-clocks` | the clock report on extracted wires and the insertion tables of the integration notes |
| `make signoff` | the layout to GDS, the sign-off in all three modes, and the project's own checks (scan shift through every chain, the rate-switch run, four-state run after each reset, clock insertion and skew, SLVT share, outline, utilization and chains) |

Build results go to `build/`, which is never committed.
