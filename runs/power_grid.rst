Power grid sizing
=================

The partition's grid carries the supply from the SoC's M8 straps down to
the M1 and M2 rails. In a hierarchy the static drops of the levels add, and
the partition's share of the specification's 3% is 1.0% per rail, which is
7.0 mV at the typical corner (0.70 V) that sign-off uses for power. The
SoC's M8 straps are taken as 20 um apart for each net, and they feed the
grid only where they cross the partition's M7 straps. This record gives the
grid of ``flow/scripts/pdn.tcl``, the load it was sized for, the calibrated
drop analysis that sizes it before routing, and the cost of the M1 to M2
via arrays.

Grid
----

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Pitch for each net (um)
     - Connection below
   * - M1 and M2 rails
     - 0.018
     - 0.54 (every row)
     - V1 arrays along the rail
   * - M5 straps
     - 0.12
     - 5.4
     - V2 to V4 stacks to M2
   * - M6 straps
     - 0.288
     - 5.4
     - two-cut V5 arrays
   * - M7 straps, supply pins
     - 0.544
     - 5.4, and 1.8 over the column store
     - V6 arrays at 78 nm cut pitch
   * - SRAM macro grid, M5
     - 0.12
     - 2.16 over each SRAM
     - V4 to the M4 supply pins, V5 to M6

The M7 straps over the column store are two more pairs of the core grid
per 5.4 um, shifted by 1.8 and 3.6 um. They run the full height of the
core, so that they are supply pins and are fed by every M8 strap that
crosses them. The script finds the column from the register files'
placement and starts the pairs at its west edge and ends them past the
east edge of its 2 um halo. This puts six more M7 straps of each net over
a band 17 um wide (x from 65.1 to 82.2 um in the frozen outline).

Load
----

The requirements assume 3 mW for each 256x64 SRAM and 2 mW for each 64x64
one, 23 mW for the nine. Liberty gives more, and the drop analysis uses
Liberty's figures, because sign-off's power check does too.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Count
     - Area (um2)
     - Liberty (mW each)
     - Current density (uA/um2)
   * - ``fakeregfile_64x64`` (column store)
     - 4
     - 234
     - 6.23
     - 38
   * - ``fakeram_256x64`` (port buffer, user store)
     - 5
     - 702
     - 3.16
     - 6.4

The nine SRAMs draw 40.7 mW of the 122.7 mW that sign-off measured on the
workload of run ``flow-13``. Over the core (65,970 um2) that is an average
of 2.66 uA/um2, so the register files draw 14 times the average. The four
of them are stacked in one column 8.36 um wide and 114 um tall, and the
column takes 35.6 mA from each rail.

Layer resistance
----------------

Sheet resistance is the platform's resistance per micron at the layer's
minimum width, multiplied by that width. Vias are the platform's values per
cut. These are the kit's values that sign-off's IR check applies, and the
drop analysis sets the same values on the database.

.. list-table::
   :header-rows: 1

   * - Layer
     - Sheet (ohm/sq)
     - Via below (ohm per cut)
   * - M1
     - 1.268
     -
   * - M2
     - 0.832
     - 17.2
   * - M3
     - 0.654
     - 17.2
   * - M4
     - 0.487
     - 17.2
   * - M5
     - 0.463
     - 11.8
   * - M6
     - 0.380
     - 11.8
   * - M7
     - 0.401
     - 8.2

Drop analysis
-------------

``flow/scripts/ir_check.tcl`` solves the grid of a placed or routed
database with OpenROAD's ``analyze_power_grid`` and prints the worst drop
of each rail against 1.0%. It exits with an error above the limit, and
also when any input is missing. You run it as::

    IR_DB=build/flow/place.odb IR_POWER=build/signoff/power/instances.tsv \
      openroad -threads 2 -no_init -no_splash -exit flow/scripts/ir_check.tcl

It loads the same inputs as sign-off's IR check:

* The power of each instance from sign-off's power table
  (``power/instances.tsv`` of a sign-off run), SRAMs included at
  Liberty's 40.7 mW. A placed database lacks the clock tree and the hold
  buffers, so the standard cells that are found are scaled up to the
  table's standard-cell total (82.0 mW). On the placed database of
  ``flow-13`` the scale is 1.346.
* The feed points of ``[power] sources`` in the sign-off configuration,
  each a source as wide as the strap. The solver keeps a node on an M7
  strap every 0.64 um and drops a source that covers none, so each source
  is made 0.64 um long along its strap. A square source of the strap's
  width missed the nodes at 108 of the 594 VSS feed points and read 1.31%
  in place of 1.20%.
