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
`flow-13` is drawn in `runs/layout.png`.

## Targets and results

Figures come from the runs named in `runs/README.rst` and from the
testbench, on the RTL `03ebb78ce729` (SHA-256 of `rtl/*.v`). Run `flow-15`
rebuilt the partition from an empty build folder with the scripts of
commit `c1fd46d`, took its route through the ECO stage (run `eco-15`) and
through the whole sign-off in `make signoff SIGNOFF_ARGS="--record -j 8"`
(`runs/signoff_flow15.rst`); rows that name `flow-14` come from the run
before it (`runs/signoff_flow14.rst`). Sign-off times each mode
at each corner alone; the partition is one level, so its timing is the
flat timing. Every path through an SRAM rests on the kit's typical-only
SRAM views, so those figures are estimates. The verdict of that run is
SIGNOFF FAIL: the partition is not signed off. Run `flow-17` then took
`flow-15`'s route through the ECO again at commit `83bb4f1`, with delay
cells on the hold endpoints that the repair leaves, rail feeds at the SRAM
halos and a Vt-swap stage, and through the whole sign-off
(`runs/signoff_flow17.rst`), and its verdict is SIGNOFF FAIL too;
rows that name `flow-17` come from it. Run `flow-18` rebuilt the
partition from an empty build folder up to the ECO, which stopped in its
reroute (`runs/flow18.rst`), run `flow-19` took that route through a
new ECO whose reroute was stopped (`runs/flow19.rst`), and run `flow-20`
rebuilt it from an empty build folder up to the ECO's repairs
(`runs/flow20.rst`), so no figure below comes from any of the three. The
partition is not signed off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| die area (frozen outline) | 67,090 um2 | 289.602 x 231.660 um (67,089 um2), core 287.442 x 229.500 um (1.08 um margin) | run `flow-14`, `make flow-check-final` |
| starting utilization, aspect | 46%, width 1.25 x height | 46.3%, 1.2501 | run `flow-14`, `make flow-check-final` |
| utilization, routed | | 51.7% (29,442 um2 of standard cells, 4,448 um2 of SRAMs; 224,957 cells) | `signoff` `placement`, run `flow-14` |
| setup, slow corner (SS) | 0 ps | WNS +10.2 ps, met (after the Vt-swap stage's 84 swaps; +3.24 ps before it) | `signoff` `slack`, run `flow-17` |
| hold, both modes | 0 ps | +19.1 ps at SS, +15.3 at TT, +8.8 at FF | `signoff` `slack`, run `flow-17` |
| removal, both modes | 0 ps | met | `signoff` `slack`, run `flow-14` |
| clock insertion (SS) | 400 ps | `clk` 360.0 ps mean | `make flow-check-clocks`, run `flow-15` |
| clock skew, `clk` registers and SRAM pins (SS) | 50 ps | 41.7 ps (343.1 to 384.8 ps nominal), after the ECO's clock tuning (53.2 ps before it) | `make flow-check-clocks`, run `flow-17` |
| port registers from the mean arrival | 44.5 ps | 23.8 ps at SS, 15.9 at TT, 17.0 at FF | `make flow-check-clocks`, run `flow-15` |
| clock slew at TT | 60 ps | 38.6 ps | `make flow-check-clocks`, run `flow-15` |
| `cfg_clk` to `clk` mean arrival | within 30 ps | -5.7 ps slow, -9.3 ps fast | `make flow-check-clocks`, run `flow-15` |
| slew | 320 ps | one pin over: 378.1 ps at SS at the input of the ECO's delay cell on the `scan_in[4]` path (met in run `flow-15`) | `signoff` `electrical`, run `flow-17` |
| port buffers | every port | every port | `signoff` `electrical`, run `flow-15` |
| global-route overflow, central network | 0 | 0 (0 in the whole core) | `make flow-check-overflow`, run `flow-15` |
| detailed-route violations | 0 | 0 after seven passes; 0 after the ECO's reroute | runs `flow-15`, `eco-15` |
| DRC (kit deck) | 0 | 0 judged markers in the check's sample of 140 of the die's 696 windows; 74,005 markers in 15 rules that stock blocks break too are not judged | `signoff` `drc`, run `flow-14` |
| LVS (traced from the GDS) | clean | passes | `signoff` `lvs`, run `flow-14` |
| rtl check | every next state | 21,014 of 21,403 proved, the rest with no difference in 20,000 random cycles; 951 of 951 SRAM inputs | `signoff` `rtl`, run `flow-14` |
| power | | 144.8 mW on the workload at 1.125 GHz | `signoff` `power`, run `flow-15` |
| static IR drop | 1.0% per rail | 1.08% VDD, 1.10% VSS, at clock-tree delay buffers at one-sided rail ends beside SRAM halos (1.08%, 1.26% in run `flow-15`) | `signoff` `ir`, run `flow-17` |
| SLVT share | 35% of cells | 9.2% (20,646 of 225,098) | `make flow-check-final`, run `flow-17` |
| scan | 16 chains | 15 of 1,398 or 1,399 on `clk`, 1 of 57 on `cfg_clk`; the shift simulation of the routed netlist passes (23,747 bits) | `make scan-sim-final`, run `flow-14` |
| cycles per matrix, sustained | 250 at `LANES = 1` | 230 | bench run `workload` |
| matrices per 0.5 ms slot | 281 cycles per matrix | 230 | bench run `workload` |
| step loop | 66 cycles | 55 | `scripts/step_loop.sh` |
| synthesized cells | 400,000 (the planned ceiling; about 200,000 planned) | 199,824 (buffers and ties aside; 206,484 in all) | `signoff` `size`, run `flow-14` |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (survivors in `tb/README.rst`) | `make mutants`, `signoff` `mutants` |
| coverage | 90% of lines and branches | 99.9% of lines, 99.6% of branches | `make coverage` |
| testbench | 12 runs, BENCH PASS | 12 of 12 pass; on the synthesized and routed netlists too (`gatesim`, 24 of 24) | `make bench`, `signoff` `gatesim` |
| four-state reset | no control output unknown | passes | `make fourstate` |
| own checks as faults | each seen to fail | 8 of 8, the clock-tree fault on the global-route stage's tree | `signoff` `faults`, run `flow-17` |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; `slack` and `faults` fail only on pending rows that nothing fails under any more (hold, the clock-tree fault; both removed), `electrical` fails on one pin, `ir` is open | `runs/signoff_flow17.rst`, run `flow-17` |

## Status

The partition has been built from RTL to GDS and through the whole
sign-off four times (runs `flow-13`, `flow-14`, `flow-15` and `flow-17`),
and is not signed off. The latest sign-off, run `flow-17`
(`runs/signoff_flow17.rst`), met setup (+10.2 ps at SS) and hold (+19.1 ps
at SS, +8.8 ps at FF) in both modes at every corner, passed DRC and LVS,
and ended in SIGNOFF FAIL on two open items, each in `signoff/pending`
with its figure and cause:

- slew at one pin, the input of the ECO's delay cell on the `scan_in[4]`
  path (378.1 ps at SS against 320). The ECO has repaired slew again after
  its delay cells since commit `f16ea53`, with a 20% margin; that has not
  been through sign-off.
- static IR drop, 1.08% on VDD and 1.10% on VSS against 1.0%, at clock-tree
  cells at the one-sided ends of rails beside the SRAM halos. Since commit
  `bd4fac6` the ECO moves every clock-tree cell off those rail ends; trial
  `ir-clock-cells` on the tree stage's database read 0.90% and 0.97% with
  that step (1.07% and 1.13% without it), and the worst point is then a
  group of clock-gate branches in the open core (`runs/power_grid.rst`).
  Since commit `be4f7db` the step runs before the first route, at the
  start of the global-route stage. That has not been through sign-off
  either.

Run `flow-18` (`runs/flow18.rst`) rebuilt the partition from an empty
build folder to the routed database in 2 h 41 min as one `make` command,
and took it through the ECO's repairs (setup +0.07 ps, hold +19.04 ps at
SS and +10.04 ps at FF before the reroute), but the ECO's detailed
reroute stopped after an hour on a pin without access (`DRT-1231`) that
the stage failed to retry. Commit `0b19973` mends the retry, which then
worked in a second attempt, but that reroute stayed at 673 violations
from its fifth pass to its limit of 64 and the stage saved the database
with them. Nearly all are between a rerouted net and the wire of an
untouched net beside a moved cell or across a new feed stack
(`runs/flow18.rst`).

