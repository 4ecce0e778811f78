# Sapele-ESM

Sapele-ESM is a two-lane VDC-M entropy coder and substream multiplexer for an
XR display SoC, in ASAP7 at 1.125 GHz. Each lane takes one panel's quantized
residuals, codes each 8x2 block into four substreams with a group code, orders
the substreams' 64-bit words as the decoder will request them, and hands them
to a DSI-2 controller on the link clock. The block is one flat level,
`sapele_esm`, of 47,302 synthesized cells and ten register-file macros, with
six clocks and three modes (`high`, `low`, `shift`).

![Routed layout](doc/images/layout.png)

The specification, interface, floorplan, integration notes and design review
are in `doc/`. `runs/` holds the table of runs and a record of each run that
decided something.

## Status

**Release 1.1 is commit 247bfc8, and it is signed off.** Whole sign-off
run 11, a `make signoff` in a clean clone of that commit, ended `SIGNOFF
PASS` in all three modes, and the project's own checks passed (scan shift
through every chain, the rate-switch run on the routed netlist, the
four-state run, clock insertion and skew, SLVT share, outline, utilization
and chains). In the same clone `make handoff` built every hand-off view and
`make handoff-check` read each back. Run 11 built the same layout as run 10
on commit 000c40d (final DEF SHA-256 `37f565c870ee6ad9...`), and the figures
below are those of run 10 unless a row names run 11. Commits after
247bfc8 change records and documents only.

Release 1.1 carries the changes of the review of release 1.0.1 (design
review, Review of release 1.0.1). Hold repair may use the library's delay
cells, the chains are stitched again along the clock leaves, the flow
extracts and times the layout as the sign-off does, and its repair margins
follow the measured gaps to the sign-off. The word queues of the pack and the
multiplexer's request queue take their clock through gates of their own. The
hold cells fell from 10,296 to 1,087 and the standard cells' workload power
by 23%. Every hold cell is accounted for (`make hold-account`) and the
workload power is split by group (`make power-groups`).

