# Sapele-ESM

Sapele-ESM is a two-lane VDC-M entropy coder and substream multiplexer for an
XR display SoC, in ASAP7. Each lane takes one panel's quantized residuals,
codes each 8x2 block into four substreams with a group code, orders the
substreams' 64-bit words as the decoder will request them, and hands them to
a DSI-2 controller on the link clock. The block is one flat level,
`sapele_esm`, of 48,072 synthesized cells and ten register-file macros,
with six clocks and three modes (`high`, `low`, `shift`). One layout serves two
speed grades: 1.35 GHz (`clk_a` 740.7 ps, `clk_b` 1481.5 ps, for panels at
144 and 72 Hz) and 1.125 GHz (888.9 and 1777.8 ps, 120 and 60 Hz), with the
link clocks, `pclk` and `scan_clk` the same in both.

![Routed layout of release 2.2](doc/images/layout.png)

The specification, interface, floorplan, integration notes and design review
are in `doc/`. `runs/` holds the table of runs and a record of each run that
decided something.

## Status

**Release 2.2 is commit 7b7d391, and its one layout is signed off for both
speed grades.** Whole sign-off run 17, a `make signoff THREADS=8` in a clean
clone of that commit, built the layout from scratch (final DEF SHA-256
`c612130776249cf4...`, the same as the working tree's) and signed it off for
1.35 GHz (`signoff/sapele_esm_1350.toml`) and for 1.125 GHz
(`signoff/sapele_esm.toml`): `SIGNOFF PASS` for each in all three modes, 29
checks passed and the record compared (16 of 16 figures), and every own check
of the layout passed, the rate-switch run on the routed netlist at both grades
among them. In the same clone `make handoff` built the views of both grades and
`make handoff-check` read each back (0 failures; views within 3.4 ps of the
netlist in setup and 2.5 ps in hold, bounds within 0.05 ps). The 1.125 GHz
record was written on the same layout in commit 840bede. The figures below are
those of run 17, and the DRC draws those of the working tree's copy of the
same layout. Commits after 840bede change records, the README and the
pending list only.

Release 2.2 repairs three faults of release 2.1's RTL, each with a run that
fails on release 2.1 and passes now (`runs/repairs_2_2.rst`, design review,
Release 2.2):

- A `RATE` write in the pclk cycle in which a switch completes is refused:
  `SWITCH_BUSY` covers the completion cycle, for `STATUS` and the refusal
  (bench run `switch_end_rate_write`).
- An APB transfer set up at the first pclk edge after `presetn` rises takes
  effect, and an access phase in reset completes with `apb_pslverr` and
  changes nothing (bench run `presetn_first_access`).
- The register-file wrappers' edge checks rest on no unreset state and hold
  from any start state once reset has acted (`make unit-regfile` from random
  start states, and `make bench-any-start`).

It also closes nine places where the specification, interface or integration
notes left the behaviour open or stated it wrongly (DC-1 to DC-9).

Release 2.1 (commit c4d8041, whole sign-off run 16) gated each register-file
clock with its own `esm_cg` in the wrapper and trimmed the clock trees.
Release 2.0 (commit 6292328, whole sign-off run 15) folded release 1.2's
commit-done flag into the RTL and added the 1.35 GHz grade on release 1.2's
die and pins (design review, Release 2.0).

**The 1.35 GHz grade** (`signoff/sapele_esm_1350.toml`):

| Target | Limit | Release 2.0 (run 15) | Release 2.1 (run 16) | Release 2.2 (run 17) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 29 checks, record 16 of 16 | PASS, 29 checks, record 16 of 16 | PASS, 29 checks, record 16 of 16 |
| Workload power | at most 64.5 mW, 40% below release 2.0 | 107.60 mW | 45.15 mW, 42.0% of release 2.0; register files 8.52 mW of Liberty and 16.80 mW stated (`power`, `make power-compare`) | 45.07 mW; register files 8.52 mW of Liberty and 16.80 mW stated |
| Standard-cell power | at most 2% above release 2.0 | 21.32 mW | 19.82 mW, -7.0% | 19.75 mW, -7.4% |
| Clock tree's buffers and inverters, other than the 20 cells that drive a register-file clock pin in release 2.0 | at most 90% of release 2.0 | 6.78 mW | 5.67 mW, 83.6% (`runs/clock_tree_power.rst`) | 5.63 mW, 83.0% |
| Register-file gates | | | 20 gates draw 0.06 mW and pass 3.4% to 10.1% of the core cycles at the balance FIFOs, 24.6% to 24.7% at the output FIFOs' write side and 66.5% to 66.7% of the link cycles at their read side | not measured again |
| Setup slack, every mode and corner | 0, and +15 ps in `high` at SS | +77.4 ps | +71.3 ps; `low` +380.3, `shift` +385.4 (`slack`) | +80.6 ps; `low` +366.7, `shift` +367.9 |
| Hold slack, every mode and corner | 0 | +7.4 ps | +8.2 ps (`slack`) | +8.8 ps |
| Hold cells | at most 4% of the standard cells | 1,615 of 55,544 (2.9%) | 1,367 of 55,372 (2.5%), counted in the final DEF | 1,323 of 55,178 (2.4%) |
| Core insertion and skew, extracted, both rates | 350 ps, 80 ps in each domain | 255.6 to 286.0 ps, 30.4 ps | 263.8 to 302.6 ps at SS (302.7 ps in `low`), skew 38.8 ps; every domain within 350 and 80 ps at every corner, with each register-file pin behind its gate, 48.7 to 54.1 ps after it at SS (`make signoff-clocks`) | 265.4 to 300.1 ps at SS, skew 34.7 ps; every domain within 350 and 80 ps; register-file pins 46.5 to 54.0 ps after their gates at SS |
| SLVT share | 28% | 1.77% | 2.08% (`make design-figures`) | 2.28% |
| Die, pins, spare groups, starting utilization | release 1.2's die and pins, spares within reach, 48% within one point | the same die and pins, 60 spare groups, 48.75% | the same die, every pin as in release 1.2 (`make pin-compare`), 59 spare groups, every register within 15 um of one (`make spare-reach`), 48.72% | the same die and pins, 59 spare groups, every register within 14.1 um of one, 48.70% |
| Static drop per rail | 3% | 1.29% VDD, 2.08% VSS | 0.73% VDD, 0.79% VSS (`ir`) | 0.65% VDD, 0.82% VSS |
| Scan chains | 16, lengths within 10% | 650 to 651 | 650 to 651 (`make scan-shift`) | 650 to 651 |
| `bench_block_cycles` | at most 6 | 6 | 6, the locked bench unchanged (`bench`, `goals`) | 6 |
| Rate switch on the routed netlist, both phase sets | pass | passed | passed: shortest phases 370.4 and 1,000.1 ps, switches within 4.99 cycles, 1,536 words on each lane exact (`make rate-switch`) | passed: shortest phases 370.4 and 1,000.1 ps, switches within 4.99 cycles |
| Hand-off views read back | `make handoff-check` passes | passed | passed for both grades in run 16: 18 views within 1.9 ps (setup) and 1.5 ps (hold) of the netlist, bounds within 0.05 ps | passed for both grades in run 17: 18 views within 3.4 ps (setup) and 2.5 ps (hold), bounds within 0.05 ps |
| DRC and routing markers, draws reaching every window with logic | none | none, 28 draws reached all 228 | none in 14 draws (the default and 13 seeds chosen from 69 survey runs), which reach 223 of the 227 windows with logic; the other four stand in the pending list, with the project's run of the platform's deck passing on each (`runs/drc_windows.rst`, Release 2.1) | none in 6 draws (the default and 5 seeds), which reach 176 of the 225 windows with logic; the other 49 stand in the pending list, unchecked (`runs/drc_windows.rst`, Release 2.2) |
| Coverage, mutants | 90%; no fewer than 27 of 30 and 17 of 20 | 99.7%, 99.3%; 27 of 30, 17 of 20 | 99.7%, 99.3%; 28 of 30, 17 of 20 | 99.8%, 99.3%; 28 of 30, 17 of 20 |

**The 1.125 GHz grade on the same layout** (`signoff/sapele_esm.toml`):

| Target | Limit | Release 2.0 (run 15) | Release 2.1 (run 16) | Release 2.2 (run 17) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 29 checks, record 16 of 16 | PASS, 29 checks, record 16 of 16 | PASS, 29 checks, record 16 of 16 (record written in 840bede) |
| Workload power | at most 54.5 mW | 90.85 mW | 38.61 mW, 42.5% of release 2.0; register files 7.58 mW of Liberty and 14.00 mW stated | 38.55 mW; its split not measured again |
| Standard-cell power | at most 2% above release 2.0 | 18.29 mW | 17.03 mW, -6.9% | 16.97 mW, -7.2% |
| Clock tree, as above | | 5.78 mW | 4.84 mW, 83.8% | not measured again |
| Setup slack | 0, and +50 ps in `high` at SS | +154.4 ps | +169.8 ps; `low` +524.0, `shift` +525.4 | +165.6 ps; `low` and `shift` +507.9 |
| Hold slack | 0 | +7.4 ps | +8.2 ps | +8.8 ps |
| Static drop per rail | 3% | 1.11% VDD, 1.75% VSS | 0.63% VDD, 0.67% VSS | 0.56% VDD, 0.69% VSS |
| Rate switch, both phase sets | pass | passed | passed: shortest phases 444.5 and 1,000.1 ps, switches within 4.98 cycles (`make rate-switch-1125`) | passed: shortest phases 444.5 and 1,000.1 ps, switches within 4.98 cycles |
| Coverage, mutants | 90%; 27 of 30, 17 of 20 | 99.7%, 99.3%; 27 of 30, 17 of 20 | 99.7%, 99.3%; 28 of 30, 17 of 20 | 99.8%, 99.3%; 28 of 30, 17 of 20 |

Every other limit of release 2.0 holds at both grades on the one layout. The
plan's estimate of the workload was about 47 and 40 mW.

The register files have a typical view only, so every figure that rests on
them (their timing at SS and FF, their power, the drop near them) is an
estimate, and a real macro's energy for an idle clock edge sets the real
saving of the gates. Release 2.1 is commit c4d8041 (whole sign-off run 16),
release 2.0 commit 6292328 (run 15),
1.2 commit c0f0e27 (run 13), 1.1 commit 247bfc8 (run 11), 1.0.1 commit
e402ff2 (run 9) and 1.0 commit 71650dd (run 8).

Open items:

- Two survivors of the sign-off's draw over all modules (3 and 17) and three
  in control logic (93, 95 and 101) have no test in design.json's list that
  catches them (`runs/mutants.rst`). The clock-mux bench catches 17 and 95 by
  counting gated clock edges, but it does not count in the draw, since the
  sign-off's bench may not look inside the design. 3 and 93 are the
  multiplexer's two branches that the lane cannot reach (design review,
  RL12-1 and RL12-2), which the multiplexer's unit bench drives, and 101 is
  the output FIFO's closed flag under a core reset shorter than the
  specification allows. The draw over all modules changed with the gated
  wrappers: release 2.0's survivor 16, a queue gate's test enable stuck at 1
  in `esm_cg`, is not in it, and its mutant 16 (`link_por` inverted) is
  caught, so 28 of 30 is not a better test of that gate.
