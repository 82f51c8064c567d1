Quoll-SVD integration notes
===========================

Quoll-SVD is a hardened ASAP7 partition (``quoll_svd``) of 289.602 x
231.660 um that routes its signals on M2 to M7 and takes its supply on M7.
The SoC owns M8 and M9 above it. It runs at 1.125 GHz on ``clk`` and at half
that rate on ``cfg_clk``, and contains nine SRAM macros. This note gives what
you need to place, connect, time and test the partition from its hand-off
views.

The figures below come from run ``flow-24``, whose sign-off gave SIGNOFF
PASS (see `Sign-off status`_).

Hand-off views
--------------

``make flow-views`` builds the views from the final database into
``build/flow/views``. None of them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``quoll_svd.gds``
     - layout with the standard cells merged; the SRAM cells are empty
       (see `SRAMs`_)
   * - ``quoll_svd.lef``
     - abstract: outline, signal pins, M7 supply pins, obstructions
   * - ``quoll_svd_slow.lib``, ``quoll_svd_fast.lib``
     - timing models of the functional mode at SS (0.63 V, 100 C) and FF,
       for the timer's max analysis
   * - ``quoll_svd_slow_min.lib``, ``quoll_svd_fast_min.lib``
     - the same models with the earliest clock-to-output arrivals, for the
       timer's min analysis
   * - ``quoll_svd.v``
     - routed netlist without physical cells, for timing and simulation
   * - ``quoll_svd_physical.v``
     - routed netlist with the tap, filler and decap cells and the supply
       connections, for LVS
   * - ``quoll_svd_slow.spef``, ``quoll_svd_fast.spef``
     - parasitics of each corner (the kit has one set of extraction rules,
       so the two are equal)
   * - ``quoll_svd_func.sdc``, ``quoll_svd_scan_shift.sdc``
     - the constraints of each mode as signed off
   * - ``quoll_svd_pins.txt``
     - pin order by edge, with layer and position

The two SDC files source the sign-off command's clock-arrival script when
it is installed, and otherwise count the port budgets from the ideal clock
edge.

Clocks
------

``clk`` (889 ps) and ``cfg_clk`` (1,778 ps) must come from one source, with
the rising edges of ``cfg_clk`` aligned to every other rising edge of
``clk``. Paths between the two domains are timed as synchronous paths and
have no synchronizers. The arrival at the two clock pins may differ by at
most 15 ps at every corner. The partition's constraints add this 15 ps to
the uncertainty of every path between the clocks, and you must check it at
the SoC, because the timing models do not contain the partition's internal
paths between the clocks.

Both pins enter on M5 near the middle of the south edge. Balance the SoC's
registers on the partition's interfaces to the mean insertion delay below.

