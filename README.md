# Quoll-SVD

Quoll-SVD is the uplink non-codebook precoder selector of a 5G base-station
baseband SoC, hardened as one ASAP7 partition (`quoll_svd`) at 1.125 GHz. It
takes sounding channel estimates on a 256-bit AXI4-Stream, forms one 8x4
complex matrix per user and 4-PRB group, decomposes it by one-sided Jacobi
SVD with CORDIC rotators, and reports for each user the rank and the SRI with
the most capacity on a 64-bit AXI4-Stream. It is configured over AXI4-Lite.
The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the integration notes are in `doc/integration.rst`.

![Placement of run flow-4: SRAMs grey, sensor keep-out red, registers coloured by unit](runs/place.png)

Placement of run `flow-4` (`flow/scripts/picture.py`): the port buffers and
the column store on the west side, the user store on the east edge, the
sensor keep-out in red, and registers coloured by unit (ingest orange,
engine 0 blue, engine 1 pink, angle unit vermilion, scheduler green,
selection purple). Unnamed logic is light grey.

## Targets and results

Figures come from the runs named in `runs/README.rst` and from the
testbench, on commit `9c54916` of the RTL and flow. Timing is at the slow
corner with OCV and uncertainty, before the clock tree, and every path
through an SRAM rests on the kit's typical-only SRAM views, so those figures
are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| `clk` period, placed setup WNS | 889 ps, WNS -44 ps or better at placement | WNS -193 ps, TNS -310 ns | run `flow-4` |
| cycles per matrix, sustained | 130 (locked, stated for two lanes) | 230 at `LANES = 1`; 120 at `LANES = 2` | bench run `workload` |
| matrices per 0.5 ms slot | 281 cycles per matrix | 230 | bench run `workload` |
| step loop | 66 cycles | 55 (51 at `LANES = 2`) | `scripts/step_loop.sh` |
| synthesized cells | 150,000 (1.5 x the planned ceiling) | 180,250 | run `flow-4` |
| starting utilization, aspect | 46%, width 1.25 x height | 46.1%, 282.9 x 226.3 um | run `flow-4` floorplan |
| SLVT share | 35% of cells | 10.5% at synthesis | run `flow-4` |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | `make ci` |
| testbench | 12 runs, BENCH PASS | 12 of 12 pass | `make bench` |
| static IR drop | 1.0% per rail | not run (hand estimate 0.27%) | `runs/power_grid.rst` |
| global-route overflow | 0 | not measured | |
| scan | 16 chains | flops swapped, chains not stitched | |
| early sign-off (lock, placement taps, sdc, constrained, exceptions) | pass | SIGNOFF PARTIAL, all judged items pass | `make early` on run `flow-4` |
| sign-off | SIGNOFF PASS | not run past `--only` and `--early` | |

## Status

The partition is not signed off. The specification, the bit-exact model
with its double-precision check, the full RTL at one lane, the testbench,
the constraints of both modes and the flow through placement are in
place, and the testbench and mutant checks pass.

Open items, each listed in `signoff/pending` where sign-off judges it:

- Placed timing misses by 193 ps. The worst paths are carry chains that
  the synthesis maps serially (`runs/place_untimed.rst`), so the next step
  is to keep the prefix adders through mapping and then pipeline what is
  still long, within the 11 cycles of step-loop margin.
- The synthesized netlist has 180,250 cells against the bar of 150,000.
- The locked 130-cycle goal is the two-lane figure. The first synthesis
  chose one lane by the plan's rule (174,027 cells against 261,630), and
  one lane sustains 230 cycles per matrix, within the 281-cycle slot.
- The clock tree, routing, scan chains, GDS, power and IR analysis, coverage
  and the full sign-off run have not been run.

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
