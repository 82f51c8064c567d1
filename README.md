# Quoll-SVD

Quoll-SVD is the uplink non-codebook precoder selector of a 5G base-station
baseband SoC, hardened as one ASAP7 partition (`quoll_svd`) at 1.125 GHz. It
takes sounding channel estimates on a 256-bit AXI4-Stream, forms one 8x4
complex matrix per user and 4-PRB group, decomposes it by one-sided Jacobi
SVD with CORDIC rotators, and reports for each user the rank and the SRI with
the most capacity on a 64-bit AXI4-Stream. It is configured over AXI4-Lite.
The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the integration notes are in `doc/integration.rst`.

![Placement of run flow-14, coloured by unit; SRAMs grey, sensor keep-out red](runs/place.png)

Placement of run `flow-14`, 289.6 x 231.7 um (`flow/scripts/picture.tcl`
and `picture.py` on `build/flow14/place.odb`). Registers are drawn in
their unit's colour and the logic around them in a light tint of it:
ingest (amber), loader (sky blue), pair engine 0 (blue), pair engine 1
(pink), angle unit (vermilion), scheduler (green), selection (purple) and
CSR (dark grey). The four port-buffer SRAMs lie in the west, the column
store's four SRAMs stand beside them, and the user store sits on the east
edge; the red square is the sensor keep-out. The routed metal of run
`flow-13` is drawn in `runs/layout.png`.

## Targets and results

