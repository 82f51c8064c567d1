# Quoll-SVD

Quoll-SVD is the uplink non-codebook precoder selector of a 5G base-station
baseband SoC, hardened as one ASAP7 partition (`quoll_svd`) at 1.125 GHz. It
takes sounding channel estimates on a 256-bit AXI4-Stream, forms one 8x4
complex matrix per user and 4-PRB group, decomposes it by one-sided Jacobi
SVD with CORDIC rotators, and reports for each user the rank and the SRI with
the most capacity on a 64-bit AXI4-Stream. It is configured over AXI4-Lite.
The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the integration notes are in `doc/integration.rst`.

![Layout of run flow-8 after global routing: SRAMs grey, sensor keep-out red, registers coloured by unit](runs/place.png)

Layout of run `flow-8` after global routing (`flow/scripts/picture.py`):
the port buffers and the column store on the west side, the user store on
the east edge, the sensor keep-out in red, and registers coloured by unit
(ingest orange, engine 0 blue, engine 1 pink, angle unit vermilion,
scheduler green, selection purple). Logic that flat synthesis leaves
unnamed is light grey.

## Targets and results

Figures come from the runs named in `runs/README.rst` and from the
testbench. Runs `flow-9` to `flow-11` are on the current RTL
(`03ebb78ce729`, SHA-256 of `rtl/*.v`). Timing is at the slow corner with
OCV and uncertainty, hold at the fast corner. Every path through an SRAM
rests on the kit's typical-only SRAM views, so those figures are
estimates. The partition is one level, so its timing is the flat timing.
No routed database has been kept yet, so nothing below is signed off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| placed setup WNS | -44 ps or better (5% of 889 ps) | -2.9 ps, TNS -0.014 ns | run `flow-9`, ideal clocks |
| setup after the clock tree | 0 ps | WNS -50.7 ps, TNS -0.13 ns (`ce_tvalid` into the ingest) | run `flow-11`, `reports/cts_setup.rpt` |
| setup at global routing | 0 ps | WNS -57.3 ps, TNS -4.30 ns (loader and pair-engine phase stages) | run `flow-11` |
| hold, fast corner | 0 ps | -115 ps after 13,577 hold buffers, -103 ps at global routing (scan inputs of ungated registers) | run `flow-11` |
| clock insertion, skew (slow) | 320 ps, 30 ps | 412 ps mean, 276 ps earliest to latest | run `flow-11`, `reports/cts_trees.rpt` |
| `cfg_clk` to `clk` mean arrival | within 30 ps | +8.8 ps (9 delay buffers) | run `flow-11` |
| global-route overflow, central network | 0 | 0 (0 in the whole core) | `make flow-check-overflow`, run `flow-11` |
| detailed-route violations | 0 | 0 after eight passes, but the database was lost at the filler | run `flow-11`, `runs/route_first.rst` |
| cycles per matrix, sustained | 130 (locked, stated for two lanes) | 230 at `LANES = 1` | bench run `workload` |
| matrices per 0.5 ms slot | 281 cycles per matrix | 230 | bench run `workload` |
| step loop | 66 cycles | 55 | `scripts/step_loop.sh` |
| synthesized cells | 150,000 (1.5 x the planned ceiling) | 197,580 (buffers and ties aside) | `signoff --only size`, run `flow-9` |
| starting utilization, aspect | 46%, width 1.25 x height | 46.1%, 289.6 x 231.7 um | run `flow-9`, `make check-floorplan` |
| utilization at global routing | | 50% (32,994 um2 of standard cells, 222,882 cells) | run `flow-11` |
| SLVT share | 35% of cells | 7.3% placed | run `flow-9`, `make check-floorplan` |
| scan | 16 chains | 15 of 1,362 or 1,363 on `clk`, 1 of 57 on `cfg_clk`; the shift simulation of the stitched netlist passes (23,143 bits) | run `flow-8`, `make scan-sim` |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (survivors in `tb/README.rst`) | `make mutants` |
| coverage | 90% of lines and branches | 99.9% of lines, 99.6% of branches | `make coverage` |
| testbench | 12 runs, BENCH PASS | 12 of 12 pass | `make bench` |
| four-state reset | no control output unknown | passes | `make fourstate` |
| static IR drop | 1.0% per rail | not run (hand estimate 0.27%) | `runs/power_grid.rst` |
| DRC, LVS, power | clean | not run: no routed database kept | `runs/route_first.rst` |
| sign-off | SIGNOFF PASS | not run past `--only` and `--early` | |