- The spare groups take 1.50% (127.3 um2 of 8,459.4 um2) of the cell area,
  against the plan's "about 1%" for release 1.2. The plan's estimate counted
  the 20 um grid alone; its reach rule and the groups at the control blocks
  add the rest. The spare stage adds one group for reach to release 1.2's 58
  on this layout, where release 2.0 added two (floorplan, Spare cells).
- 49 of the 225 DRC windows with logic on release 2.2's layout came up in
  none of the six draws run on it (the default and seeds 73, 46, 67, 100
  and 24). They stand in `signoff/pending` with a reason that starts with
  'tool:'. No other draw and no run of the platform's deck was made on them,
  so no DRC result covers them (`runs/drc_windows.rst`, Release 2.2).

Known weaknesses, not closed by any check:

- The register-file wrappers' edge check asks whether the macro's pin rose
  since the previous source edge, so two edges in one cycle, as from a
  glitching gate, would pass it. The unit
  bench counts exactly, without delays and with the test enables low, and no
  simulation looks at the macros' clocks in shift.
- The register-file gates' saving is the kit model's 1.345 pJ an edge. A real
  macro's energy for a clock edge without a write or read sets the real
  saving.
- Both sources of each clock mux must run throughout power-on. A source B
  that is stopped then keeps its gate's enable, and the A side waits for B's
  report. A time-out for a stopped B was tried and withdrawn (design review,
  R3-1).
