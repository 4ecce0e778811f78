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

The design is **not signed off**. RTL, bench, reference model, constraints
and the flow to a routed GDS exist, and `make signoff` runs from a clean
checkout. Setup and hold close on every register in all three modes at every
corner; the APB outputs miss hold in `shift` by 11.4 ps. The open items are
listed in `signoff/pending`, each with its figure and reason, and below.

RTL freeze is declared at commit ca50330, whose last change to the RTL added
assertions only. From here on an RTL change needs a reason from a report, a
review or a failing test. The mutant bar is still open (see below).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core cycles per block and lane (workload) | 6 | 6.00 | whole sign-off 3, `bench` |
| Synthesized cells, 8 samples a cycle | planned 50,000 | 48,137 (62,216 at 12) | whole sign-off 3, `size`; `runs/synthesis.rst` |
| Die outline | 1.5:1, long side east-west | 183.49 x 122.31 um (22,443 um2) | whole sign-off 3, `placement` |
| Starting utilization | 48% | 47.93% | whole sign-off 3, `make design-figures` |
| Setup slack, every mode and corner | 0 | +25.1 ps (`high`, SS) | whole sign-off 3, `slack` |
| Hold slack, every mode and corner | 0 | -11.4 ps at `apb_prdata` in `shift`, FF; registers met | whole sign-off 3, `slack` |
| Mean `clk_a` arrival at the registers, `high`, SS | 350 ps insertion | 250 ps | whole sign-off 3, `clocks` |
| Core insertion and skew, extracted, SS | 350 ps, 80 ps | 182 to 213 ps, 30.8 ps (link 106 ps, 11.0 ps) | whole sign-off 3, `make signoff-clocks` |
| SLVT share | 28% | 3.21% (2,013 of 62,760 cells) | whole sign-off 3, `make design-figures` |
| Static IR drop per rail | 3% | 74.9% VDD, 42.4% VSS, at the balance FIFOs | whole sign-off 3, `ir` |
| Scan chains | 16, lengths within 10% | 649 to 650 flops, all 16 shift | whole sign-off 3, `make scan-shift` |
| DRC | no marker beyond a stock block's | none (27 M7 markers in run 3, fixed at 898ddac) | `signoff run --only drc` at 898ddac |
| Routing check | no marker | 62 M4 markers at the 128x64 pin edges | whole sign-off 3, `routing` |
| Line and branch coverage | 90% | 99.7%, 99.5% | whole sign-off 3, `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 25 of 30, 16 of 20 | whole sign-off 3, `mutants` |

Open items, with their cause:

- **Routing at the 128x64 register files.** The kit's abstract of
  `fakeregfile_128x64` starts its M4 supply stripes 0.048 um from the pin
  edge, inside the end-of-line and corner spacing of any wire that reaches the
  signal pin beside a stripe. The router reads a copy with the stripes 0.096 um
  in, as in the 64x64 abstract, and finishes clean; the sign-off reads the
  kit's abstract and finds 62 markers. See `runs/route_first.rst` and
  `runs/signoff_whole.rst`.
- **Mutants.** 25 of 30 are caught against a bar of 26. The five survivors
  showed no difference at the ports under any legal sequence tried; the
  reasoning for each is in `runs/mutants.rst`.
- **Static IR drop.** The drop reaches 74.9% on VDD and 42.4% on VSS at the
  balance FIFOs. The register files reach the M9 straps only through M8
  straps over the macros and via stacks from their M4 stripes, which appear to
  carry their current through too few cuts. Neither more cuts nor M9 straps over
  the macros have been tried yet.
- **Output hold at the APB port in shift.** 33 of 184 port endpoints miss
  hold by up to 11.4 ps at the fast corner, because layout repairs hold with
  the functional clocks only.

The whole sign-off runs are recorded in `runs/signoff_whole.rst`: run 1 on
commit b15a9e4 and run 3 on commit 62e7088, each from a clean clone with
`make signoff`. Equivalence with the synthesized netlist, the comparison with
the RTL, gate-level simulation, parasitics, power, LVS, grid, macros,
crossings (with the run's stale open row aside), electrical, clocks, sdc,
constrained, exceptions, and the project's scan shift, four-state run, clock
report and design figures pass in run 3. `runs/signoff.csv` was written by
that run's `--record`.
The DRC fix of commit 898ddac was checked with `signoff run --only drc` and
has not been through a whole run.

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
| `make signoff` | the layout to GDS, the sign-off in all three modes, and the project's own checks (scan shift through every chain, four-state run after each reset, clock insertion and skew, SLVT share, outline, utilization and chains) |

Build results go to `build/`, which is never committed.
