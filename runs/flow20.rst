Run flow-20
===========

Run ``flow-20`` is the start of the closing run: ``make signoff
SIGNOFF_ARGS="--record -j 12"`` in a fresh clone of commit ``52ba640``
with an empty build folder, on the RTL ``03ebb78ce729``. It reached the
ECO's repairs and did not reach the GDS or sign-off. Every figure below
is from the stage logs of this run and from the resident memory of the
openroad process, sampled every 30 s.

Commit ``52ba640`` makes the route stage a route for the ECO's extraction
only (``-droute_end_iter 1``), since the ECO's reroute routes every net
again. The make command was stopped at 00:57 UTC, once the global-route
stage had saved its database, and started again at commit ``94534d1``,
which changes only the thread count of the detailed route and the ECO in
``flow/flow.mk`` (12 to 15). No stage's content key changed, so the run
went on from the route stage.

Stages
------

The stages ran slower than the same stages of run ``flow-18`` on an
earlier machine of the same kind, with the same figures. Up to the tree
stage a clean-clone run of ``.ci/run`` shared the machine (22:44 to
23:34 UTC).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (UTC)
     - ``flow-18``
     - Figures
   * - synthesis to the stitched placement
     - 22:44 to 23:13 (29 min)
     - 14 min
     - as ``flow-18``
   * - tree (``cts.tcl``)
     - 23:13 to 23:40
     - 8 min
     - 172 delay buffers; ``cfg_clk`` 8.9 ps behind ``clk`` after 7
       delay buffers
   * - repair on the tree (``cts_repair.tcl``)
     - 23:40 to 00:29 (49 min)
     - 22 min
     - setup -48.0 ps (TNS -1.33 ns), hold +25.3 ps at SS and +3.0 ps at FF
       in both modes; 232,125 cells, 10,299 delay cells, SLVT 9.0%; the
       figures of ``flow-18``
   * - global route (``grt.tcl``)
     - 00:29 to 00:57 (27 min)
     - 13 min
     - 683 cells moved off one-sided rail ends and 628 legalized with the
       rest locked, no placement failure; overflow 0 on every layer;
       setup -71.00 ps, hold -18.49 ps; 52% utilization; the figures of
       trial ``grt-rail``
   * - route (``route.tcl``), fifteen threads
     - 00:58 to 03:00 (2 h 2 min)
     - 1 h 44 min, seven passes to 0 violations, twelve threads
     - pin access 6 min 11 s; pass 0: 46 min 35 s, 43,309 violations,
       46.3 GB peak; pass 1: 1 h 5 min 15 s, 4,573 violations, 47.7 GB
       peak in the router's report; no net without wires
   * - ECO repairs (``eco.tcl``), fifteen threads
     - 03:00 to 03:39 (39 min)
     - 21 min
     - on the two-pass route's extraction: ``clk`` skew 51.8 ps, 41.2 ps
       after 169 Vt swaps of clock drivers; setup -40.16 ps (TNS -2.70 ns)
       to -2.79 ps (one endpoint, TNS -0.003 ns), hold +1.67 ps at SS and
       -3.35 ps at FF to +10.35 and +10.03 ps in both modes, no delay cell
       of the stage's own; no feed shape needed; 86 clock-tree cells moved
       off rail ends; 491 cells changed (151 added, 316 resized, 19 moved,
       5 removed), 1,113 nets (0.50%) with changed or moved pins over 57%
       of the die
   * - ECO reroute (``eco_route.tcl``), fifteen threads
     - from 03:39
     - not run in ``flow-18`` as a full reroute
     - global reroute in under a minute; the wires of 223,159 nets removed;
       stopped at 03:41 in the router's pin access, before its first
       pass

The route ran two passes, not one: in this build ``-droute_end_iter 1``
runs passes 0 and 1, and the comment in ``route.tcl`` and its message
("after the first pass") are wrong on that. Pass 1 took longer than pass
0, so the stage cost 65 minutes more than the one pass that was meant.
The script is left as it is until the closing run is through, since any
change to it gives the route a new key and rebuilds it and every stage
after it.

Memory
------

The route's resident memory reached 46.5 GB in the samples, with at most
1.1 GB in swap. At 10% and 20% of pass 0 the router reported 17.1 and
27.4 GB on fifteen threads, against 16.3 and 26.8 GB on twelve in runs
``flow-15`` and ``flow-18``, so three more threads added under 1 GB
(``route_memory.rst``).

The setup repair on this extraction stopped at -2.79 ps, short of its
22 ps margin, while on ``flow-18``'s complete route it reached +0.07 ps
from -58.44 ps. The two-pass route's extraction read 18 ps better setup
and 10 ps better hold at SS than the complete route of ``flow-18`` did,
although this placement carries the rail step's 683 moves, which cost
5.7 ps of setup at global route. So the gap between this extraction and
the reroute's is not known; the Vt-swap stage after the reroute times the reroute's
extraction and swaps LVT cells on every setup path under 10 ps.

Not done
--------

- The ECO's reroute, the Vt-swap and final stages, the GDS, the views
  and sign-off: the reroute was stopped at 03:41 UTC in its pin access,
  since it could not have ended within the working session (a complete
  route has seven passes, and the first two alone took 1 h 52 min here).
  ``eco_repair.odb`` and every database before it stay in the build
  folder under their content keys. No figure of the routed
  partition comes from this run.
- ``route.tcl`` still says "first pass" where it runs two.