- The mux assertion holds off until each side's first reset has acted,
  since the gates' state is undefined before it. A power-up from random
  register state can merge both sources until the resets act.
- The rate-switch run uses two sets of source phases and offsets for each
  grade, with four switches of each mux in each set, and no sweep of phases
  was run. At 1.35 GHz `clk_b`'s offset in the second set is +32.5 ppm, so
  that its edge drifts against `clk_a` as in the 1.125 GHz set
  (`runs/rate_switch.rst`). A merge that adds less than 1 ps is not seen.
- The two start-state runs stand in the sign-off's second bench list
  (`[[extra_bench]]`), which counts for coverage and mutants but not at a
  release, because the gate-level check gives every run its own start state
  (`runs/own_checks.rst`). `make bench` runs them with the rest.
- The four-state run only sees unknowns that reach an output through data
  logic (`runs/own_checks.rst`).
- Lockup latches between clock trees are timed only in `shift`; in the
  functional modes their path into the next scan input has a bound of 90%
  of the `clk_a` period and no hold check.
- The ECO stage's shift pass holds `shift` alone, so a hold repair there
  would not see functional setup.
- Samples per cycle of 12 have not been simulated at gate level, and the
  top-level bench runs at 8 only.
- A core reset shorter than the specification's minimum, which the link side
  does not see, leaves the output FIFO's write gate waiting for a discard
  that never comes, so the lane stops until the next reset
  (`runs/mutants.rst`).