.. list-table:: Mean clock arrival at the registers, from which the budgets count (run ``flow-24``, sign-off's ``clock_arrival`` figures)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 361.5 ps
     - 285.5 ps
     - 245.4 ps
   * - ``cfg_clk``
     - 349.0 ps
     - 273.0 ps
     - 228.4 ps

Each timing model also carries the earliest and latest register arrival of
each clock as its minimum and maximum clock tree path, and its setup, hold
and clock-to-output values count from the clock edge at the partition's
pin.

Interfaces
----------

The partition was signed off with the budgets below. Each input was driven
by a ``BUFx4_ASAP7_75t_L`` and each output loaded as shown. The minimum
input and output delay is 0 on every port. Input and output delays count
from the mean clock arrival at the partition's registers.

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 18 14 20

   * - Ports
     - Edge, layer
     - Clock
     - Input and output delay
     - Load
     - Neighbour
   * - ``ce_``
     - west, M4
     - ``clk``
     - 360 ps
     - 4 fF
     - channel estimator, adjacent
   * - ``rpt_``
     - east, M4
     - ``clk``
     - 480 ps
     - 10 fF
     - scheduler, across the die
   * - ``axil_``
     - east, M4
     - ``cfg_clk``
     - 890 ps
     - 10 fF
     - configuration fabric
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - south, M5
     - ``clk``
     - 444 ps (functional mode)
     - 4 fF
     - test controller
   * - ``rst_n``, ``cfg_rst_n``
     - south, M5
     - asynchronous
     - bounded to one period of the pin's own clock, no hold check
     -
     - reset controller

On the east edge the ``axil_`` pins take 3% to 29% of the height and the
``rpt_`` pins 62% to 97%, with the user-store SRAM between them.
``quoll_svd_pins.txt`` gives every pin with its layer and centre.

Read each corner's two timing models together, the first for the timer's
max analysis and the second for its min analysis (in OpenSTA,
``read_liberty -max`` and ``read_liberty -min``). Their clock-to-output
arcs give the latest and the earliest arrival at each output from each
clock that launches it, set to the partition's own arrivals at the budgeted
load above; ``ce_tready`` has an arc from ``clk`` and one from
``cfg_clk``. The models were written without the inputs' driving cell, so
that the SoC times its own drivers. Their setup and hold values are single
numbers that do not follow the transition at the pin, so every input,
the clock pins included, was given the transition that a
``BUFx4_ASAP7_75t_L`` gives it on its own load: at most 23.6 ps at SS and
13.2 ps at FF. Drive each input with an edge no slower than that, or add
the difference that a slower edge makes to your margin. The setup and hold
values already contain the partition's 5% derate on its internal paths,
so apply your derate to the models' delay arcs only, as OpenSTA does.
Keep 15 ps of margin on paths through every port of the partition.
In the read-back of the views of run ``flow-24`` (``make flow-views-check``),
every port but the clocks and the two resets was timed clock by clock in
the partition's own timing and in a top that holds the models: all 880
paths agree within 2.62 ps at SS and 1.23 ps at FF. The two resets are
bounded by ``set_max_delay`` in the SDC and were not read back.

Supply
------

The supply pins are the partition's M7 straps, 0.544 um wide, which run
from y = 1.071 um to 230.589 um. VDD and VSS alternate every 2.7 um. The
straps over the sensor keep-out stop at its edges, at y = 94.158 um and
114.302 um, so each of them is two pins.

.. list-table::
   :header-rows: 1

   * - Net
     - M7 straps
     - Strap centres (x)
     - M8 straps assumed by the IR analysis (y)
   * - ``VDD``
     - 53
     - 4.78 um + 5.4 um x n, n = 0 to 52
     - 6.08 um + 20 um x n, n = 0 to 11
   * - ``VSS``
     - 54
     - 2.08 um + 5.4 um x n, n = 0 to 53
     - 16.08 um + 20 um x n, n = 0 to 10

Sign-off fed the grid at every crossing of an M7 strap with these M8
straps. The partition's share of the 3% static drop per rail is 1.0%, and
the other 2.0% belongs to the SoC's M8 and M9. If your M8 straps lie
elsewhere or farther apart, the partition's drop changes with them.

.. list-table:: Run ``flow-24``
   :header-rows: 1

   * - Figure
     - Value
     - Check
   * - static drop, VDD
     - 0.89% (1.0% allowed), at a clock-gate branch buffer at (122.5, 86.7) um
     - sign-off ``ir``
   * - static drop, VSS
     - 0.94% (1.0% allowed), at the same buffer
     - sign-off ``ir``
   * - power on the sustained workload at 1.125 GHz
     - 145.0 mW, 40.7 mW of it in the SRAMs' Liberty estimate
     - sign-off ``power``

Sensor keep-out
---------------

The SoC's thermal sensor goes in the keep-out from (163.782, 94.230) to
(183.782, 114.230) um, 20 x 20 um. The partition has no cell and no shape on
M1 to M7 there: the grid's straps stop at its edge and signals route around
it. The abstract leaves M1 to M7 open over the keep-out, so you can come down
from the SoC's M8 to the sensor and wire it without changing the partition.

Resets
------

Each reset pin is asserted asynchronously and released through a
``reset_sync`` in its own domain. The synchronized reset rises on the
second rising edge of the domain's clock after the pin falls and falls on
the fourth rising edge after the pin rises, and the registers act on it at
the edge that follows. The synchronized reset stays high for at least two
clock cycles, however short the pulse at the pin, and it acts only while
the domain's clock runs. Hold each reset pin low over at least three rising
edges of its clock, so that the reset acts before the pin rises. A shorter
pulse still resets the domain, but a transfer presented at once can be
taken before the reset acts and is then lost. You can assert and release
the two resets in any order, together or alone. ``test_mode`` must be 0 in
functional mode.

.. list-table:: A reset of one domain alone, seen at the ports
   :header-rows: 1
   :widths: 20 40 40

   * - Ports
     - ``rst_n`` (``clk`` domain)
     - ``cfg_rst_n`` (``cfg_clk`` domain)
   * - ``ce_``
     - ``ce_tready`` is low. It rises after the fifth rising edge of
       ``clk`` after the pin rises, so the first beat can be taken at the
       sixth. Beats are taken and discarded up to the first beat with the
       group-start flag, so the group that the reset cut is lost.
     - no change, except that ``ce_tready`` rises again if ingest was
       disabled, because ``CTRL.ENABLE`` resets to 1
   * - ``rpt_``
     - ``rpt_tvalid`` is low, and a report not yet taken is dropped. Every
       user is closed.
     - no change
   * - ``axil_``
     - no change. The counters and ``STATUS`` read as 0 during and after
       the reset.
     - ``axil_awready``, ``axil_wready`` and ``axil_arready`` are low, and a
       transfer in progress ends without a response. ``CTRL``,
       ``THRESHOLD`` and ``SWEEP_CAP`` return to their reset values.
   * - datapath
     - every matrix in flight is discarded, and configuration is kept
     - matrices already loaded keep the threshold and sweep cap that they
       copied

A ``CLEAR`` command crosses to ``clk`` as a single pulse, so a reset of
either domain alone neither repeats nor loses it. Reset the AXI4-Lite
master with ``cfg_rst_n``, because a transfer cut by that reset gets no
response.

Scan
----

Every flop except the reset synchronizers is a scan flop (``SDFHx1``, whose
only output is inverted), stitched into 16 chains by placement. No chain
crosses a clock domain.

.. list-table:: Chains of run ``flow-24``
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
     - Output against input
   * - 0 to 8, 13
     - ``clk``
     - 1,399
     - inverted
   * - 9 to 12, 14
     - ``clk``
     - 1,398
     - equal
   * - 15
     - ``cfg_clk``
     - 57
     - inverted

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. To shift, hold
``scan_en`` and ``test_mode`` at 1 and run ``clk`` and ``cfg_clk`` together
at 100 MHz (10 ns) from one source with aligned edges. ``scan_en`` is also
the test enable of every clock gate, so the gates are open while it is 1.
``test_mode`` connects each reset pin straight to its domain's registers,
which leaves the resets to the tester (the shift simulation holds both
high). Change the scan inputs and sample the scan outputs while both
clocks are low. The longest chain needs 1,399 shift cycles. Only shift is timed, with budgets
of 4 ns on every port against the 10 ns period. Capture is not constrained
or signed off. The shift simulation of the routed netlist of run
``flow-24`` passed on all 16 chains.

SRAMs
-----

The kit gives its SRAM macros a typical view only. The partition uses it at
every corner with 10% of derate, so every timing figure of a path through
an SRAM, and the SRAMs' share of the power, is an estimate. The kit has no
layout for them either: ``quoll_svd.gds`` keeps each SRAM as an empty cell
under the macro's name, placed where the abstract puts it. You must merge
the layouts of ``fakeram_256x64`` (five instances) and
``fakeregfile_64x64`` (four instances) from the memory provider before
DRC and LVS of the SoC. LVS of the partition traced its metal to the
SRAMs' pins and did not see inside them.

Sign-off status
---------------

Run ``flow-24`` built the layout that the views come from, with the
sensor keep-out clear on M1 to M7, and its sign-off gave SIGNOFF PASS (29
checks pass). Setup (+10.02 ps at SS) and hold (+8.15 ps at SS, +14.95
ps at TT, +5.67 ps at FF) are met in both modes, no pin exceeds its slew
(worst 306.3 ps against 320) or capacitance limit, and DRC (on the
deck's sample of windows), LVS (traced), routing and static IR drop (0.89%
on VDD, 0.94% on VSS) pass. Every path through an SRAM rests on the kit's
typical-only SRAM views, so those figures are estimates (see `SRAMs`_).