* The resistances above, and each supply pin turned into a plain wire, so
  that only the feed points source current.

If the grid has changed and ``make flow-sources`` has not been run, a feed
point lies off its strap and the check stops with that message.

``tests/cases/ir_stripped_straps/make_bad.tcl`` takes every second M6 strap
of each net, with its vias, out of a placed database. On the grid of
``flow/scripts/pdn.tcl`` (trial ``ir-bad``) every shape stayed connected,
and the check failed with 1.48% on VDD and on VSS and exited with an error.

Calibration
~~~~~~~~~~~

Trial ``ir-cal`` ran the check on the final database of ``flow-13`` with
that run's sign-off power table and feed points, and trial ``ir-place`` on
the placed database of the same run.

.. list-table::
   :header-rows: 1

   * - Analysis
     - Database
     - VDD
     - VSS
     - Worst instance
   * - sign-off, check ``ir``
     - ``flow-13`` final
     - 1.13% (7.90 mV)
     - 1.20% (8.43 mV)
     - column store bank 1, (73.9, 90.1) um
   * - ``ir-cal``
     - ``flow-13`` final
     - 1.13% (7.90 mV)
     - 1.20% (8.43 mV)
     - the same
   * - ``ir-place``
     - ``flow-13`` placed
     - 1.12% (7.84 mV)
     - 1.20% (8.37 mV)
     - the same

The placed database reads within 0.06 mV of the final one, so the grid can
be sized before routing.

Why the hand calculation was low
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first sizing of this grid was a hand calculation on uniform load at
the requirements' 60 mW. Scaled to the measured power it gave 0.55% at the
column store, half of what was measured. It assumed that the levels from
M6 upwards spread the column's current over the neighbouring straps. The
currents of sign-off's solve show that they do not. Over bank 1, the
column's current enters the two M7 straps of each net that cross it (at x
of 69.6 and 75.0 um for VDD), and the strap at 75.0 um carries 1.5 mA away
from the feed point at y = 86.1 um. Between two feed points 20 um apart,
M7 alone drops 4.3 mV of the 7.9 mV. The rest lies in V6, M6, the two-cut
V5 arrays from the macro grid's M5 to M6, and the macro grid.

Column reinforcement
--------------------

For a strap that is fed at both ends of a span L and loaded evenly with a
current i per micron, the worst drop is i r L^2 / 8. With the feed points
fixed at 20 um, the M7 drop over the column falls with the number of
straps that share the column's current. With 4.3 mV of M7 drop at a pitch
of 5.4 um, a pitch of 2.7 um should leave about 2.2 mV and 1.8 um about
1.4 mV, if the rest of the path stayed the same. The analysis on the
placed database of ``flow-13`` gave the following. Each trial rebuilt the
grid on that placement with the grid taken off, wrote its own feed points
with ``flow/scripts/power_sources.tcl`` and ran the check.

.. list-table::
   :header-rows: 1

   * - Trial
     - M7 over the column store
     - Feed points (VDD, VSS)
     - VDD
     - VSS
   * - ``ir-place``
     - 5.4 um (the ``flow-13`` grid)
     - 636, 594
     - 1.12% (7.84 mV)
     - 1.20% (8.37 mV)
   * - ``ir-col-A``
     - 2.7 um in the register files' macro grid
     - 630, 594
     - 1.21% (8.46 mV)
     - 1.18% (8.26 mV)
   * - ``ir-col-D``
     - 2.7 um, one more core pair per 5.4 um
     - 672, 627
     - 0.93% (6.52 mV)
     - 0.99% (6.91 mV)
   * - ``ir-col-E``
     - 1.8 um, two more core pairs per 5.4 um
     - 708, 660
     - 0.85% (5.96 mV)
     - 0.87% (6.10 mV)
   * - ``ir-col-F``
     - 1.8 um, the grid of ``flow/scripts/pdn.tcl``
     - 708, 660
     - 0.85% (5.96 mV)
     - 0.87% (6.10 mV)

Straps in the macro grid made the drop worse, in ``ir-col-A`` and in two
variants of it, ``ir-col-B`` with ``pdngen -skip_trim`` (1.20% and 1.18%)
and ``ir-col-C`` with ``-grid_over_boundary`` and ``-extend_to_boundary``
(1.21% and 1.18%). The tool ends such straps at each macro's supply pins and
takes the core grid's M7 out of the whole column with its halo, so the M7
straps over the column are cut at every gap between the banks and lose the
feed points there. Core-grid pairs limited by ``-number_of_straps`` stay
whole and keep their feed points.