Run `flow-19` (`runs/flow19.rst`) took the same route through the ECO
of commit `4157c69`, which also removes the wires of the untouched nets
that cross a changed cell or a new feed shape (13,676 of them, 16,376
nets to route in all). Its reroute met `DRT-1231` twice, each time on
the M2 scan pin of an `SDFHx1` flop that the ECO had not touched and
that lay 6 to 9 um from any changed cell, and each retry costs a pass
over the whole die (37 min) and more; it was stopped in its third route.
Whether that reroute reaches 0 violations is not known. Commit `be4f7db`
therefore moves the rail step ahead of the first route (trial
`grt-rail`: overflow 0, setup -71.00 ps and hold -18.49 ps at global
route, against -65.28 and -17.97 ps without it), and since commit
`e42f1ca` the ECO's reroute routes every net again, as the route stage
does: the incremental reroute has not finished in three attempts, and at
this size its first passes cost as much as a full route's. That ECO has
not run, and whether its repair margins cover a full reroute is not yet
shown. The cause of `DRT-1231` on untouched pins is not known, and the
ECO keeps its retry.

Run `flow-20` (`runs/flow20.rst`) is the start of the closing run:
`make signoff SIGNOFF_ARGS="--record -j 12"` from a fresh clone and an
empty build folder. Since commit `52ba640` the route stage only gives the
ECO its extraction and stops early (`-droute_end_iter 1`, which in this
build runs two passes, not one as the script's comment says), and the
ECO's reroute is the design's one complete detailed route; since commit
`94534d1` the route and the ECO run on fifteen threads. On this machine
the stages took about twice as long as in `flow-18`, with the same
figures: global route at 00:57 UTC, 2 h 13 min after the start (setup
-71.00 ps, hold -18.49 ps, overflow 0), the two route passes in 1 h 52 min
(4,573 violations left, 47.7 GB peak), and the ECO's repairs on that extraction in 39 min (setup -40.16 to -2.79 ps,
hold to +10.35 ps at SS and +10.03 ps at FF, 491 cells changed). The run was
stopped before the ECO's reroute, so there is no GDS and no sign-off from
it. The build folder keeps every stage's database under its content key,
so `make signoff` at the same commit goes on from the reroute. From an
empty folder the whole chain takes longer than one working session on
this machine: the stages up to the ECO's repairs alone took about 5 h,
and on the earlier machine a full route took 1 h 39 min (`flow-18`) and
the Vt-swap and final stages and sign-off about 1 h 30 min (`flow-17`).

Detailed routing holds about 45 to 48 GB (`runs/route_memory.rst`); the
ECO's reroute reworks the whole die in its first pass and holds as much.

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
