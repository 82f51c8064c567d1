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
and `picture.py` on `build/flow14/place.odb`); run `flow-15` has the same
floorplan and placement stages. Registers are drawn in
their unit's colour and the logic around them in a light tint of it:
ingest (amber), loader (sky blue), pair engine 0 (blue), pair engine 1
(pink), angle unit (vermilion), scheduler (green), selection (purple) and
CSR (dark grey). The four port-buffer SRAMs lie in the west, the column
store's four SRAMs stand beside them, and the user store sits on the east
edge; the red square is the sensor keep-out. The routed M2 to M5 of run
`flow-24` is drawn in `runs/layout.png` (`flow/scripts/layout_picture.py`
on its GDS); the white square near the middle is the keep-out.

## Targets and results

The figures below come from run `flow-24` (`runs/flow24.rst`): `make
signoff SIGNOFF_ARGS="--record -j 12"` on the RTL `03ebb78ce729` with the
scripts of commit `9b26429`, which ran the Vt-swap stage, the final stage,
the GDS, the views, the project's own checks and `signoff run`. The stages
before the Vt swaps are those of run `flow-23` (`runs/flow23.rst`), built
with the same scripts from an empty build folder, every detailed route in
15-gcell windows, on a machine with 50.7 GB of memory and no swap; their
stage keys were unchanged. The layout keeps the sensor keep-out clear on
M1 to M7. Sign-off times each mode at each corner alone; the partition is one
level, so its timing is the flat timing. Every path through an SRAM rests
on the kit's typical-only SRAM views, so those figures are estimates. The
verdict is SIGNOFF PASS: 29 checks pass, and frozen, antenna, rebuilt,
levels and record do not apply.