The core-grid pairs gained about two thirds of the estimate above (1.9 mV
on VDD at 1.8 um). The new solves were not split by level again, so how
the rest of the drop shifted is not known.

The grid uses the 1.8 um pitch (``ir-col-E``), which leaves 0.13% of the
1.0% share. The 2.7 um pitch met the limit by 0.01% only, and the step from
2.7 to 1.8 um gained 0.8 mV on VSS against 1.5 mV for the step before, so a
finer M7 pitch would buy little more. The M7 straps take about 60% of the
M7 tracks over a band 17 um wide and 20% elsewhere, as before. Nothing was
added on M5 or M6. If the power at the column store grows in a later run,
the next place to look is the two-cut V5 arrays between the macro grid's
M5 and the core grid's M6, which carried up to 0.85 mA each over bank 1 in
sign-off's solve of ``flow-13``.

M1 to M2 via arrays
-------------------

The rail connection puts one long V1 array on each pair of M1 and M2
rails. The grid of ``flow-13`` holds these cuts:

.. list-table::
   :header-rows: 1

   * - Via layer
     - VDD cuts
     - VSS cuts
   * - V1 (M1 to M2 rails)
     - 3,078,201
     - 3,087,610
   * - V2
     - 62,718
     - 62,886
   * - V3
     - 41,812
     - 41,924
   * - V4
     - 46,188
     - 46,332
   * - V5
     - 4,914
     - 4,942
   * - V6
     - 63,812
     - 65,016

The column straps of the new grid add 7,224 V6 cuts to each net. V1
holds 93% of the grid's 6.6 million cuts, one every 36 nm along 110,800 um
of rail for each net. A cell draws its current from the M1 rail
(70 ohm/um), so a sparser V1 array adds drop along M1 between two cuts.
The worst drop of each rail lies at an SRAM and does not see it. The trials below rebuilt the grid of ``ir-col-E`` with
``-cut_pitch`` on the M1 to M2 connection. The worst standard cell is
given beside the worst instance, which is the column store's bank 2 on
VDD and bank 1 on VSS in each trial.

.. list-table::
   :header-rows: 1

   * - Trial
     - V1 cut pitch (um)
     - V1 cuts (VDD + VSS)
     - Worst, VDD and VSS
     - Worst standard cell, VDD and VSS
     - Average drop, VDD
   * - ``ir-col-E``
     - 0.036 (tool default)
     - 6,165,811
     - 0.85%, 0.87%
     - 4.84 mV, 4.60 mV
     - 0.66 mV
   * - ``ir-v1-054``
     - 0.54
     - 411,983
     - 0.85%, 0.87%
     - 5.29 mV, 4.91 mV
     - 0.69 mV
   * - ``ir-v1-108``
     - 1.08
     - 206,564
     - 0.85%, 0.87%
     - 5.90 mV, 5.32 mV
     - 0.71 mV

A pitch of 0.54 um leaves 7% of the V1 cuts and costs the worst standard
cell 0.45 mV, with the rails' worst unchanged. At 1.08 um the worst
standard cell comes within 0.06 mV of the SRAM. ``flow/scripts/pdn.tcl``
keeps the default array until the router's memory has been measured with
a sparser one.

What was not checked
--------------------

The analysis runs at the power of ``flow-13``. A run with a different
tree or netlist changes the standard cells' power, and the check then
holds only as well as the scaled table does. The drop of the reinforced
grid on a routed database has not been measured: sign-off's ``ir`` check
after the next full run does that. The extra M7 straps have not been
routed, so their cost in M7 tracks over the column store is an estimate
from their widths. The grid's DRC at the new straps (V6 arrays at 78 nm,
0.356 um between neighbouring straps) is checked only by that run's
sign-off.

Rail feeds at the SRAM halos
----------------------------

Run ``flow-15`` gave 1.08% on VDD and 1.26% on VSS at sign-off, both at
BUFx24 delay buffers of the ``clk`` tree, not at the column store. Sign-off's
solve of that run (``ir/VSS.voltage.csv``) and the routed database's
special wires show two causes.

