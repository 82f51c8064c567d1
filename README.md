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
edge; the red square is the sensor keep-out. The routed metal of run
`flow-20` is drawn in `runs/layout.png`.

## Targets and results

The figures below come from run `flow-20` (`runs/flow20.rst`), the closing
run: `make signoff SIGNOFF_ARGS="--record -j 12"` from a fresh clone and an
empty build folder on the RTL `03ebb78ce729`, started at commit `52ba640`
and finished, in the same build folder with no stage's content key
changed, at commit `e9d7b9a`. Sign-off times each mode at each corner
alone; the partition is one level, so its timing is the flat timing. Every
path through an SRAM rests on the kit's typical-only SRAM views, so those
figures are estimates. The verdict is SIGNOFF FAIL: the partition is not
signed off, on one open item (slew at FF on one scan-enable net).

| Target | Limit | Measured | Source |
|---|---|---|---|
| die area (frozen outline) | 67,090 um2 | 289.602 x 231.660 um (67,089 um2), core 287.442 x 229.500 um (1.08 um margin) | `make flow-check-final`, run `flow-20` |
| starting utilization, aspect | 46%, width 1.25 x height | 46.3%, 1.2501 | `make flow-check-final`, run `flow-20` |
| utilization, routed | | 52% (225,129 standard cells) | `final.tcl`, run `flow-20` |
| setup, SS | 0 ps | WNS +10.39 ps, TNS 0 (after 165 Vt swaps; -5.70 ps before them) | `signoff` `slack`, run `flow-20` |
| hold, both modes | 0 ps | +5.59 ps at SS, +7.22 at TT, +4.29 at FF | `signoff` `slack`, run `flow-20` |
| removal (`scan_shift`) | 0 ps | +129.13 ps at SS, +56.93 at FF | `signoff` `slack`, run `flow-20` |
| clock insertion (SS) | 400 ps | `clk` 360.1 ps mean | `make flow-check-clocks`, run `flow-20` |
| clock skew, `clk` registers and SRAM pins (SS) | 50 ps | 43.7 ps (343.7 to 387.4 ps nominal) | `make flow-check-clocks`, run `flow-20` |
| port registers from the mean arrival | 44.5 ps | 26.4 ps at SS, 18.6 at TT, 19.2 at FF | `make flow-check-clocks`, run `flow-20` |
| clock slew at TT | 60 ps | 40.5 ps | `make flow-check-clocks`, run `flow-20` |
| `cfg_clk` to `clk` mean arrival | within 30 ps | -6.0 ps slow, -9.4 ps fast | `make flow-check-clocks`, run `flow-20` |
| slew | 320 ps | **open**: 48 SE pins on one scan-enable net at FF, worst 331.6 ps (309.5 ps at SS) | `signoff` `electrical`, run `flow-20` |
| global-route overflow | 0 | 0 | `make flow-check-overflow`, run `flow-20` |
| detailed-route violations | 0 | 0 after eight passes of the full reroute | run `flow-20` |
| DRC (kit deck) | 0 | 0 judged markers in the check's sample of 140 of 696 windows; 73,820 markers in 14 rules that stock blocks break too are not judged | `signoff` `drc`, run `flow-20` |
| LVS (traced from the GDS) | clean | passes | `signoff` `lvs`, run `flow-20` |
| rtl check | every next state | 64,473 of 64,863 compare points proved, 390 on 20,000 random cycles | `signoff` `rtl`, run `flow-20` |
| power | | 144.6 mW on the workload at 1.125 GHz | `signoff` `power`, run `flow-20` |
| static IR drop | 1.0% per rail | 0.89% VDD, 0.94% VSS | `signoff` `ir`, run `flow-20` |
| SLVT share | 35% of cells | 9.0% (20,306 of 225,129) | `make flow-check-final`, run `flow-20` |
| scan | 16 chains | 15 of 1,398 or 1,399 on `clk`, 1 of 57 on `cfg_clk`; shift simulation of the routed netlist passes (23,747 bits) | `make scan-sim-final`, run `flow-20` |
| cycles per matrix, sustained | 250 at `LANES = 1` | 230 | bench run `workload` |
| step loop | 66 cycles | 55 | `scripts/step_loop.sh`, run `flow-20` |
| synthesized cells | 400,000 | 199,824 (206,484 in all) | `signoff` `size`, run `flow-20` |
| testbench, gate-level | 12 runs, BENCH PASS | 16 of 16 bench items, 24 of 24 gatesim | `signoff` `bench`, `gatesim`, run `flow-20` |
| own checks as faults | each seen to fail | 8 of 8 | `signoff` `faults`, run `flow-20` |
| route memory, time | | 46.5 GB resident, 0.3 GB swap; full reroute 3 h 6 min on fifteen threads | run `flow-20` |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 pass; `electrical` open (slew above); `ir` fails only on its stale pending row, since removed | run `flow-20` |

## Status

Run `flow-20` took the partition from an empty build folder through the
whole sign-off; the partition is **not signed off**. Setup, hold and
removal are met in both modes at every corner, the clock trees, DRC, LVS,
routing and static IR drop pass, and one item is open in
`signoff/pending`: 48 SE pins of one scan-enable net (a `BUFx24` driving
77 loads near the west edge) reach 331.6 ps of slew at FF against 320.
The ECO repaired slew on the two-pass route's extraction, and no stage
after the full reroute repairs slew; a slew repair on the reroute's
extraction, with its nets routed again, is the next step, and it has not
been written or run (`runs/flow20.rst`). No release 1.0 is marked.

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