## Status

The partition is not signed off and no GDS has been made. The
specification, the bit-exact model with its double-precision check, the
full RTL at one lane, the testbench, the constraints of both modes and the
flow through scan stitching, clock trees, global and detailed routing are
in place. The testbench, coverage, mutant and four-state checks pass.

Open items, each listed in `signoff/pending` where sign-off judges it:

- Detailed routing of about 223,000 cells converged to no violations in
  eight passes with a swap file (run `flow-11`), but the filler step then
  stopped the stage before it saved the database: its list lacked SLVT
  fillers. The list is fixed and the stage now saves the routed wires
  before the filler (`runs/route_first.rst`).
- Setup misses by about 57 ps at global routing, and hold by about 115 ps
  on scan inputs between registers of different clock gates, after the
  tree's repair.
- The clock trees miss the plan's insertion delay and skew
  (`runs/clock_tree.rst`).
- The synthesized netlist has 197,580 cells (buffers and ties aside)
  against the bar of 150,000.
- The ECO stage on the routed database (`flow/scripts/eco.tcl`,
  `make flow-eco`) is written and has not run.
- The locked 130-cycle goal is the two-lane figure. The first synthesis
  chose one lane by the plan's rule (174,027 cells against 261,630), and
  one lane sustains 230 cycles per matrix, within the 281-cycle slot.
- RTL freeze is not declared, because `make signoff` has not yet built the
  partition to GDS.

## Building

You need the tools of the machine it was built on: Verilator, Icarus
Verilog, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts with
its asap7 platform (`FLOW_HOME`, default `/opt/orfs/flow`), KLayout, Python 3
with NumPy, and the `signoff` command, which is the project's sign-off and
is required.

| Command | What it does |
|---|---|
| `make ci` | the test command: model check, testbench, mutants and coverage through `signoff`, four-state reset, step loop, flow through placement, floorplan check, early sign-off |
| `make bench`, `make coverage`, `make mutants` | the testbench alone, with coverage, or with mutants, through `signoff` |
| `make cases` | regenerates `tests/cases` from the model |
| `make step-loop` | measures the step loop on the RTL |
| `make fourstate` | the four-state reset simulation in Icarus |
| `make flow-place` | synthesis, floorplan, power grid, scan flops and placement into `build/flow` |
| `make flow-stitch`, `make scan-sim` | the scan chains and their shift simulation |
| `make flow-cts`, `make flow-grt` | clock trees, then global routing |
| `make flow-check-overflow` | fails on global-route overflow in the central network |
| `make flow-route`, `make flow-final`, `make flow-gds`, `make flow-views` | detailed routing, final database and parasitics, GDS, hand-off views |
| `make check-floorplan` | holds the placed design to the floorplan targets |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | builds to GDS and the views, runs the project's own checks of the routed partition and then the whole `signoff run` |

Detailed routing holds about 47 GB resident and pushes up to 20 GB more
out to swap, so on a machine with 48 GB give it a swap file first (as root):

    fallocate -l 40G /var/cache/swapfile && chmod 600 /var/cache/swapfile
    mkswap /var/cache/swapfile && swapon /var/cache/swapfile

Each flow stage saves a database in `build/flow` and is redone only when
the content of its inputs changes. `.ci/run` installs what is missing and
runs `make ci`.