Figures come from the runs named in `runs/README.rst` and from the
testbench, on the RTL `03ebb78ce729` (SHA-256 of `rtl/*.v`). Run `flow-14`
rebuilt the partition from synthesis with the closure changes, took its
route through the ECO stage (run `eco-14`) and through the whole sign-off
at commit `8834588` (`runs/signoff_flow14.rst`). Sign-off times each mode
at each corner alone; the partition is one level, so its timing is the
flat timing. Every path through an SRAM rests on the kit's typical-only
SRAM views, so those figures are estimates. The verdict of that run is
SIGNOFF FAIL: the partition is not signed off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| die area (frozen outline) | 67,090 um2 | 289.602 x 231.660 um (67,089 um2), core 287.442 x 229.500 um (1.08 um margin) | run `flow-14`, `make flow-check-final` |
| starting utilization, aspect | 46%, width 1.25 x height | 46.3%, 1.2501 | run `flow-14`, `make flow-check-final` |
| utilization, routed | | 51.7% (29,442 um2 of standard cells, 4,448 um2 of SRAMs; 224,957 cells) | `signoff` `placement`, run `flow-14` |
| setup, slow corner (SS) | 0 ps | WNS -19.7 ps, TNS -0.09 ns, 15 of 43,697 endpoints (pair-engine reduction) | `signoff` `slack`, run `flow-14` |
| hold, both modes | 0 ps | -15.4 ps at SS, -5.2 at TT, -0.9 at FF, on one path (`scan_in[11]` to its chain's first flop) | `signoff` `slack`, run `flow-14` |
| removal, both modes | 0 ps | met | `signoff` `slack`, run `flow-14` |
| clock insertion (SS) | 400 ps | `clk` 359.1 ps mean; `cfg_clk` 354.2 ps | `signoff` `clocks`, run `flow-14` |
| clock skew, `clk` registers and SRAM pins (SS) | 50 ps | 55.0 ps (337.5 to 392.5 ps nominal) | `make flow-check-clocks`, run `flow-14` |
| port registers from the mean arrival | 44.5 ps | 25.9 ps at SS, 16.0 at TT, 11.4 at FF in func | `signoff` `clocks`, run `flow-14` |
| clock slew at TT | 60 ps | 35.0 ps | `signoff` `clocks`, run `flow-14` |
| `cfg_clk` to `clk` mean arrival | within 30 ps | -5.0 ps slow, -8.6 ps fast | `make flow-check-clocks`, run `flow-14` |
| slew | 320 ps | 825 pins over at SS, all on the test enables of copied clock gates (worst 1.85 ns) | `signoff` `electrical`, run `flow-14` |
| port buffers | every port | every port | `signoff` `electrical`, run `flow-14` |
| global-route overflow, central network | 0 | 0 (0 in the whole core) | `make flow-check-overflow`, run `flow-14` |
| detailed-route violations | 0 | 0 after eight passes; 0 after the ECO's reroute | runs `flow-14`, `eco-14` |
| DRC (kit deck) | 0 | 0 judged markers in the check's sample of 140 of the die's 696 windows; 74,005 markers in 15 rules that stock blocks break too are not judged | `signoff` `drc`, run `flow-14` |
| LVS (traced from the GDS) | clean | passes | `signoff` `lvs`, run `flow-14` |
| rtl check | every next state | 21,014 of 21,403 proved, the rest with no difference in 20,000 random cycles; 951 of 951 SRAM inputs | `signoff` `rtl`, run `flow-14` |
| power | | 145.3 mW on the workload at 1.125 GHz (internal 107.7, switching 35.7, leakage 1.9; clock network 42.3, SRAMs' Liberty estimate 40.7) | `signoff` `power`, run `flow-14` |
| static IR drop | 1.0% per rail | 1.11% VDD, 1.27% VSS, at two of the clock tree's `BUFx24` delay buffers | `signoff` `ir`, run `flow-14` |
| SLVT share | 35% of cells | 9.0% (20,274 of 224,957) | `make flow-check-final`, run `flow-14` |
| scan | 16 chains | 15 of 1,398 or 1,399 on `clk`, 1 of 57 on `cfg_clk`; the shift simulation of the routed netlist passes (23,747 bits) | `make scan-sim-final`, run `flow-14` |
| cycles per matrix, sustained | 250 at `LANES = 1` | 230 | bench run `workload` |
| matrices per 0.5 ms slot | 281 cycles per matrix | 230 | bench run `workload` |
| step loop | 66 cycles | 55 | `scripts/step_loop.sh` |
| synthesized cells | 400,000 (the planned ceiling; about 200,000 planned) | 199,824 (buffers and ties aside; 206,484 in all) | `signoff` `size`, run `flow-14` |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (survivors in `tb/README.rst`) | `make mutants`, `signoff` `mutants` |
| coverage | 90% of lines and branches | 99.9% of lines, 99.6% of branches | `make coverage` |
| testbench | 12 runs, BENCH PASS | 12 of 12 pass; on the synthesized and routed netlists too (`gatesim`, 24 of 24) | `make bench`, `signoff` `gatesim` |
| four-state reset | no control output unknown | passes | `make fourstate` |
| own checks as faults | each seen to fail | 7 of 8; the clock-tree fault cannot be shown while the check fails on the route | `signoff` `faults`, run `flow-14` |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass; `slack`, `electrical` and `faults` fail, `ir` is open (`rtl` and `clocks` fail only on pending rows that are now removed) | run `flow-14`, `runs/signoff_flow14.rst` |

## Status

The partition has been built from RTL to GDS and through the whole
sign-off twice, and is not signed off: both verdicts were SIGNOFF FAIL.
The table above gives run `flow-14`'s figures, against `flow-13`'s in
`runs/signoff_flow14.rst`. Between the two, hold went from -106.6 to
-15.4 ps, setup from -42.8 to -19.7 ps, and the rtl, clocks, removal and
port-buffer items were closed.

The changes of run `flow-14`, each with its record:

- Synthesis keeps the RTL's register names, so that the rtl check pairs
  them (`runs/synthesis_names.rst`).
- The outline is frozen in the floorplan script, and the floorplan check
  fails on any other die or core.
- The grid has M7 at a 1.8 um pitch over the column store
  (`runs/power_grid.rst`).
- Every data port has a buffer of its own.
- The clock tree is built from its sinks, with the SRAM clock pins on it
  and the clock gates copied among their registers (`runs/clock_tree_sinks.rst`).
- The scan chains are ordered again on the tree, and hold and removal are
  repaired in both modes at once before routing (`runs/hold_repair.rst`).
- The ECO repairs on the route's extracted parasitics in both modes and
  routes again only the nets that changed (`runs/eco.rst`).

Open items, each in `signoff/pending` with its figure and cause:

- setup (-19.7 ps) and hold (-15.4 ps on one path): the ECO judged the
  nets it changed on placement parasitics;
- slew on the test enables of the copied clock gates, which the repair
  left alone under case analysis (`runs/test_enable_slew.rst`);
- static IR drop (1.11% and 1.27%), now worst at the clock tree's
  `BUFx24` delay buffers;
- clock skew on the route (55.0 ps against 50), and with it the clock-tree
  fault.

The scripts after commit `194ad4b` buffer the `scan_in` ports in the tree
stage's repair, lift the case analysis for every `repair_design`, and read
the SDC over the extraction in the final stage. Trial `se-B` ran them from
placement to global routing: no pin over the slew limit, 16 `scan_in`
ports buffered, hold +25.4 ps at SS and +3.0 ps at FF after the tree-stage
repair, setup -59.0 ps at global routing (`runs/test_enable_slew.rst`).
They have not been routed, and differ from the scripts of run `flow-14`
from placement on.

Detailed routing holds about 47 GB (`runs/route_memory.rst`); the ECO's
reroute reworks the whole die and holds as much.

## RTL freeze

RTL freeze is declared at commit `0f5e323`, the last commit that changed
`rtl/` (SHA-256 of `rtl/*.v` joined in name order: `03ebb78ce729`). That
RTL went to GDS through `make signoff` in run `flow-13`: die 289.602 x
231.660 um, core 287.442 x 229.500 um, starting utilization 46.1%. The
stages up to the routed database were built by `make flow-grt` and
`make flow-route` in the same empty build folder just before, and
`make signoff` found them current by their content keys; the chain was not
run as one command from an empty folder. From here on an RTL change needs a
reason from a report, a review or a failing test.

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
| `make flow-cts-tree`, `make flow-cts`, `make scan-sim-cts` | clock trees, then the scan order and timing repair on them, and the shift simulation of the reordered chains |
| `make flow-check-clocks-tree`, `make flow-check-clocks` | the clock trees against the plan at the tree stage and on the routed parasitics |
| `make flow-grt`, `make flow-check-overflow` | global routing, and the check that fails on overflow in the central network |
| `make flow-route`, `make flow-eco` | detailed routing, then the timing ECO on the route's extracted parasitics |
| `make flow-final`, `make flow-gds`, `make flow-views`, `make flow-views-check` | final database and parasitics, GDS, hand-off views (in `build/flow/views`) and their read-back |
| `make flow-check-ir` | static IR drop of the placed database from a sign-off power table |
| `make check-floorplan` | holds the placed design to the floorplan targets, including the frozen outline |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | builds to GDS and the views, then runs the project's own checks of the routed partition beside the whole `signoff run` (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |

Detailed routing holds about 47 GB resident and pushes up to 20 GB more
out to swap (`runs/route_memory.rst`), so on a machine with 48 GB give it a
swap file first (as root):

    fallocate -l 40G /var/cache/swapfile && chmod 600 /var/cache/swapfile
    mkswap /var/cache/swapfile && swapon /var/cache/swapfile

Each flow stage saves a database in `build/flow` and is redone only when
the content of its inputs changes. `.ci/run` installs what is missing and
runs `make ci`.
