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
testbench. Runs `flow-9` and `flow-10` are on the current RTL
(`03ebb78ce729`, SHA-256 of `rtl/*.v`); runs `flow-6` to `flow-8` are on the
RTL before its logic-depth changes (`b990ab28fefc`), which kept every
latency and result. Timing is at
the slow corner with OCV and uncertainty. Every path through an SRAM rests
on the kit's typical-only SRAM views, so those figures are estimates. No
run has finished detailed routing, so nothing below is signed off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| placed setup WNS | -44 ps or better (5% of 889 ps) | -2.9 ps, TNS -0.014 ns (-32 ps on the earlier RTL) | runs `flow-9` and `flow-6`, ideal clocks |
| setup after the clock tree | 0 ps | WNS -129 ps, TNS -0.45 ns on the current RTL (inputs into the ingest); -64 ps, -8.1 ns on the earlier RTL (-112 ps at global routing) | runs `flow-10`, `flow-8` |
| hold, fast corner | 0 ps | -127 ps on SRAM inputs after 17,664 hold buffers (-128 ps after 4,640 on the earlier RTL) | runs `flow-10`, `flow-8` |
| clock insertion, skew (slow) | 320 ps, 30 ps | 439 ps mean, 179 ps earliest to latest | run `flow-8`, `reports/cts_trees.rpt` |
| `cfg_clk` to `clk` mean arrival | within 30 ps | +8 ps (10 delay buffers) | run `flow-8` |
| global-route overflow, central network | 0 | 0 (0 in the whole core) | `make flow-check-overflow`, run `flow-8` |
| cycles per matrix, sustained | 130 (locked, stated for two lanes) | 230 at `LANES = 1` | bench run `workload` |
| matrices per 0.5 ms slot | 281 cycles per matrix | 230 | bench run `workload` |
| step loop | 66 cycles | 55 | `scripts/step_loop.sh` |
| synthesized cells | 150,000 (1.5 x the planned ceiling) | 197,580 (buffers and ties aside) | `signoff --only size`, run `flow-9` |
| starting utilization, aspect | 46%, width 1.25 x height | 46.1%, 289.6 x 231.7 um | run `flow-9`, `make check-floorplan` |
| SLVT share | 35% of cells | 7.3% placed | run `flow-9`, `make check-floorplan` |
| scan | 16 chains | 15 of 1,362 or 1,363 on `clk`, 1 of 57 on `cfg_clk`; the shift simulation of the stitched netlist passes (23,143 bits) | run `flow-8`, `make scan-sim` |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (survivors in `tb/README.rst`) | `make mutants` |
| coverage | 90% of lines and branches | 99.9% of lines, 99.6% of branches | `make coverage` |
| testbench | 12 runs, BENCH PASS | 12 of 12 pass | `make bench` |
| four-state reset | no control output unknown | passes | `make fourstate` |
| static IR drop | 1.0% per rail | not run (hand estimate 0.27%) | `runs/power_grid.rst` |
| DRC, LVS, power | clean | not run: detailed routing ran out of memory | `runs/route_first.rst` |
| sign-off | SIGNOFF PASS | not run past `--only` and `--early` | |

## Status

The partition is not signed off and no GDS has been made. The
specification, the bit-exact model with its double-precision check, the
full RTL at one lane, the testbench, the constraints of both modes and the
flow through scan stitching, clock trees and global routing are in place.
The testbench, coverage, mutant and four-state checks pass.

Open items, each listed in `signoff/pending` where sign-off judges it:

- Detailed routing of about 215,000 cells ran out of the machine's 47 GB
  in its first pass, on eight threads and on two alike
  (`runs/route_first.rst`). Until a run fits, there is no GDS, DRC, LVS,
  power, IR or routed timing.
- Setup misses after the clock tree, and hold by about 127 ps on the SRAM
  inputs, whose clock pins arrive about 110 ps after the registers that
  drive them.
- The clock trees miss the plan's insertion delay and skew
  (`runs/clock_tree.rst`).
- The synthesized netlist has 197,580 cells (buffers and ties aside)
  against the bar of 150,000.
- Global routing (`flow-8`) is on the RTL before its logic-depth changes.
  The current RTL has been taken through the clock tree (`flow-10`), where
  the balancing of the gated branches by added delay left the ingest's
  input paths 129 ps short, so the next tree drops it
  (`runs/clock_tree.rst`).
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
