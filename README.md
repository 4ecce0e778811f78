# Sapele-ESM

Sapele-ESM is a two-lane VDC-M entropy coder and substream multiplexer for an
XR display SoC, in ASAP7 at 1.125 GHz. Each lane takes one panel's quantized
residuals, codes each 8x2 block into four substreams with a group code, orders
the substreams' 64-bit words as the decoder will request them, and hands them
to a DSI-2 controller on the link clock. The block is one flat level,
`sapele_esm`, of 47,302 synthesized cells and ten register-file macros, with
six clocks and three modes (`high`, `low`, `shift`).

![Routed layout of release 1.2](doc/images/layout.png)

The specification, interface, floorplan, integration notes and design review
are in `doc/`. `runs/` holds the table of runs and a record of each run that
decided something.

## Status

**Release 1.2 is commit c0f0e27, and both of its layouts are signed off.**
Whole sign-off run 13, a `make signoff` in a clean clone of that commit,
built the base (`signoff/sapele_esm.toml`) from scratch, signed it off, made
the metal-only change on it and signed that off (`signoff/sapele_esm_eco.toml`):
`SIGNOFF PASS` for each (29 and 30 checks passed, each record compared), and
every own check of both layouts passed. In the same clone `make handoff`
built the hand-off views from the changed layout and `make handoff-check`
read each back. The figures below are those of run 13. Run 12, on commit
478561f, failed only the change's rate-switch run, whose bench the change's
test patch did not yet cover (`runs/signoff_whole.rst`). Commits after
c0f0e27 change records and documents only.

Release 1.2 lays out the RTL of release 1.1 again with 58 spare groups
(floorplan, Spare cells), and then adds `COMMIT_DONE` (`STATUS` bit 6) and its
interrupt enable (`IRQ_ENABLE` bit 3) as a change in M2 to M4 and the vias V1
to V3 on 21 of the spares, with no cell added, removed or moved
(`runs/metal_change.rst`; integration notes, Metal-only changes). The RTL
and bench of the change are patches in `eco/`, which make applies to copies;
`rtl/` is that of release 1.1. The base's final DEF has SHA-256
`2ea670911e7b2349...`, and the change's stage stops on any other.

| Target of release 1.2 | Limit | Release 1.1 (run 10) | Base of 1.2 | Change of 1.2 |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS | PASS | PASS |
| Spare cells | about 1% of the cell area, count, area and reach recorded | none | 1,044 cells in 58 groups, 125.2 um2, 1.49% of 8,387.9 um2; every register within 14.8 um of a group and 14.4 um of a spare flop (`make spare-reach`) | 21 used, 1,023 free |
| `[frozen]` against the base's final DEF | ports, base layers, pins, pin order, outline; M5 to M9 and V4 to V8 unchanged | | | passed: 0 cells added, removed, moved or resized, 47 nets routed again (`frozen`, `goals`) |
| Masks as drawn | M1 and M5 to M9, V4 to V8 unchanged | | | M1 unchanged; V1, M2, V2, M3, V3 and M4 changed (`make eco-masks`) |
| Equivalence with the patched RTL's netlist, and the `rtl` check | pass | | | pass (`equiv`, `rtl`) |
| The change's tests on the RTL and the final netlist | pass | | | pass (`bench`, `gatesim`, `make eco-bench`) |
| Setup slack, every mode and corner | 0, and +50 ps in `high` at SS | +78.6 ps | +76.6 ps; `low` +509.3, `shift` +523.8 | +76.6 ps; `low` +509.3, `shift` +522.4 (`slack`) |
| Hold slack, every mode and corner | 0 | +8.4 ps | +8.7 ps | +8.7 ps (`slack`) |
| Hold cells | at most 4% of the standard cells | 1,087 of 52,870 (2.1%) | 1,075 of 53,844 (2.0%) (`make hold-account`, working tree, same layout) | the same; the change adds no cell |
| Die, starting utilization | the same die, 48% with the spares | 183.49 x 122.31 um, 47.91% | the same, 48.48% | the same (`placement`, `make design-figures`) |
| Scan chains | 16, lengths within 10% | 649 to 650 | 649 to 650, spares apart | 649 to 653: chain 15 holds its 650 flops and the three new registers (`make eco-scan-shift`) |
| Core insertion and skew, extracted, SS | 350 ps, 80 ps | 259.3 to 293.9 ps, 34.6 ps | 258.9 to 292.9 ps, 34.0 ps | within 2 ps of the base in every domain, mode and corner: largest change 1.9 ps, the latest arrival in the APB domain under `scan_clk` at SS, and 1.8 ps of `pclk` skew (`make eco-clocks`) |
| SLVT share | 28% | 3.06% | 2.78% | 2.78% (`make design-figures`) |
| Static drop per rail | 3% | 1.22% VDD, 1.88% VSS | 1.22%, 1.88% | 1.22%, 1.88% (`ir`) |
| DRC and routing markers | none | none | none; 15 further draws passed and reached all 247 windows | none; 11 further draws passed and reached all 228 windows that hold logic cells, 235 of 247 (`drc`, `routing`; `runs/drc_windows.rst`, Release 1.2) |
| Rate switch on the routed netlist, two phase sets | pass | one set, passed | passed | passed (`make rate-switch`, `make eco-rate-switch`) |
| Hand-off views against the netlist | within 5 ps | within 2.9 ps | | within 3.0 ps in all nine modes and corners (`res1_ready` setup at SS); the bounds table within 0.05 ps (`make handoff-check`) |
| Line and branch coverage | 90% | 99.7%, 99.3% | 99.7%, 99.3% | 99.7%, 99.3% (`coverage`) |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 (`mutants`) |
| Power, workload | | 90.52 mW | 90.57 mW | 90.57 mW (`power`) |