| Target of the hold and power recovery | Limit | Release 1.0.1 (run 9) | Release 1.1 (run 10) |
|---|---|---|---|
| Hold cells of every stage | at most 4% of the standard cells | 10,296 of 62,196 (16.6%), 10,360 (16.7%) with the 64 delay cells behind the scan inputs | 1,087 of 52,870 (2.1%), 1,151 (2.2%) with the same 64 delay cells (`make hold-account`) |
| Sign-off's `cell_area_um2` | at least 5% below 8,983.4 um2 | 8,983.4 um2 | 8,267.2 um2 (-8.0%) |
| Workload power of the standard cells (sign-off's total less the register files) | at least 5% below run 9's | 23.41 mW | 17.95 mW (-23.3%) |

| Target | Limit | Release 1.0.1 (run 9) | Release 1.1 (run 10) |
|---|---|---|---|
| Core cycles per block and lane (workload) | 6 | 6.00 | 6.00 (`bench`) |
| Synthesized cells, 8 samples a cycle | planned 50,000 | 47,409 | 47,302 (`size`) |
| Die outline | 1.5:1, long side east-west, at most 22,700 um2 | 183.49 x 122.31 um (22,443 um2) | the same (`placement`) |
| Starting utilization | 48% | 47.90% | 47.91% (`make design-figures`) |
| Setup slack, every mode and corner | 0, and +50 ps in `high` at SS | +71.5 ps (`high`, SS) | +78.6 ps (`high`, SS); `low` +509.5, `shift` +516.3 at SS (`slack`) |
| Hold slack, every mode and corner | 0 | +19.5 ps (`shift`, FF) | +8.4 ps (every mode, FF) (`slack`) |
| Mean `clk_a` arrival at the registers, `high`, SS | 350 ps insertion | 259.1 ps | 254.3 ps (`clocks`) |
| Core insertion and skew, extracted, SS, with derates | 350 ps, 80 ps | 258.7 to 292.3 ps, 33.6 ps (link 140.3 to 150.4 ps, 10.1 ps; pclk 139.1 to 146.4 ps, 7.3 ps) | 259.3 to 293.9 ps, 34.6 ps (link 139.6 to 146.4 ps, 6.8 ps; pclk 131.2 to 138.5 ps, 7.3 ps) (`make signoff-clocks`) |
| SLVT share | 28% | 2.47% | 3.06% (1,619 of 52,870 cells) (`make design-figures`) |
| Static IR drop per rail, workload | 3% | 1.34% VDD, 1.84% VSS | 1.22% VDD, 1.88% VSS (`ir`) |
| Scan chains | 16, lengths within 10% | 649 to 650 flops, all 16 shift | 649 to 650 flops, all 16 shift (`make scan-shift`) |
| DRC | no marker beyond a stock block's | none in the default draw and 33 further draws | none in the default draw of run 11 and 8 further draws, 185 of 247 windows (`drc`; `runs/drc_windows.rst`) |
| Routing check | no marker | none | none (`routing`) |
| Rate switch on the routed netlist | phases of at least 444.4 ps (core) and 1,000 ps (link), switch within 8 slow cycles, words bit-exact | passed | passed (`make rate-switch`) |
| Line and branch coverage | 90% | 99.7%, 99.8% | 99.7%, 99.3% (`coverage`) |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | 26 of 30, 17 of 20 (`mutants`) |
| Power, workload | | 96.0 mW (register files 72.6 mW) | 90.5 mW (register files 72.6 mW from their Liberty views and stated power) (`power`) |
| Timing views against the netlist | within 5 ps at every port | within 3.2 ps | within 2.9 ps in all nine modes and corners (`res1_ready` setup at SS, the view optimistic); the bounds table within 0.05 ps (`make handoff-check` in the clone of run 11, PASS) |

The register files have a typical view only, so every figure that rests on
them (their timing at SS and FF, their power, the drop near them) is an
estimate. What limits the block, with the worst paths of each mode, is in
`runs/signoff_whole.rst` (Tenth run). Release 1.0.1 is commit e402ff2 (run 9)
and release 1.0 commit 71650dd (run 8).

Open items:

- Three survivors of the sign-off's draw over all modules and three in
  control logic have no test in design.json's list that catches them. The
  clock-mux bench catches three of them (a queue gate's test enable stuck
  at 1, the pack's busy flag stuck at 1 and the multiplexer gate without the
  core reset) by counting gated clock edges, but it does not count in the
  draw, since the sign-off's bench may not look inside the design
  (`runs/mutants.rst`, Tests for the survivors of the gated queues' draw).
- The sign-off's DRC draws reach only part of the die's windows. On the
  release 1.1 layout the default draw of run 11 and eight further seeds
  passed and reached 185 of the 247 windows, and the other 62 are unchecked
  by the sign-off's deck. On release 1.0.1, 34 draws had reached 226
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
- Hold is now kept 5 ps above the constraints before routing, and the worst
  hold of every mode is +8.4 ps at a scan input. The ECO stage on the
  sign-off's extraction catches what the estimates miss, and in run 10 it
  found nothing to repair.
- The ECO stage's shift pass holds `shift` alone, so a hold repair there
  would not see functional setup. It repaired nothing in run 10.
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
`runs/signoff.csv` was written by run 10's `--record`.

## Building and testing

The project needs the `signoff` command (the project's sign-off), Verilator,
Yosys, OpenROAD, KLayout, Python 3 with pytest, GNU make, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The synthesis, layout,
simulation and equivalence tools, their versions and the step that each runs
are described in `tools/README.rst`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: everything that continuous integration runs (about 15 minutes) |
| `make ci` | model tests, bench, coverage and mutants, the clock-mux bench, the unit benches, flow through placement with its checks in every mode, equivalence of the placed netlist with the RTL, early sign-off on the placed design, floorplan and scan check, each with its self-test |
| `make bench` | the top-level bench in Verilator, every run of both lists |
| `make bench-clocks` | the clock-mux bench: power-on on source B and during switches, with the phases at both mux outputs checked, and lane state that no port shows in most runs of the bench list |
| `make unit-front`, `make unit-back` | the unit benches of the front (coder and pack, at 8 and 12 samples a cycle, against the reference model) and of the back end (multiplexer to link, and one lane on the generated cases) |
| `make cases` | regenerate the bench's cases from the reference model |
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make gds` | every layout stage to the final database and GDS, the ECO stage included (about 3 minutes on 8 threads) |
| `make eco` | repair of the routed database on extracted wires at both corners and in `shift`, and routing of what changed |
| `make rate-switch` | both clock muxes switched four times on the routed netlist while both lanes stream; `make rate-switch-selftest` shows each check failing on a bad input |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, abstract LEF, netlist, SPEF per corner, a Liberty view for each mode and corner and an SDC for each mode |
| `make handoff-check` | each hand-off view read back in a fresh session, the timing views compared with the netlist, and the integration notes' table of bounds without clock latency compared with the netlist; `make handoff-check-selftest` shows it failing |
| `make handoff-bounds` | that table of the integration notes, written from the last `make handoff-check` |
| `make handoff-clocks` | the clock report on extracted wires and the insertion tables of the integration notes |
| `make hold-account` | every hold cell of a final database by stage, endpoint class, mode, corner and margin (`runs/hold_account.rst`) |
| `make power-groups` | the sign-off's workload power of the final layout split by group, with the registers behind each clock gate (`runs/power_groups.rst`) |
| `make signoff` | the layout to GDS, the sign-off in all three modes, and the project's own checks (scan shift through every chain, the rate-switch run, four-state run after each reset, clock insertion and skew, SLVT share, outline, utilization and chains) |

Build results go to `build/`, which is never committed.
