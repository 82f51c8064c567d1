Timing ECO on extracted parasitics
==================================

The ECO stage (``flow/scripts/eco.tcl``) repairs the routed partition on
the parasitics extracted from its own wires, in both modes at the slow and
fast corners, and routes again only the nets that the repair changed.
``final.tcl`` reads its database, so ``make signoff`` includes it.

Run flow-14
-----------

``make flow-eco`` ran the stage on the route of run ``flow-14`` (ECO run
``eco-14``), on twelve threads, alone on the machine. Slack in ps; the columns before and after the repair are the
stage's own timing (the route's extraction for every net that the repair
left alone, placement parasitics for the 578 nets that it changed).

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup before
     - Hold before
     - Setup after the repair
     - Hold after the repair
   * - slow, ``func``
     - -60.84 (TNS -3.48 ns)
     - -34.60
     - +1.98
     - +20.24
   * - fast, ``func``
     - +169.65
     - -12.93
     - +169.65
     - +3.86
   * - slow, ``scan_shift`` (flow constraints)
     - +1,421.11
     - -34.60 (removal +124.82)
     - +1,413.46
     - +20.24 (removal +124.82)
   * - fast, ``scan_shift`` (flow constraints)
     - +1,626.14
     - -12.93 (removal +54.27)
     - +1,620.70
     - +3.86 (removal +54.27)

The steps, from the log (``build/flow/logs/eco.log``):

- ``repair_design`` with 10% margins: 5 buffers on 6 nets with slew over
  the limit.
- Five ``scan_in`` ports met their chain's first flop with no buffer
  (the stitching joins them after placement has buffered the other
  ports), and got a ``BUFx4f`` each. With these and the slew repair, hold
  at the slow corner rose from -34.60 to -5.05 ps before any delay cell
  was placed.
- Setup repair with a 5 ps margin: 173 cells resized (84 of them to
  SLVT), 25 buffers added and 10 removed, WNS -60.84 to +5.03 ps. The
  worst path had run from ``u_ingest.close_count[3]`` through a 98 ps
  ``HB4xp67`` delay cell that the hold repair on the trees had put on its
  only load, to the enables of the 32 copies of clock gate ``_382620_``.
- Hold repair in both modes with a 10 ps margin: 49 ``HB4xp67`` cells,
  68 endpoints below the margin; one stays at +3.86 ps at the fast corner
  (``u_ingest.beat_valid``), which the second call could not raise
  (``RSZ-0064``). Setup fell to -3.88 ps.
- A second setup repair without buffer removal: +1.98 ps.
- 259 cells changed (86 added, 163 resized, 10 removed, none of the
  224,708 locked cells moved); the largest move in detailed placement was
  5.5 um. 578 of 224,190 nets are routed again; their pins span 365 of
  the die's 696 tiles of 10 um.
- The wire capacitance of 417 sampled nets that the repair left alone
  equals their extraction after the repair.

Time and memory of run eco-14
-----------------------------

On twelve threads, alone on the machine; times from the log's stamps.

.. list-table::
   :header-rows: 1

   * - Step
     - Elapsed
   * - Extraction in a session of its own
     - 1 min 8 s
   * - Liberty, database, four SPEF reads per SPEF pass, both SDCs
     - 7 min 36 s
   * - Port buffers and ``repair_design``
     - 1 min 52 s
   * - Setup repair, hold repair, second setup repair
     - 5 min 37 s
   * - Detailed placement, counts, global route of the whole design
     - 44 s
   * - Detailed route: four passes, 3,573, 128, 43 and 0 violations
     - 1 h 3 min 21 s
   * - Check that every net is routed, timing of the four corners
     - 5 min 13 s
   * - Fill and save
     - 32 s
   * - Whole stage
     - 1 h 26 min

The detailed router worked over the whole die in its first two passes
(about 30 minutes each, as long as the first pass of the original route),
although only 578 nets lacked wires. Its peak was 47.6 GB in the router's
own report, with the session's timing data (Liberty of both corners and
the four corners' parasitics) still loaded; about 10 GB went out to the
swap file, and the machine's memory was full through both passes. Running
the reroute in a session of its own, which loads no timing data, is the
next step for the stage's memory.

The estimator's source on a routed database
-------------------------------------------