- A timing view can't carry the bounds without clock latency of the resets
  and, outside `shift`, of the chain ends. The SoC takes them from the
  integration notes (Port budgets, Bounds without clock latency), and `make
  handoff-check` compares each grade's table with the netlist.
- The hand-off read-back compares each view with the flat netlist under the
  same constraints and does not judge slack. Its constraints leave out the
  budgets' reference pins, which a view can't carry, so there each port
  budget counts from the clock's ideal edge, not from the mean clock arrival
  as the sign-off and the integration notes count it. `res1_ready` thus
  reads -126.0 ps in that session in `high` at the slow corner at 1.35 GHz
  (-49.0 ps at 1.125 GHz) and +117.5 ps with the hand-off constraints: the
  difference, 243.5 ps, is the clock arrival at the reference pin, as path
  listings of both sessions on run 15's views show
  (`runs/signoff_whole.rst`, Fifteenth run).
- The metal-only change's stage (`eco/`) was last run on release 1.2's base.
  Its `[frozen]` check would count a V1 via on M1, and the stage stops on a
  timing miss rather than repairing with spares by itself.
- A metal-only change that uses spares must meet timing at both grades.

The whole sign-off runs are recorded in `runs/signoff_whole.rst`, and the
grade's first placement, RTL change, threshold plan and layouts in
`runs/grade_1350.rst`. `runs/signoff.csv` holds the figures of both grades,
each written by a `--record` run in the working tree on the layout that the
release run built again.

## Building and testing