The register files have a typical view only, so every figure that rests on
them (their timing at SS and FF, their power, the drop near them) is an
estimate. `runs/spares.rst` compares the base with release 1.1. Release 1.1
is commit 247bfc8 (run 11), 1.0.1 commit e402ff2 (run 9) and 1.0 commit
71650dd (run 8).

Open items:

- Three survivors of the sign-off's draw over all modules and three in
  control logic have no test in design.json's list that catches them. The
  clock-mux bench catches three of them (a queue gate's test enable stuck
  at 1, the pack's busy flag stuck at 1 and the multiplexer gate without the
  core reset) by counting gated clock edges, but it does not count in the
  draw, since the sign-off's bench may not look inside the design
  (`runs/mutants.rst`, Tests for the survivors of the gated queues' draw).
- The sign-off's DRC checks 50 of the 247 windows a draw. On release 1.2
  the default draw of each whole sign-off and seeded draws reached every
  window that holds logic cells on both layouts. On the changed layout 12
  windows were not reached: six hold fill and tap cells only and six lie
  under the register files, and the sign-off's deck has not checked them
  there (`runs/drc_windows.rst`, Release 1.2).

- The spare groups take 1.49% of the cell area, against the plan's "about
  1%". The plan's estimate counted the 20 um grid alone; its rules that
  every register lie within 15 um of a group and that the grid be closer at
  the control blocks add 12 groups on this floorplan (floorplan, Spare
  cells).

Known weaknesses, not closed by any check:

- Both sources of each clock mux must run throughout power-on. A source B
  that is stopped then keeps its gate's enable, and the A side waits for B's
  report. A time-out for a stopped B was tried and withdrawn (design review,
  R3-1).
- The mux assertion holds off until each side's first reset has acted,
  since the gates' state is undefined before it. A power-up from random
  register state can merge both sources until the resets act.
- The rate-switch run uses two sets of source phases and offsets, with four
  switches of each mux in each set, and no sweep of phases was run. In the
  second set the new source's first edge falls inside a high phase of the
  old source at every switch, where the merged-pulse check sees an overlap
  as a long high phase. A merge that adds less than 1 ps is not seen
  (`runs/rate_switch.rst`, Phase set 2 and merged pulses).
- The change's `[frozen]` table leaves M1 out, because the check counts each
  V1 via on M1 and every new pin connection lands one. The project's mask
  comparison holds M1 as drawn instead (`make eco-masks`,
  `runs/metal_change.rst`).
- The change's stage times every mode at SS and FF and stops on a miss. It
  does not repair with spares by itself: a miss would be mended by adding a
  spare delay cell or buffer to `eco/layout_patch.tcl`. The change of
  release 1.2 met timing and needed none.
- The change's new flop at the edge of its `pclk` leaf moved the APB
  domain's latest arrival by 1.9 ps and its skew by 1.8 ps at SS, close to
  the 2 ps allowed for a change.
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

The whole sign-off runs are recorded in `runs/signoff_whole.rst`.
`runs/signoff.csv` holds the base's figures and the change's, each written by
a `--record` run in the working tree on the layouts that runs 12 and 13 built
again.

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
| `make spare-reach` | count, area and reach of the spare groups, and the free spares by kind and region |
| `make eco-sources`, `make eco-bench` | copies of the RTL and bench with the change's patches from `eco/`, and the patched bench on the patched RTL (in `make ci`); `make eco-bench-selftest` shows the new runs failing on the RTL without the change |
| `make eco-layout`, `make eco-gds` | the metal-only change on the base's final database: SHA-256 check, spares mapped and rewired, the changed nets routed on M2 to M4 in a scratch session and spliced, rule check and timing (`build/eco/layout/`) |
| `make eco-masks` | the base's and the changed GDS compared mask by mask; `make eco-masks-selftest` shows it failing |
| `make eco-clocks` | insertion and skew of the changed layout against the base's, within 2 ps |
| `make signoff` | the base to GDS, its sign-off in all three modes and the project's own checks (scan shift through every chain, the rate-switch run, four-state run after each reset, clock insertion and skew, SLVT share, outline, utilization and chains, spare reach), then the change on it with its own sign-off and the same checks, its clocks against the base's and its masks |

Build results go to `build/`, which is never committed.
