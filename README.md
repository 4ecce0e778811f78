# Sapele-ESM

Sapele-ESM is a two-lane VDC-M entropy coder and substream multiplexer for an
XR display SoC, in ASAP7 at 1.125 GHz. Each lane takes one panel's quantized
residuals, codes each 8x2 block into four substreams with a group code, orders
the substreams' 64-bit words as the decoder will request them, and hands them
to a DSI-2 controller on the link clock. The block is one flat level,
`sapele_esm`, of 48,137 synthesized cells and ten register-file macros, with
six clocks and three modes (`high`, `low`, `shift`).

![Routed layout](doc/images/layout.png)

The specification, interface, floorplan, integration notes and design review
are in `doc/`. `runs/` holds the table of runs and a record of each run that
decided something.

## Status

The design is **not signed off**: the last whole sign-off (run 5, a clean
clone of commit d0b86c5) ends `SIGNOFF OPEN`. Every check passed but
`routing`, whose 88 markers at the pins of the 128x64 register files were
router metal (see the open item below). Setup and hold close on every path in
all three modes at every corner, the static drop is under 2% on both rails,
and the mutant bar is met. Run 5 gave the same figures as run 4 (commit
4e827e2), which the table names; the commits between them add the hand-off
views and change CI, documents and records, and leave the layout as it was.
Later commits change records, and the router's abstract of the 128x64 register
file.

RTL freeze is declared at commit ca50330, whose last change to the RTL added
assertions only, and the RTL has not changed since. From here on an RTL change
needs a reason from a report, a review or a failing test.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core cycles per block and lane (workload) | 6 | 6.00 | whole sign-off 4, `bench` |
| Synthesized cells, 8 samples a cycle | planned 50,000 | 48,137 (62,216 at 12) | whole sign-off 4, `size`; `runs/synthesis.rst` |
| Die outline | 1.5:1, long side east-west | 183.49 x 122.31 um (22,443 um2) | whole sign-off 4, `placement` |
| Starting utilization | 48% | 47.93% | whole sign-off 4, `make design-figures` |
| Setup slack, every mode and corner | 0 | +17.5 ps (`high`, SS); `low` +456.8, `shift` +514.6 at SS | whole sign-off 4, `slack` |
| Hold slack, every mode and corner | 0 | +16.4 ps (`shift`, FF); `high` and `low` +22.5 at FF | whole sign-off 4, `slack` |
| Mean `clk_a` arrival at the registers, `high`, SS | 350 ps insertion | 254.7 ps | whole sign-off 4, `clocks` |
| Core insertion and skew, extracted, SS | 350 ps, 80 ps | 182 to 213 ps, 30.8 ps (link 95 to 106 ps, 11.0 ps; pclk 86 to 95 ps, 9.1 ps) | whole sign-off 4, `make signoff-clocks` |
| SLVT share | 28% | 1.80% (1,138 of 63,397 cells) | whole sign-off 4, `make design-figures` |
| Static IR drop per rail, workload | 3% | 1.33% VDD, 1.83% VSS | whole sign-off 4, `ir` |
| Scan chains | 16, lengths within 10% | 649 to 650 flops, all 16 shift | whole sign-off 4, `make scan-shift` |
| DRC | no marker beyond a stock block's | none | whole sign-off 4, `drc` |
| Routing check | no marker | 88 M4 markers at the 128x64 pins | whole sign-off 4, `routing` |
| Line and branch coverage | 90% | 99.7%, 99.5% | whole sign-off 4, `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | whole sign-off 4, `mutants` |
| Power, workload | | 96.0 mW (register files 72.6 mW from their Liberty views) | whole sign-off 4, `power` |

Open item, with its cause:

- **Routing at the 128x64 register files.** The kit's abstract of
  `fakeregfile_128x64` ends its M4 supply stripes 0.024 um from some of its
  0.024 um signal pins. Each of the 88 markers of runs 4 and 5 was metal that
  the router added past a pin or in front of a stripe's end, where its copy of
  the abstract showed the stripes 0.096 um in. None was the kit's pin and
  stripe geometry alone. The router now reads the kit's abstract with an M4
  obstruction over that gap and routes clean, and the routing check alone
  finds no marker on that layout (route-11). The item stays open until a whole
  sign-off has run on it. See `runs/regfile_pins.rst`.

Known weaknesses, not closed by any check:

- The core and link clock muxes open both gates together for a few
  nanoseconds when a power-on reset starts while source B is in use. The A
  side's B-open synchronizer is reset by the power-on and reads B as closed
  before B's own flop has closed it. This was seen in a simulation of the RTL
  with a debug print, not in any check; the specification says that a gate
  opens only after the other is seen closed.
- The output FIFO's `no_record_overflow` assertion fires at 3 ns when the
  registers start at all ones, before the reset has acted. The sign-off's
  benches start differently and do not see it.
- The equivalence job lets an unknown value of the RTL take any value,
  because the RTL reads a few arrays past their end; not yet located.
- `presetn` alone resets the committed configuration registers, so a
  `presetn` shortly before or after a `COMMIT` write could let the lanes load
  a mix of committed and reset values. The interface now states the interval
  as a rule for the SoC; nothing in the block guards it and no test applies it.
- The four-state run only sees unknowns that reach an output through data
  logic (`runs/own_checks.rst`).
- Lockup latches between clock trees are timed only in `shift`; in the
  functional modes their path into the next scan input has an 800 ps bound
  and no hold check.
- A clock below its listed frequency is run only for `clk_b`, at 187.5 MHz in
  `low_rate_resets`; the specification allows every clock down to 100 MHz.
- The sign-off's DRC runs its deck on 50 of the die's 247 windows. On the
  layout of run 4 the default draw and the draws of `--seed 2` to `--seed 5`
  passed; windows that no draw reached have not been checked.
- Samples per cycle of 12 have not been simulated at gate level.

The whole sign-off runs are recorded in `runs/signoff_whole.rst` and the work
on the static drop and on hold in `shift` in `runs/power_grid.rst`.
`runs/signoff.csv` was written by run 4's `--record`, and run 5's `--record`
wrote the same figures.

## Building and testing

The project needs the `signoff` command (the project's sign-off), Verilator,
Yosys, OpenROAD, KLayout, Python 3 with pytest, GNU make, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The synthesis, layout,
simulation and equivalence tools, their versions and the step that each runs
are described in `tools/README.rst`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: everything that continuous integration runs (about 15 minutes) |
| `make ci` | model tests, bench, coverage and mutants, flow through placement with its checks in every mode, equivalence of the placed netlist with the RTL, early sign-off on the placed design, floorplan and scan check, each with its self-test |
| `make bench` | the top-level bench in Verilator, every run |
| `make cases` | regenerate the bench's cases from the reference model |
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make gds` | every layout stage to the final database and GDS (about 3 minutes on 8 threads) |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, abstract LEF, netlist, SPEF, and a Liberty view and SDC for each mode at the slow, typical and fast corners |
| `make signoff` | the layout to GDS, the sign-off in all three modes, and the project's own checks (scan shift through every chain, four-state run after each reset, clock insertion and skew, SLVT share, outline, utilization and chains) |

Build results go to `build/`, which is never committed.