The project needs the `signoff` command (the project's sign-off), Verilator,
Yosys, OpenROAD, KLayout, Python 3 with pytest, GNU make, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The synthesis, layout,
simulation and equivalence tools, their versions and the step that each runs
are described in `tools/README.rst`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: everything that continuous integration runs (25 minutes, 14 steps passed, in a clean clone of commit 840bede with an empty HOME and 8 threads, beside other runs); `FLOW_HOME` must name the flow scripts |
| `make ci` | model tests, the check of `design_1350.json` against `design.json`, bench, coverage and mutants, the bench at the 1.35 GHz grade's clocks, the clock-mux bench, the unit benches, the register-file wrappers' bench, flow through placement with its checks in every mode, equivalence of the placed netlist with the RTL, early sign-off of both grades on the placed design, floorplan and scan check, each with its self-test |
| `make bench` | the top-level bench in Verilator, every run of the three lists |
| `make bench-any-start` | seven runs of the top-level bench from three random start states each, with the design's assertions on once the resets of the bench's power-on have acted |
| `make bench-clocks` | the clock-mux bench: power-on on source B and during switches, with the phases at both mux outputs checked, and lane state that no port shows in most runs of the bench list |
| `make unit-front`, `make unit-back` | the unit benches of the front (coder and pack, at 8 and 12 samples a cycle, against the reference model) and of the back end (multiplexer to link, and one lane on the generated cases) |
| `make unit-regfile` | the unit bench of the register-file wrappers: each macro's clock edges counted cycle by cycle against its enables and the read data against a reference, with the link clock at three periods, runs from random start states, and three faulty copies of the wrappers' gates (held open, held closed, enable a cycle late) that must each fail |
| `make cases` | regenerate the bench's cases from the reference model |
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make gds` | every layout stage to the final database and GDS, the ECO stage included (about 6 minutes on 8 threads, synthesis to GDS, in the working tree of 840bede) |
| `make eco` | repair of the routed database on extracted wires at both corners and in `shift`, and routing of what changed |
| `make rate-switch` | both clock muxes switched four times on the routed netlist while both lanes stream, at the clock periods and limits of the 1.35 GHz grade; `make rate-switch-1125` does the same at 1.125 GHz, and `make rate-switch-selftest` and `make rate-switch-1125-selftest` show each check failing on a bad input at the limits of each grade |
| `make design-grade` | `design_1350.json`, the design description of the 1.35 GHz grade, written from `design.json` by `scripts/design_grade.py` with the grade's core periods and constraints; `make design-grade-check` (in `make ci`) fails while the file differs from what the script writes |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, abstract LEF, netlist, SPEF per corner, a Liberty view for each speed grade, mode and corner and an SDC for each grade and mode |
| `make handoff-check` | each hand-off view read back in a fresh session, the timing views compared with the netlist, and the integration notes' table of bounds without clock latency compared with the netlist; `make handoff-check-selftest` shows it failing |
| `make handoff-bounds` | that table of the integration notes, written from the last `make handoff-check` |
| `make handoff-clocks` | the clock report on extracted wires and the insertion tables of the integration notes |
| `make hold-account` | every hold cell of a final database by stage, endpoint class, mode, corner and margin (`runs/hold_account.rst`) |
| `make power-groups` | the sign-off's workload power of the final layout split by group and by threshold, with the registers behind each clock gate (`runs/power_groups.rst`); `POWER_LIMITS` names the grade's limits |
| `make power-compare` | the standard-cell power of one `make power-groups` result against a reference result (`POWER_BEFORE`), by group and by threshold, held to an increase limit (`POWER_INCREASE_LIMIT`), the SLVT share, the clock tree's share of the reference without the register-file clock drivers (`POWER_TREE_LIMIT`, 90%) and, where `POWER_TOTAL_LIMIT` is set, the workload's share (`runs/power_grade.rst`, `runs/power_groups.rst`) |
| `make clock-tree-levels` | the clock trees of a final layout by level: cells, fanout, load against the Liberty limit, slew, wire and the power of each level from a `make power-groups` result (`runs/clock_tree_power.rst`) |
| `make spare-reach` | count, area and reach of the spare groups, and the free spares by kind and region |
| `make eco-sources`, `make eco-bench` | for a metal-only change: copies of the RTL and bench with the change's own patches in `eco/`, and the patched bench on the patched RTL; `make eco-bench-selftest` shows the new runs failing on the RTL without the change (no change is pending in this release) |
| `make eco-layout`, `make eco-gds` | the metal-only change on the base's final database: SHA-256 check, spares mapped and rewired, the changed nets routed on M2 to M4 in a scratch session and spliced, rule check and timing (`build/eco/layout/`) |
| `make eco-masks` | the base's and the changed GDS compared mask by mask; `make eco-masks-selftest` shows it failing |
| `make eco-clocks` | insertion and skew of the changed layout against the base's, within 2 ps |
| `make signoff` | the layout to GDS, its sign-off for the 1.35 GHz grade and for the 1.125 GHz grade, each in all three modes, and the project's own checks (clock insertion and skew in the modes of both grades, scan shift through every chain, the rate-switch run at both grades, four-state run after each reset, SLVT share, outline, utilization and chains, spare reach, pins and outline against release 1.2) |
| `make pin-compare` | outline and every pin of the final DEF against release 1.2's pin table (`signoff/pins_release_1.2.csv`), exactly; `make pin-compare-selftest` shows it failing on a pin moved by one track and on a pin on another layer, and `make pin-table` writes the table again from release 1.2's base layout |
| `make spare-points` | the spare groups' points of a layout, as `flow/spare_points.csv` holds release 1.2's |
| `make endpoint-classes` | the worst path to every setup endpoint under a slack limit, grouped by unit, path kind and logic depth (`runs/grade_1350.rst`) |

Build results go to `build/`, which is never committed.