* VSS: along the row at y = 148.50 um the drop rose from 1 mV at x = 10 um
  to 8.84 mV at x = 17.6 um and fell back to 0.5 mV at x = 60 um. That row
  lies on the edge of the 2 um halos above the port buffer's banks 1 and 3
  (x from 17.4 to 51.4 um, top at 146.50 um). The core grid's M5 straps of
  VSS over those banks start at y = 149.017 um, because the macro grid's
  halo trims them and pdngen leaves out a V2 to V4 stack whose pad would
  reach 13 nm into the halo, so the VSS rail at 148.50 um had no stack
  from x = 12.2 to 55 um. A scan of every M2 rail of both nets on
  ``flow-15``'s route found this one rail with a point more than 5.4 um
  (one strap pitch) from a V2: 21.6 um. Every other rail has a V2 within
  3.16 um of each point.
* VDD, and the next VSS points: the worst cells sat at the west ends of
  rows beside the column store's halo (x = 80.08 um), 2.4 um from the
  row's first stack, with nothing to feed the rail from the other side.
  Four BUFx24 delay buffers of about 19 uW each stand there one above the
  other (``delaybuf_127`` to ``delaybuf_130`` at y = 72.90 to 73.71 um, and
  two more such chains further up the column), on top of the column's own
  5.9 mV.

``flow/scripts/rail_feed.tcl`` mends both in the ECO stage: it adds the
missing stacks (a copy of the strap's next stack one rail pitch over, with
the strap extended across the rail by the same 23 nm overhang), stops the
stage if any rail is still left with a point over 5.4 um from a V2, and
moves every clock buffer of drive 12 or more that sits between a rail's
end at an SRAM halo and the rail's first stack, more than 0.5 um from it,
into the nearest free gap of its row past that stack. Rails that end at
the core's edge are left, since the drop there is low.

Two trials ran ``flow/scripts/ir_check.tcl`` on ``flow-15``'s final
database with the steps applied in a scratch session (fillers removed,
moved cells legalized with every other cell locked), with that run's
sign-off power table and feed points:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - VDD
     - VSS
     - Worst instance
   * - sign-off, check ``ir``
     - none (run ``flow-15``)
     - 1.08% (7.54 mV)
     - 1.26% (8.84 mV)
     - ``delaybuf_130_clk``, ``delaybuf_85_clk``
   * - ``ir-feed``
     - 7 stacks added on the VSS rail at y = 148.50 um
     - 1.08% (7.55 mV)
     - 1.09% (7.61 mV)
     - ``delaybuf_130_clk``, ``delaybuf_67_clk`` (x = 81.0 um)
   * - ``ir-feed-move``
     - the stacks, and 129 clock buffers moved (121 BUFx24, 1 BUFx24 in
       LVT, 7 BUFx12f); 14 found no gap and stayed
     - 0.89% (6.24 mV)
     - 0.94% (6.61 mV)
     - ``clkbuf_1_1__f__197167__copy_6`` at (122.5, 86.9) um, on both

The stacks alone mend the VSS row and leave the row ends. With the moves,
the worst point is a group of BUFx24 clock-gate branches in the open core,
and the column store's banks read 6.1 mV on VSS. The moves shifted cells
by up to 8 um in legalization. In a first version of ``ir-feed-move`` the
moved cells were left to the legalizer at their target, which put each
one back in the place it had left; the script now finds the free gap
itself. These trials hold at ``flow-15``'s power; the next full run's
sign-off measures the result on its own route.

Trial ir-slide
~~~~~~~~~~~~~~

