Run flow-19
===========

Run ``flow-19`` took the routed database of run ``flow-18`` through the
split ECO of commit ``4157c69`` (``make flow-eco-repair``, then ``make
flow-eco``), and then ``make signoff SIGNOFF_ARGS="--record -j 12"``. Every
stage up to the route kept the content key that it had in ``flow-18``,
which built them from an empty build folder at commit ``1ceb476``, so none
was built again. Every figure below is from the stage logs of this run,
of trial ``grt-rail`` or of the make run named with it.

ECO repairs (``eco.tcl``)
-------------------------

15:45 to 16:02 UTC, twelve threads. The repairs gave ``flow-18``'s
figures again: setup -58.44 to +0.07 ps, hold -8.54 to +19.04 ps at SS,
2 delay cells of the stage's own, 28 VSS feed shapes, 687 cells moved for
the rail ends, 1,365 cells changed (159 added, 569 resized, 632 moved, 5
removed) and 2,859 nets whose pins changed or moved, over 65.8% of the
die. New in this run: 13,676 untouched nets had wires in the 1,388
changed areas (cells and feed shapes with their margins), so the stage
removed the wires of 16,376 nets in all (7.3% of the 224,379 nets) and
saved ``eco_repair.odb``. The search for crossing wires took about a
minute.

ECO reroute (``eco_route.tcl``)
-------------------------------

From 16:02 UTC, twelve threads. The global reroute took under a minute.
Each detailed route starts with a pass over the whole die, whatever the
number of nets without wires.

.. list-table::
   :header-rows: 1

   * - Route
     - Passes (violations left)
     - End
   * - 1, from 16:03
     - 24,174; 1,134
     - ``DRT-1231`` in the third pass (761 violations at 70%), on pin
       ``SE`` of ``u_selection.u_result_buffer.header[2][24]$_DFFE_PP_``;
       the stage removed the wires of its net, ``net11828``
   * - 2
     - 24,964 (37 min 25 s); 1,892 (42 min 15 s)
     - ``DRT-1231`` in the third pass, on pin ``SI`` of
       ``cs_wr_data3[2]$_DFFE_PP_``; the stage removed the wires of
       ``net2524``
   * - 3, from about 19:08
     - the first pass stood at 19,031 at 90% when the stage was stopped
       at 19:46 UTC
     - stopped, to free the machine for the route of commit ``be4f7db``

Peak memory was 46.9 GB in the router's report. A retry costs about
1 h 25 min (two whole passes and part of a third), so the stage did not
reach its filler, and no ``eco.odb`` came from this run. The sign-off
step that was to follow was cancelled, since it could not have ended
within the session. Whether freeing the crossing nets lets the reroute
reach 0 violations is therefore not known: the second passes (1,134 and
1,892) came out above ``flow-18``'s (673 after five passes), with over
five times as many nets to route, and no route got past its third pass.

The pins without access
-----------------------

The three pins that have stopped an ECO reroute so far (``SI`` of
``u_ingest.held_sums[349]$_DFFE_PP_`` in ``flow-18``, and the two above)
are all ``SE`` or ``SI`` pins of ``SDFHx1`` flops, which carry those pins
on M2. None of the three flops was moved, resized or added by the ECO,
and the nearest changed cell lay 2.5, 6.5 and 9.2 um away (cell positions
of ``flow-18``'s route and ECO databases compared in a scratch session;
the repairs of ``flow-19`` changed the same cells). So the error does not
come from the moves: each time it struck, in the third pass, a net that
the ECO had not touched, as 'signoff help closing' describes for ECO
reroutes. The retry routes the net in the next attempt, so the pin
has access then. What makes the router lose the pin's access point in a
late pass is not known, and the ECO has no way yet to avoid the error
short of the retry.

Rail feeds before routing
-------------------------

Commit ``be4f7db`` moves the rail feeds and the clock-cell moves to the
start of the global-route stage (``grt.tcl``), ahead of the first route,
so that the ECO no longer moves 687 cells on a routed database; the
ECO's own step then finds only what its repairs leave. Trial
``grt-rail`` ran ``grt.tcl`` of that commit on ``flow-18``'s tree-stage
database (eight threads, in a scratch build folder):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``flow-18``'s global route
     - Trial ``grt-rail``
   * - feed shapes, cells moved
     - none (done in the ECO)
     - 28 VSS feed shapes; 683 cells moved, then 628 unlocked cells
       legalized with every other cell locked, no placement failure
   * - overflow
     - 0 on every layer
     - 0 on every layer
   * - setup WNS, TNS (SS, placement-stage report after the route)
     - -65.28 ps, -6.89 ns
     - -71.00 ps, -6.84 ns
   * - hold WNS
     - -17.97 ps
     - -18.49 ps
   * - utilization
     - 52%
     - 52%

The moves cost 5.7 ps of setup at the global route, which the ECO's
repairs on the extraction have to make up (they took ``flow-18``'s route
from -58.44 to +0.07 ps). ``make flow-route`` was started on commit
``be4f7db`` at 19:47 UTC into the build folder, so that the global-route
stage and the route run again with the step. Its global route gave the
trial's figures again (setup -71.00 ps, hold -18.49 ps); the route's
result is not part of this record.

The ECO's reroute after this run
--------------------------------

At this size the router's first pass goes over the whole die whatever
the number of nets to route (37 min here, against 29 min for the first
pass of ``flow-15``'s full route), and the first two passes of an ECO
reroute take about as long as the first two of a full route. The
incremental reroute has not finished in three attempts (``flow-18``:
673 violations left after 64 passes; ``flow-19``: ``DRT-1231`` twice),
while the full route of the same netlist reached 0 violations in seven
passes and 1 h 39 min. Since commit ``e42f1ca``, the ECO's
reroute (``eco_route.tcl``) removes every wire and routes the whole
design again, as the route stage does, with the retry on ``DRT-1231``
kept. That is a departure from an incremental reroute of the changed
nets alone, for the reasons above; it changes the extraction of every
net, so the ECO's setup margin of 22 ps and hold margin of 10 ps, set
from partial reroutes, are not yet shown to cover it. It has not run.
