# Quoll-SVD

Quoll-SVD is the uplink non-codebook precoder selector of a 5G base-station
baseband SoC, hardened as one ASAP7 partition (`quoll_svd`) at 1.125 GHz. It
takes sounding channel estimates on a 256-bit AXI4-Stream, forms one 8x4
complex matrix per user and 4-PRB group, decomposes it by one-sided Jacobi
SVD with CORDIC rotators, and reports for each user the rank and the SRI with
the most capacity on a 64-bit AXI4-Stream. It is configured over AXI4-Lite.
The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the integration notes are in `doc/integration.rst`.

LAYOUT_PICTURE

## Targets and results

RESULTS_TABLE

## Status

STATUS_TEXT

## Building

You need the tools of the machine it was built on: Verilator, Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts with its asap7 platform
(`FLOW_HOME`, default `/opt/orfs/flow`), Python 3 with NumPy, and the
`signoff` command, which is the project's sign-off and is required.

| Command | What it does |
|---|---|
| `make ci` | the test command: model check, testbench and mutants through `signoff`, step loop, flow through placement, floorplan check, early sign-off |
| `make bench` | `signoff run signoff/quoll_svd.toml --only lock,design,bench` |
| `make cases` | regenerates `tests/cases` from the model |
| `make step-loop` | measures the step loop on the RTL |
| `make flow-place` | synthesis, floorplan, power grid, scan flops and placement into `build/flow` |
| `make check-floorplan` | holds the placed design to the floorplan targets |
| `make early` | `signoff run --early` on the placed database |

Each flow stage saves a database in `build/flow` and is redone only when
the content of its inputs changes. `.ci/run` installs what is missing and
runs `make ci`.
