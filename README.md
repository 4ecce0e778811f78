# Sapele-ESM

Sapele-ESM is a two-lane VDC-M entropy coder and substream multiplexer for an
XR display SoC, in ASAP7 at 1.125 GHz. Each lane takes one panel's quantized
residuals, codes each 8x2 block into four substreams with a group code, orders
the substreams' 64-bit words as the decoder will request them, and hands them
to a DSI-2 controller on the link clock. The block is one flat level,
`sapele_esm`, of about 48,000 cells and ten register-file macros, with six
clocks and three modes (`high`, `low`, `shift`).

![Routed layout](doc/images/layout.png)

The specification, interface, floorplan and design review are in `doc/`.
`runs/` holds the table of runs and a record of each run that decided
something.

## Status

The design is not signed off. The RTL, bench, model, constraints and the flow
to a routed GDS exist and run. The figures below come from the runs named in
each row, on commit FIGURES_COMMIT unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core cycles per block and lane (workload) | 6 | 6.00 | bench `workload` |
| Cells (synthesis, 8 samples a cycle) | planned 50,000 | 48,091 | `runs/synthesis.rst` |
| Die outline | 1.5:1, long side east-west | 183.06 x 122.04 um | `doc/floorplan.rst` |
| Starting utilization | 48% | 47.98% | `doc/floorplan.rst` |
| Core clock insertion, slow corner with derate | 350 ps | TBD | `runs/clock_trees.rst` |
| Skew per domain | 80 ps | TBD | `runs/clock_trees.rst` |
| Setup slack, all modes and corners | 0 | TBD | sign-off |
| Hold slack, all modes and corners | 0 | TBD | sign-off |
| SLVT share | 28% | TBD | `runs/own_checks.rst` |
| Static IR drop per rail | 3% | TBD | sign-off |
| Scan chains, length spread | 16, within 10% | TBD | `runs/own_checks.rst` |
| Line and branch coverage | 90% | 99.7%, 99.5% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | TBD | sign-off `mutants` |

Closed and open items are listed in `signoff/pending`, each with its figure
and reason.

## Building and testing

The project needs the `signoff` command (the project's sign-off), Verilator,
Yosys, OpenROAD, KLayout, Python 3 with pytest, GNU make, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The synthesis, layout,
simulation and equivalence tools, their versions and which one runs each step
are described in `tools/README.rst`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: everything that continuous integration runs |
| `make ci` | model tests, bench and mutants, flow through placement with its checks, equivalence of the placed netlist, early sign-off, floorplan check |
| `make bench` | the top-level bench in Verilator, every run |
| `make cases` | regenerate the bench's cases from the reference model |
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make signoff` | every stage to GDS, the sign-off in all three modes and the project's own checks |

Build results go to `build/`, which is never committed.