Run ``flow-17`` bounded the moves to 3 um, after ``flow-16``'s unbounded
moves had carried clock buffers up to 141 um (``eco.rst``); with the
bound, 7 buffers moved. Trial ``ir-slide`` tried the next step on
``flow-15``'s routed database (the ECO's input, fillers removed): where no
gap lies within 3 um, the buffer slides past the stack and the cells
between shift the other way by its width. 123 buffers slid, 7 moved into
gaps and 15 stayed; 293 cells shifted, none by more than 3.24 um. With the
7 VSS stacks and ``flow-17``'s sign-off power table, the check read 1.02%
(7.15 mV) on VDD at ``clktrim_559`` (80.51, 73.17 um) and 1.08% (7.56 mV)
on VSS at ``clktrim_511`` (80.51, 130.14 um). The BUFx24 chains were off
the rail ends, and the worst points were now the clock trim cells
(``HB2xp67``) and leaf buffers (``clkbuf_leaf_13_clk``,
``clkbuf_leaf_25_clk``) that the tree builder put beside them at the
same row starts. The step takes only buffers of drive 12 or more, so it
leaves the trim cells; the two leaf buffers are ``BUFx12f`` and were not
taken either, for a reason not yet traced (the step also requires the
buffer's input net to be marked as a clock net in the database). The ECO stage carries the slide from commit
``ad0b434`` on; it has not run in a full run yet, and it does not bring
the drop under 1.0% on its own.

Trial ir-clock-cells
~~~~~~~~~~~~~~~~~~~~

Run ``flow-18`` began from an empty build folder, so no routed database
and no sign-off power table of an earlier run was at hand. Trial
``ir-clock-cells`` therefore ran on ``flow-18``'s tree-stage database
(``cts.odb``, commit ``1ceb476``) with a power table of its own:

- ``flow/trials/activity_power.tcl`` annotated every cell output with the
  transition density and duty of sign-off's workload simulation (the
  ``activity.tcl`` that a ``signoff run --only power,ir`` on the tree
  builder's database, with the feeds added, wrote before its extraction
  stopped on the unrouted nets) and wrote each instance's power at the
  slow corner on placement parasitics: 138.1 mW in all, 40.5 mW of it in
  the SRAMs (sign-off read 144.8 mW on ``flow-15``'s routed netlist). A
  first table from the timer's default activity put the worst drop at
  datapath cells at (188.6, 17.0) um, 1.77%, unlike any sign-off run, and
  was not used.
- ``flow/trials/rail_moves.tcl`` applied the ECO's rail feeds and, where
  named, the clock-cell moves, legalized only the moved cells, and
  ``flow/scripts/ir_check.tcl`` read the drop with sign-off's feed points.

.. list-table::
   :header-rows: 1

   * - Trial database
     - Change
     - VDD
     - VSS
     - Worst instance
   * - ``cts_m0``
     - the feeds alone (28 VSS shapes)
     - 1.07% (7.49 mV)
     - 1.13% (7.92 mV)
     - ``delaybuf_130_clk`` (81.0, 73.17 um), ``delaybuf_142_clk``
       (14.42, 103.14 um)
   * - ``cts_m1``
     - the feeds, and every clock-tree cell moved within 3 um
     - 0.92% (6.46 mV)
     - 0.97% (6.77 mV)
     - ``clkbuf_leaf_8_clk`` (14.74, 102.33 um),
       ``clkbuf_1_1__f__197167__copy_6`` (122.47, 86.94 um)
   * - ``cts_mm4.0``
     - the same within 4 um
     - 0.90% (6.29 mV)
     - 0.97% (6.77 mV)
     - ``clkbuf_1_1__f__197167__copy_6`` on both
   * - ``cts_mm5.0``
     - the same within 5 um
     - 0.90% (6.29 mV)
     - 0.97% (6.77 mV)
     - as within 4 um

The feeds-alone trial reproduces sign-off's two hot spots of runs
``flow-15`` and ``flow-17`` at the same cells, within 0.01 points on VDD
and 0.03 points (high) on VSS, so the table serves for comparing changes.
The clock-tree cells are now traced from the ``clk`` and ``cfg_clk``
ports through buffers, inverters, delay cells and clock gates
(``clock_tree_cells`` in ``rail_feed.tcl``), 6,644 on the tree as built,
so that the leaf buffers and trim cells beside the BUFx24 chains move too;
that tracing does not depend on the nets' signal type, which had left the
two leaf buffers of trial ``ir-slide``. Within 3 um, 26 cells could not
pass their stack: the rows at the west strip (x < 15.3 um) and at the
column store's east edge hold several BUFx24 clock buffers side by side,
and sliding past two of them takes more than 3 um. Within 4 um, 3 stayed,
and 683 cells moved in all (clock-tree cells and the cells that shift
beside them), none by more than 4.0 um. The ECO takes 4 um from commit
``bd4fac6`` on.

The worst point on both rails is then the group of BUFx24 clock-gate
branches at (117 to 123, 86.7 to 86.9) um in the open core, as in trial
``ir-feed-move``: eight BUFx24 within 6 um of one VSS rail, between two
stacks 5.4 um apart, with a regular grid around them (V5 every 5.4 um on
each M5 strap, M6 every 5.4 um). The drop along that rail falls from
0.97% at the group to 0.44% at the next stack east, so it is the group's
own current, and the margin is 0.03 points on VSS. Spreading such groups
over more rail segments is the next step if sign-off reads over 1.0%
there; it has not been tried.