| Target | Limit | Measured | Source |
|---|---|---|---|
| die area (frozen outline) | 67,090 um2 | 289.602 x 231.660 um (67,089 um2), core 287.442 x 229.500 um (1.08 um margin) | `make flow-check-final`, run `flow-24` |
| starting utilization, aspect | 46%, width 1.25 x height | 46.3%, 1.2501 | `make flow-check-final`, run `flow-24` |
| utilization, routed | | 52% (225,197 standard cells) | `final.tcl`, `make flow-check-final`, run `flow-24` |
| sensor keep-out | no shape on M1 to M7, abstract open over it | none of the final database's 3,661,546 shapes on M1 to M7 over it, and no GDS shape on M1 to M7 or V1 to V6; abstract open on M1 to M7 | `make flow-check-final`, `make flow-views-check`, run `flow-24` |
| setup, SS | 0 ps | WNS +10.02 ps, TNS 0 (after 178 Vt swaps, 3 of them registers; -26.81 ps before them); +120.9 ps at TT, +175.6 at FF | `signoff` `slack`, run `flow-24` |
| hold, both modes | 0 ps | +8.15 ps at SS, +14.95 at TT, +5.67 at FF | `signoff` `slack`, run `flow-24` |
| removal (`scan_shift`) | 0 ps | +129.1 ps at SS, +81.1 at TT, +54.8 at FF | `signoff` `slack`, run `flow-24` |
| clock insertion (SS) | 400 ps | `clk` 361.5 ps mean | `make flow-check-clocks`, run `flow-24` |
| clock skew, `clk` registers and SRAM pins (SS) | 50 ps | 43.3 ps (345.6 to 388.9 ps nominal) | `make flow-check-clocks`, run `flow-24` |
| port registers from the mean arrival | 44.5 ps | 24.6 ps at SS, 15.5 at TT, 15.8 at FF | `make flow-check-clocks`, run `flow-24` |
| clock slew at TT | 60 ps | 36.6 ps | `make flow-check-clocks`, run `flow-24` |
| `cfg_clk` to `clk` mean arrival | within 30 ps | -11.4 ps slow, -14.1 ps fast | `make flow-check-clocks`, run `flow-24` |
| slew, capacitance | 320 ps, Liberty's limits | 0 pins over in both modes at every corner; worst slew 285.6 ps at SS, 306.3 ps at FF (an SE pin), worst capacitance 16.86 of 23.04 fF | `signoff` `electrical`, run `flow-24` |
| global-route overflow, central network | 0 | 0 on all three global routes that the final wires follow (the global-routing stage's, the ECO's and the slew repair's) | `make flow-check-overflow`, run `flow-24` |
| detailed-route violations | 0 | 0 after four passes of the slew repair's route | run `flow-23` |
| DRC (kit deck) | 0 | passes on the check's sample of 140 of 696 windows; 73,463 markers in 14 rules that stock blocks break too are not judged | `signoff` `drc`, run `flow-24` |
| LVS (traced from the GDS) | clean | passes | `signoff` `lvs`, run `flow-24` |
| rtl check | every next state | passes; 390 of 64,863 compare points on 20,000 random cycles | `signoff` `rtl`, run `flow-24` |
| power | | 145.0 mW on the workload at 1.125 GHz, 40.7 mW of it in the SRAMs' Liberty estimate | `signoff` `power`, run `flow-24` |
| static IR drop | 1.0% per rail | 0.89% VDD, 0.94% VSS, at a clock-gate branch buffer at (122.5, 86.7) um, away from the keep-out | `signoff` `ir`, run `flow-24` |
| SLVT share | 35% of cells | 9.1% (20,510 of 225,197) | `make flow-check-final`, run `flow-24` |
| scan | 16 chains | 15 of 1,398 or 1,399 on `clk`, 1 of 57 on `cfg_clk`, each in one domain; shift simulation of the routed netlist passes (23,747 bits) | `make flow-check-final`, `make scan-sim-final`, run `flow-24` |
| views read-back | 15 ps of model optimism at most | 880 paths through every port but the clocks and resets, clock by clock: within 2.62 ps at SS and 1.23 ps at FF | `make flow-views-check`, run `flow-24` |
| cycles per matrix, sustained | 250 at `LANES = 1` | 230 | bench run `workload` |
| step loop | 66 cycles | 55 | `scripts/step_loop.sh`, run `flow-24` |
| synthesized cells | 400,000 | 199,824 | `signoff` `size`, run `flow-24` |
| testbench, gate-level | 12 runs, BENCH PASS | 16 of 16 bench items, 24 of 24 gatesim | `signoff` `bench`, `gatesim`, run `flow-24` |
| own checks as faults | each seen to fail | 10 of 10 | `signoff` `faults`, run `flow-24` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 pass | run `flow-24` |
| route memory, time | | in 15-gcell windows, on a machine with 50.7 GB and no swap: route stage 31.5 GB resident, its two passes 51 min; full reroute 29.5 GB resident, detailed route with pin access 1 h 39 min; slew repair 42.0 GB resident, its route 42 min; on fifteen threads | run `flow-23` (`runs/route_memory.rst`) |

## Status

Run `flow-24` gave SIGNOFF PASS on the layout that the present scripts
build, and the table above gives its figures. Every detailed route of that
layout ran in 15-gcell windows on a machine with 50.7 GB of memory and no
swap (run `flow-23`). The layout keeps the sensor keep-out clear on M1 to
M7 and open in the abstract, and `signoff/pending` is empty. The hand-off
views read back within 2.62 ps of the partition's own timing on every path
through the ports but the clocks and the two resets, and the project's own
checks of the routed partition all pass on this run. The run started from
run `flow-23`'s databases up to the slew repair, whose stage keys were
unchanged; the whole chain has not run as one `make signoff` from an empty
build folder, which takes about 5.5 hours to the GDS on this machine and
1.3 hours more for sign-off. No release 1.0 is marked, and `signoff run
--release` has not been run.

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
| `make ci` | the test command: model check, testbench, mutants and coverage through `signoff`, four-state reset, step loop, flow through the stitched chains, floorplan and scan check with its bad inputs, early sign-off |
| `make bench`, `make coverage`, `make mutants` | the testbench alone, with coverage, or with mutants, through `signoff` |
| `make cases` | regenerates `tests/cases` from the model |
| `make step-loop` | measures the step loop on the RTL |
| `make fourstate` | the four-state reset simulation in Icarus |
| `make flow-place` | synthesis, floorplan, power grid, scan flops and placement into `build/flow` |
| `make flow-stitch`, `make scan-sim` | the scan chains and their shift simulation |
| `make flow-cts-tree`, `make flow-cts`, `make scan-sim-cts` | clock trees, then the scan order and timing repair on them, and the shift simulation of the reordered chains |
| `make flow-check-clocks-tree`, `make flow-check-clocks` | the clock trees against the plan at the tree stage and on the routed parasitics |
| `make flow-grt`, `make flow-check-overflow-grt` | global routing, and an early look at overflow in the central network |
| `make flow-route`, `make flow-eco`, `make flow-eco-slew`, `make flow-check-overflow` | detailed routing, then the timing ECO on the route's extracted parasitics and its full reroute, the slew repair on the reroute's extraction with a route of the nets that it changes, and the check that fails on overflow in the central network of the three global routes that the final wires follow (the global-routing stage's, for the nets that the ECO left alone, the ECO's own, for the nets it changed, and the slew repair's) |
| `make flow-final`, `make flow-gds`, `make flow-views`, `make flow-views-check` | Vt swaps, final database and parasitics, GDS, hand-off views (in `build/flow/views`) and their read-back on every port, clock by clock |
| `make flow-check-ir` | static IR drop of the placed database from a sign-off power table |
| `make check-floorplan` | holds the stitched database and its abstract to the floorplan and scan targets: the frozen outline, the keep-out clear on M1 to M7 and open in the abstract, the 16 chains each in one clock domain |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | builds to GDS and the views, then runs the project's own checks of the routed partition beside the whole `signoff run` (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |

Every detailed route runs the router's passes that route every net in
windows of 15 gcells (`flow/scripts/drt_windows.tcl`). In run `flow-23`,
on a machine with 50.7 GB of memory and no swap, the route stage held at
most 31.5 GB resident, the ECO's full reroute 29.5 GB and the slew
repair, whose session also holds the extraction and the timing graph,
42.0 GB (`runs/route_memory.rst`). Before each detailed route, `make`
stops on a machine with less than 46 GB (10^9 bytes) of memory and swap
together.

Each flow stage saves a database in `build/flow` and is redone only when
the content of its inputs changes. `.ci/run` installs what is missing and
runs `make ci`.
