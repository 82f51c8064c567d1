Run flow-18
===========

Run ``flow-18`` started ``make flow-route`` at commit ``1ceb476`` in an
empty build folder at 07:24 UTC, on the RTL ``03ebb78ce729``, and then
``make signoff SIGNOFF_ARGS="--record -j 12"`` at commit ``bd4fac6``, which
changed only the ECO stage's scripts (``rail_feed.tcl`` and ``eco.tcl``), so
that every stage up to the route kept its content key and was not built
again. The ECO's detailed reroute stopped with an error, and no database
after the route, no GDS and no sign-off came out of the run. Every figure
below is from the stage logs of this run.

Stages
------

Times are wall-clock on this machine, with the thread counts of
``flow/flow.mk``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (UTC)
     - Figures
   * - synthesis to the stitched placement
     - 07:24 to 07:38
     - as ``flow-15``
   * - tree (``cts.tcl``)
     - 07:38 to 07:46
     - ``clk`` trim groups 382.2 to 412.0 ps, mean 392.3 ps at SS;
       ``cfg_clk`` 8.9 ps behind ``clk`` after 7 delay buffers; 2,337
       trunk nets; port registers within 23.5 ps of the mean at TT
   * - repair on the tree (``cts_repair.tcl``)
     - 07:46 to 08:08
     - setup -48.0 ps (TNS -1.33 ns), hold +25.3 ps at SS and +3.0 ps at FF
       in both modes, removal met; 232,125 cells, 10,299 delay cells, SLVT
       9.0%; the same figures as ``flow-15``
   * - global route (``grt.tcl``)
     - 08:08 to 08:21
     - overflow 0 on every layer; 1 clock pin moved for slew; setup
       -65.28 ps, hold -17.97 ps
   * - detailed route (``route.tcl``)
     - 08:21 to 10:05
     - 0 violations after seven passes (43,272, 4,369, 2,728, 56, 7, 7, 0); 1 h 39 min
       14 s, 18 h 4 min of CPU, peak 45.2 GB in the router's report
   * - ECO (``eco.tcl``), repairs
     - 10:06 to 10:27
     - on the route's extraction: ``clk`` skew 53.7 ps, 42.4 ps after 119
       Vt swaps of clock drivers; setup -58.44 ps (TNS -3.33 ns) to +0.07
       ps, hold -8.54 ps to +19.04 ps at SS and +10.04 ps at FF in both
       modes, 2 delay cells of its own; 28 VSS feed shapes; 687 cells moved
       to take clock-tree cells off one-sided rail ends (3 clock-tree cells
       found no place within 4 um); 1,365 cells changed, 2,859 nets
       (1.27%) to reroute over 65.8% of the die
   * - ECO, detailed reroute
     - 10:27 to 11:28
     - 9,474 violations after the first pass, 673 after the second; the
       third stopped at 20% with ``DRT-1231`` (pin
       ``u_ingest.held_sums[349]$_DFFE_PP_/SI`` without an access point)

The chain from an empty folder to the routed database took 2 h 41 min, as
one ``make`` command. With the ECO (about 1 h 30 min in ``flow-17``), the
Vt-swap and final stages (about 20 min) and sign-off (1 h 19 min in
``flow-17``), a run from an empty folder takes about 6 h.

The reroute's stop
------------------

The stage's reroute loop is written to take the pin that ``DRT-1231``
names, remove the wires of its net and route again. The error's message
in Tcl is the code alone, so the loop read the pin's name from the log
file, which did not yet hold the line when the loop read it; the stage
therefore stopped with the error after one attempt. The flop whose pin
lacked access was not among the cells that the rail step moved (checked
by applying the step to the route's database in a scratch session), and
its net was not among the rerouted ones, as in the case that 'signoff help
closing' describes (an ECO's ``detailed_route`` stopping on a pin of a net
that was not touched).

Since commit ``0b19973`` the stage copies the router's output into a
string while it runs (``utl::teeStringBegin``) and reads the pin from
there; a test of the capture in a scratch session found the pin's name in
the string, with the message still in the log. The full reroute with that
change has not run. Each further attempt routes the whole die again,
about an hour, so a run that meets the error once takes about 7 h.

Not run
-------

The Vt-swap stage, the final stage, the GDS, the hand-off views, the
project's own checks of the routed partition and ``signoff run`` did not
run. The record of run ``flow-17`` (``signoff_flow17.rst``) stays the
latest sign-off, and its figures stay in the README.

Second ECO attempt
------------------

``make flow-eco`` ran again at commit ``0b19973`` on the same route, from
11:54 UTC. Its repairs gave the same figures (1,365 cells changed, 2,859
nets to reroute). The reroute met ``DRT-1231`` on the same pin in its
third pass, and this time the stage read the pin from the router's
output, removed the wires of its net (``_006212_``) and routed again. The
second attempt's passes left 10,145, 1,354, 1,103, 696 and then 673
violations, and every later pass up to the router's limit of 64 left 673:
the route did not converge. The detailed route took 1 h 4 min, and the
stage then placed the filler and saved ``eco.odb`` at 14:25 UTC with the
673 violations, since it did not count them (the make command ended
there, after 2 h 33 min). That database is not signed off. The retry
itself works.

The 673 violations
------------------

The router's DRC report of the second attempt (``eco_drc.rpt``) was read
afterwards, with the cell positions of the route's database and of the
saved one compared in a scratch session: 694 cells moved, 159 new and 688
resized. 415 violations are on M2, 159 on M3 and 50 on M4; by type, 212
shorts, 187 end-of-line keep-outs, 122 rechecks, 80 metal spacings, 39
end-of-line spacings and 33 cut spacings. 353 of the violations' net
sources are nets that the ECO did not touch (no pin on a changed cell),
each against a rerouted net or against a moved cell: an ``SDFHx1`` flop
carries M2 pins and obstructions, so a flop shifted along its row lands
on the M2 wires of its neighbours. The rest of the untouched wires that
cause violations cross the new VSS feed stacks at y = 148.5 um (M3 and
M4 shorts at x = 17.5, 22.9, 28.3 and 33.7 um). The count did not change
in the router's last 59 passes. A search of the route's database for untouched
nets with wires within 1 um along the row and 0.3 um across it of a
changed cell on M1 to M3 found 16,733 nets, among them 281 of the 353
sources; the other sources lie farther from any changed cell or at the
feed stacks. Commit ``4157c69`` reroutes such nets too and frees the nets
at the violations left after a route (``flow/README.rst``).