On this route the stage as it stood stopped in its setup repair with
``[ERROR RSZ-0074] Failed to build tree from global routes for pin
'_199822_/Y' and net '_140965_' ... found route to 1 pins, expected 10``.
``repair_timing`` in this build calls ``est::set_parasitics_src
detailed_routing`` whenever ``design_is_routed`` holds, and the resizer
then builds each net that it changes from the global router's routes.
Probes in a scratch session on the same database, each timing
``rsz::rebuffer_net _199822_/Y``:

.. list-table::
   :header-rows: 1

   * - Source of the changed net's parasitics
     - Global routes
     - Result
   * - ``detailed_routing``
     - read back from the database's guides
     - ``RSZ-0074``, as in the stage
   * - ``detailed_routing``
     - a fresh ``global_route`` in the session
     - ``RSZ-0074``
   * - ``placement``
     - read back from the guides
     - 2 buffers inserted; every other net keeps its SPEF (slack and
       unannotated drivers unchanged)

The guides of net ``_140965_``, listed from the database, lie over the
tiles of its pins; why the resizer's walk reaches only one of them was not
traced further. The stage
now sets the source to ``placement`` and calls ``repair_timing`` with
``design_is_routed`` answering no for that call alone. With the global
router following the repair (``global_route -start_incremental``), the
next attempt stopped in the first setup pass with ``GRT-0703`` (no segment
of a route reaches a pin's position), raised by the router's own update of
a changed net; the router therefore no longer follows the repair, and the
whole design is routed globally again after it (24 s), so that new nets get
guides.

Run flow-13: parasitics and EST-0104
------------------------------------

The first version of the stage estimated placement parasitics while loading
the database, extracted, read the SPEF and then called ``repair_timing``,
which stopped with ``[ERROR EST-0104] inconsistent parasitics state``. In
OpenROAD's source the estimator raises it when a repair opens its
incremental update while nets that earlier database edits marked invalid
still wait for parasitics, and the estimator watches the database only from
its first use. The source that was read may differ from this build in
detail. A session that never estimates keeps the extracted parasitics of
every net that the repair leaves alone, and its repairs ran to the end.
``repair_timing`` itself switches the estimator to the routed design (it
calls ``est::set_parasitics_src detailed_routing`` when
``design_is_routed`` holds), so the nets that it changes get parasitics
from their incremental global routes. This build has no documented command
that sets the source, and no incremental mode other than ``global_route
-start_incremental``.

Three probes on the same database added one ``estimate_parasitics
-placement`` to the stage's session, after the SDC, and read the SPEF again
after it. Each then called ``repair_timing -setup``:

.. list-table::
   :header-rows: 1

   * - Probe
     - Fillers
     - ``global_route -start_incremental``
     - Result
   * - ``probe-estimate``
     - removed
     - called
     - ``EST-0104`` in the first setup pass
   * - ``probe-fillers``
     - removed
     - not called
     - ``EST-0104`` in the first setup pass
   * - ``probe-kept``
     - kept
     - not called
     - crash (``Signal 11`` in ``grt::GlobalRouter::addDirtyNet``, from a resize)

The first differs from the stage only in the estimate::

   [INFO RSZ-0099] Repairing 201 out of 201 (100.00%) violating endpoints...
   [ERROR EST-0104] inconsistent parasitics state

With the source set to the routed design ahead of ``repair_design``
(``est::set_parasitics_src detailed_routing``, trial ``eco-B``),
``repair_design`` stopped on a net whose global route reached only one of
its pins (``RSZ-0074``). The stage therefore runs ``repair_design`` first,
with no estimator source, and the two buffers that it placed in trial
``eco-D`` have no wire parasitics until they are routed.

The stage extracts the routed database in an openroad session of its own,
with the rules of ``final.tcl``, and reads the SPEF for each corner before
the SDC and again after it, as sign-off does. On ``flow-13`` that SPEF
equals sign-off's ``SS.spef`` after its three-line header (``cmp``), and the
slack before the repair equals sign-off's.

Trial eco-D
-----------

Trial ``eco-D`` ran ``eco.tcl`` with ``ECO_NO_ROUTE=1`` on a copy of
``build/flow/route.odb`` of run ``flow-13``, on four threads, in
``/var/cache/quoll_trials/eco``. It stops after the global reroute and
saves nothing. Trial ``eco-C`` before it, and trial ``eco-E`` on the
script as it now stands (12 min 13 s), gave the same figures to the digit.

.. list-table::
   :header-rows: 1

   * - Figure (functional mode)
     - Sign-off of ``flow-13``
     - ECO, before the repair
     - ECO, after the repair
   * - Setup WNS, slow corner (ps)
     - -42.8
     - -42.78
     - +0.40
   * - Setup TNS, slow corner (ns)
     - -2.65
     - -2.652
     - 0
   * - Setup WNS, fast corner (ps)
     - +142.8
     - +142.74
     - +142.74
   * - Hold WNS, slow corner (ps)
     - -106.6
     - -106.64
     - -9.72
   * - Hold WNS, fast corner (ps)
     - -90.9
     - -90.89
     - -2.60
   * - Hold TNS, fast corner (ns)
     -
     - -30.74
     - -0.003

The repairs, from the log::

   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   [INFO RSZ-0051] Resized 187 instances: 76 up, 0 up match, 0 down, 111 VT
   [INFO RSZ-0032] Inserted 2753 hold buffers.
   ECO hold repair 1: worst hold slack -9.72
   ECO hold repair 2: worst hold slack -9.72

The hold repair found 4,677 endpoints below its 10 ps margin. The block
then held 5,074 new ``HB4xp67`` cells named ``hold*``, which is more than
the 2,753 that ``RSZ-0032`` counts. The two endpoints left are the first
flops of scan chains 11 and 10, driven straight from ``scan_in[11]`` and
``scan_in[10]`` with no cell between port and pin, so the hold repair has
nowhere to put a delay cell::

   70.28  424.10 v scan_in[11] (in)
    0.00  424.10 v u_selection.u_result_buffer.u_energy.g_element[2].square_carry[23]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   ...
           -9.72   slack (VIOLATED)

A buffer at each data port would give the hold repair a place for a delay
cell there.

What is rerouted
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial ``eco-D``
   * - Cells locked during detailed placement
     - 222,725
   * - Cells added, resized, moved, removed
     - 5,076, 157, 0, 0
   * - Nets whose wires are destroyed
     - 10,301 of 227,531 (4.5%)
   * - 10 um tiles that those nets' pins span
     - 545 of 696 (78.3% of the die)
   * - Largest move in detailed placement
     - 8.2 um

Only the new and resized cells moved (5,233 cells in the placer's
summary). The hold cells lie on shift paths all over the die, so the
changed nets are few but spread out, and the detailed reroute must visit
most of the die.

Time and memory
---------------

On four threads, with other sessions sharing the machine:

.. list-table::
   :header-rows: 1

   * - Step
     - Elapsed
   * - Liberty, then extraction in a session of its own
     - 1 min 15 s
   * - Database, two SPEF reads per corner, SDC
     - 3 min 26 s
   * - ``repair_design``
     - 1 min 30 s
   * - Setup repair
     - 1 min 15 s
   * - Hold repair, two calls
     - 2 min 40 s
   * - Detailed placement, counts, global reroute
     - 20 s
   * - Whole run to the stop
     - 10 min 31 s, 8.6 GB peak resident (``VmHWM``)

After the reroute
-----------------

Sign-off of the result (run ``flow-14``, ``signoff_flow14.rst``) reads
setup -19.7 ps at SS and hold -15.4 ps at SS, -5.2 ps at TT and -0.9 ps at
FF in the functional mode, against +1.98 and +3.86 ps in the stage. The
worst hold path is ``scan_in[11]`` through its new port buffer straight to
the ``SI`` of ``u_angle_unit.held_tag[1]``: the stage timed the buffer's
long output net on placement parasitics, and the route gives it less
delay, so the hold repair saw it above its margin and placed no delay
cell. The worst setup path ends at
``u_pair_engine1.u_reduction.cross_lower[3][12]`` through nets that the
repair did not change. The detailed router reworks the whole die in its
first two passes, so nets near the changed ones can move.

A second round of the same repair on the new extraction would start from
these few paths, but each round costs an hour of detailed routing on this
die. The fixes taken forward instead move the causes ahead of routing:
``scan_in`` ports are buffered in the tree stage's repair, before its hold
repair, so no port net is left for the ECO to judge on placement
parasitics.

Not run or not checked
----------------------

- A second ECO round on the rerouted result.
- The stage times the slow and fast corners only; sign-off's typical
  corner (-5.2 ps of hold) is not loaded in the flow.
- Whether the guides read back from the database form loops, as the
  ``RSZ-0074`` walk suggests, was not checked.
- The electrical report of the stage lists 871 pins over the slew limit,
  867 of them the test enables of copied clock gates, which the repair
  leaves alone because case analysis holds them constant
  (``test_enable_slew.rst``); the stage does not stop on them.
- The ``DRT-1231`` retry and the skip of the reroute when nothing changed
  have not run.
- The session reports 1,821 drivers without parasitics on the route of
  ``flow-14``: 1,717 dummy loads of the clock tree, 68 unused SRAM
  outputs, 22 unused AXI4-Lite inputs, and 11 delay buffers and 3 leaf
  buffers of the clock tree whose outputs have no wire. The last 14 were
  not traced.

Of the items that the first version left open on ``flow-13``, the reroute,
its time and memory, removal in ``scan_shift`` (now timed and repaired in
both modes) and the drivers without parasitics are settled above; hold at
the typical corner and the extraction session's peak memory are not.

Run flow-15
-----------

The stage ran in ``make signoff`` on the route of run ``flow-15`` (ECO run
``eco-15``), on twelve threads, alone on the machine. Two things changed
since ``eco-14``: the setup repairs keep 22 ps of margin (the gap between
``eco-14``'s +2.0 ps and its sign-off's -19.7 ps), and the clock tuning of
``clock_tuning.rst`` runs on the extraction before the repairs. Slack in ps
at the slow corner, from the stage's log:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS
     - Setup TNS
     - Hold (both modes)
     - Hold at the fast corner
   * - the route's extraction
     - -62.21
     - -3,396.35
     - -9.91
     - -4.42
   * - after the clock tuning (53.2 to 41.6 ps of skew, 114 swaps)
     - -62.21
     - -3,390.01
     - -9.91
     - -4.42
   * - after the setup repair (544 endpoints; 723 cells resized, 540 of
       them to SLVT, 50 buffers added and 5 removed)
     - +13.10
     - 0
     - -9.91
     - -4.42
   * - after the hold repair (56 ``HB4xp67`` cells)
     - -1.98
     - -1.98
     - -9.91
     - -0.15
   * - after the second setup repair
     - -1.98
     - -1.98
     - -9.91
     - -0.15

- The setup repair stopped at +13.10 ps, short of its 22 ps margin
  (``RSZ-0062``), and the hold repair's cells then took one endpoint to
  -1.98 ps, which the second setup repair did not mend.
- One hold endpoint stayed at -9.91 ps in both modes: ``scan_in[4]``
  through its port buffer ``port_buffer_scan_in_41270`` straight to the
  ``SI`` of ``u_pair_engine1.u_angles.real_angle[58]``, whose clock
  arrives late (398.2 ps, early-derated). The hold repair reported it and
  placed no cell on it (``RSZ-0064``), and its loop stopped after one call
  because the worst slack did not move. Why the repair left that net alone
  was not traced. At the tree stage the same repair had ended at +25.3 ps
  at the slow corner.
- 768 cells changed (109 added, 654 resized, 5 removed, none of the
  224,333 locked cells moved); 1,703 of 224,329 nets (0.76%) are routed
  again, and their pins span 327 of the die's 696 tiles of 10 um (47.0%).
- The wire capacitance of 415 sampled nets that the repair left alone
  equals their extraction after the repair.
- The detailed reroute took 1 h 9 min 43 s in four passes (5,466, 150,
  64 and 0 violations), against 1 h 3 min for ``eco-14``'s 578 nets; its
  first pass again went over the whole die (31 min 48 s). Peak 47.8 GB in
  the router's report. The whole stage ran from 19:54 to 21:26 UTC
  (1 h 32 min).
- The stage's timing after the reroute reads the same as before it
  (setup -1.98 ps, hold -9.91 ps at the slow corner), since it keeps the
  placement parasitics of the changed nets; sign-off reads the new
  extraction (``signoff_flow15.rst``).

Delay cells on endpoints that the hold repair leaves
----------------------------------------------------

``repair_timing -hold`` left run ``flow-15``'s ``scan_in[4]`` path at
-9.91 ps with no cell placed (``RSZ-0064``), and sign-off read -9.4 ps
there. Since then the ECO stage puts a delay cell of its own in front of
each endpoint pin whose worst hold slack over the four corners stays under
the 10 ps margin after the repair (``flow/scripts/hold_cells.tcl``): an
``HB1xp67`` beside the pin, grown to ``HB2``, ``HB3`` and ``HB4`` until the
endpoint reaches the margin or its setup slack would fall under the setup
margin of 22 ps. An endpoint whose setup slack lies within 15 ps of that
margin gets no cell, and a port endpoint is left to the repair.

Trial ``hold-cell`` ran the step in a scratch session on ``flow-15``'s
final database with its SPEF, in the functional mode at the slow and fast
corners, against the same 10 ps target:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Hold before (ps)
     - Hold after (ps)
     - Setup after (ps)
   * - ``u_pair_engine1.u_angles.real_angle[58]$_DFFE_PP_/SI``
     - -8.26
     - +69.77
     - +157.18
   * - ``u_ingest.beat_valid$_SDFF_PP0_/D``
     - +5.74
     - +18.47
     - +278.29
   * - ``u_csr.clear_seen$_DFF_P_/D``
     - +8.79
     - +19.21
     - +573.65
   * - ``u_loader.raw1[70]$_DFFE_PP_/SI``
     - +8.80
     - +29.84
     - +679.45
   * - ``u_angle_unit.tag_delay[17][2]$_DFFE_PP_/D``
     - +9.03
     - +19.28
     - +670.79

Each endpoint took the smallest cell. In that session the new nets have
no parasitics and the old net's extraction now ends at the cell's input,
so the figures after the step are not those of a routed result: the timer
gave the ``HB1xp67`` on the ``scan_in[4]`` path 98.9 ps at the fast
corner, and why it is that slow there was not traced. Sign-off reads the
routed result. The tool appends a number to the cell name that it is
given, so the step takes the cell that drives the pin after the
insertion.

Run flow-16
-----------

Run ``flow-16`` took ``flow-15``'s route (same stage keys up to it) through
the ECO stage with the delay cells and the rail feeds, the rail feeds'
moves not yet bounded. The stage ran from 23:46 to 01:23 UTC (1 h 37 min)
on twelve threads, with a peak of 46.6 GB in its own report.

.. list-table::
   :header-rows: 1

   * - Step (the stage's own timing)
     - Setup WNS (ps)
     - Hold, both modes (ps)
     - Hold at the fast corner (ps)
   * - the route's extraction
     - -62.21
     - -9.91
     - -4.42
   * - after the clock tuning (53.2 to 41.6 ps of skew, 114 swaps)
     - -62.21
     - -9.91
     - -4.42
   * - after the setup repair
     - +13.10
     - -9.91
     - -4.42
   * - after the hold repair (56 ``HB4xp67``; ``RSZ-0064`` on one endpoint)
     - -1.98
     - -9.91
     - -0.15
   * - after the delay cells (two ``HB1xp67``: the ``scan_in[4]`` path from
       -9.91 to +69.18 ps, ``u_ingest.beat_valid`` from +4.97 to +18.05 ps)
     - -1.78
     - +19.10
     - +10.01
   * - after the second setup repair
     - +22.15
     - +19.10
     - +7.41

The rail feeds added 28 shapes on VSS (7 strap extensions and their
stacks on the rail at y = 148.50 um) and none on VDD, and left no rail of
either net with a point over 5.4 um from a V2. They moved 129 clock
buffers. The rows beside the column store were full, so the nearest free
gap past the stack lay far away, and the moves reached 141 um
(``clkbuf_0__197179__copy_4`` 127 um, ``delaybuf_127_clk`` 98 um). The
trial ``ir-feed-move`` had not looked at the distances. 899 cells changed
(111 added, 654 resized, 129 moved, 5 removed), and 1,878 nets (0.84%)
were routed again over 56.9% of the die's tiles; the detailed reroute's
four passes left 7,090, 238, 114 and 0 violations.

The Vt-swap stage then read the reroute's extraction: setup -8.86 ps and
hold -155.04 ps at SS, 212 hold endpoints failing. The worst hold path
ends at ``cs_wr_data2[9]``, whose clock arrived at 601 ps against the
registers' mean of 362 ps: a gated branch of ``clk`` behind the moved
buffers. The run was stopped there, before the final stage and sign-off,
and the moves are now bounded to 3 um (run ``flow-17``).

Run flow-17
-----------

Run ``flow-17`` took ``flow-15``'s route again through the ECO stage,
with the rail feeds' moves bounded to 3 um, then through the Vt-swap
stage, the final stage and the whole sign-off. The ECO stage ran from
01:39 to 03:09 UTC (1 h 30 min) on twelve threads. Up to the second setup
repair its figures equal ``flow-16``'s to the digit (the same table
above): setup +22.15 ps and hold +19.10 ps at SS, +7.41 ps at FF, in the
stage's own timing.

- The rail feeds added the same 28 shapes on VSS. Of the clock buffers at
  one-sided rail ends, 7 found a free gap within 3 um and moved; the rest,
  the chains beside the column store among them, stayed where they were.
- 777 cells changed (111 added, 654 resized, 7 moved, 5 removed), and
  1,716 nets (0.76%) were routed again over 53.0% of the die's tiles. The
  global reroute left no hold endpoint failing, where ``flow-16``'s moves
  had left 922.
- The detailed reroute took 1 h 3 min 31 s in six passes (5,631, 196, 68,
  1, 1 and 0 violations), its first pass over the whole die (30 min), with
  a peak of 47.7 GB in the router's report.
- The ECO's own log file (``build/flow/logs/eco.log``) was overwritten by a
  second ECO that a stale ``make signoff`` started on the changed stage key
  and that was stopped within minutes; the figures here come from the
  session's output in the make log, which the stopped session did not
  write to.

The Vt-swap stage (10 min) extracted the rerouted database and read:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS at SS (ps)
     - Hold at SS, both modes (ps)
     - Hold at FF (ps)
   * - the reroute's extraction
     - +3.24
     - +19.08
     - +8.80
   * - after 84 swaps from LVT to SLVT in one round
     - +10.16
     - +19.08
     - +8.80

No cell was added, removed or moved by the stage. Trial ``vt-A`` had run
the same step before on ``flow-15``'s final database and SPEF, in the
functional mode at both corners, against a target of 8 ps: 43 swaps in
one round took setup from +0.47 to +8.43 ps, with hold unchanged at
-8.26 ps.

Run flow-18
-----------

Run ``flow-18`` ran the ECO at commit ``bd4fac6`` on its own route, built
from an empty build folder (``flow18.rst``), on twelve threads. Its repairs
ran from 10:06 to 10:27 UTC, at up to 13.0 GB, in the stage's own timing
on the route's extraction:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS at SS (ps)
     - Hold at SS, both modes (ps)
     - Hold at FF (ps)
   * - the route's extraction
     - -58.44 (TNS -3.33 ns)
     - -8.54
     - -4.21
   * - after the clock tuning (53.7 to 42.4 ps of skew, 119 swaps)
     - -58.44
     - -8.54
     - -4.21
   * - after the setup repair
     - +14.31
     - -8.54
     - -4.21
   * - after the hold repair
     - -0.14
     - -8.54 (one endpoint)
     - +0.69
   * - after 2 delay cells of its own
     - +0.07
     - +19.04
     - +10.04
   * - after the slew repair and the second setup repair
     - +0.07
     - +19.04
     - +10.04

The rail step added 28 VSS feed shapes and moved 687 cells to take the
clock-tree cells off the one-sided rail ends (trial ``ir-clock-cells``,
``power_grid.rst``); 3 clock-tree cells found no place within 4 um. In all
1,365 cells changed (159 added, 569 resized, 632 moved, 5 removed) and
2,859 nets (1.27%) were to be rerouted over 65.8% of the die, against
1,716 nets in ``flow-17``. The detailed reroute ran from 10:27 to 11:28
UTC: 9,474 violations after its first pass, 673 after its second, and
it stopped at 20% of the third with ``DRT-1231`` on a pin of an untouched
net, which the stage did not retry because it could not read the pin's
name from its log file in time (``flow18.rst``; mended in ``0b19973``,
not run). No ECO database was saved, so the reroute's figures on the
extraction, the Vt-swap stage and the sign-off of these repairs are not
known.
