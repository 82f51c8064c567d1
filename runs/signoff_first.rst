First sign-off of the routed partition
======================================

Run ``flow-13`` (``route_first.rst``) was taken from its routed database
through ``make signoff SIGNOFF_ARGS=--record``: the final database, netlist,
DEF and SPEF (``final.tcl``), the GDS, the timing views of each corner in a
session of its own, the project's own checks of the routed partition, and
``signoff run signoff/quoll_svd.toml -j 4 --record`` beside them. The
partition is one level, so its timing here is the flat timing. Every stage
up to the routed database was built in the same empty build folder by
``make flow-grt`` and ``make flow-route`` before it; ``make signoff`` then
found those stages current by their content keys and built the rest.

The first attempt stopped at the GDS: the flow's merge writes its log
through ``tee`` into a folder that only an earlier run had made::

   tee: /work/main/build/flow/orfs/logs/asap7/quoll_svd/final/6_1_merge.log: No such file or directory
   make: *** [flow/flow.mk:298: build/flow/final.gds] Error 2

``flow.mk`` now makes that folder before the merge, and the second attempt
ran to the end.

Timing of the final database
----------------------------

``final.tcl`` on the extracted parasitics, both corners in one session
(``build/flow/reports/final_*.rpt``)::

   worst slack max -42.78
   tns max -2652.11
   worst slack min -106.64
   tns min -31839.09
   Design area 32994 um^2 50% utilization.

Sign-off, one corner and one mode at a time, gives the same setup figure
and puts the worst hold at the slow corner, where the gated and ungated
registers' clock arrivals lie furthest apart.

ECO stage on the routed database
--------------------------------

``make flow-eco`` ran beside the sign-off, on the routed database of
``flow-13``. Its first version read the extracted SPEF for its repairs and
stopped at once::

   [ERROR EST-0104] inconsistent parasitics state

Three probes in scratch sessions on ``route.odb`` found that
``repair_timing`` stops the same way after ``read_spef`` and after
``estimate_parasitics -global_routing`` (with or without
``global_route -start_incremental``), and runs after
``estimate_parasitics -placement``. ``eco.tcl`` now repairs on placement
parasitics, as the tree stage does, leaves the extracted timing to
``final.tcl``, and also reroutes the nets of any cell whose pins changed
nets. With the four delay cells freed, its repairs gave::

   before the ECO
   worst slack max -50.92
   tns max -100.59
   worst slack min -115.13
   tns min -33320.68
   [INFO RSZ-0046] Found 4057 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   ECO hold repair 1: worst hold slack -18.82
   [INFO RSZ-0032] Inserted 2 hold buffers.
   ECO hold repair 2: worst hold slack 10.00
   [INFO RSZ-0051] Resized 7 instances: 6 up, 0 up match, 0 down, 1 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   ECO: 13953 cells added, resized or moved, 0 removed, 22158 nets to reroute

These are placement-parasitic figures, not signed off. The 13,953 changed
cells are close to the 13,577 hold buffers of the tree stage, which
suggests that the hold repair swapped most of them for delay cells; its
log does not say so. The ECO's detailed route then took every window of
the die again: after pin access (7 min 46 s) its first pass held 33 GB
resident, and with the sign-off's processes beside it the 40 GB swap file
filled. The ECO was stopped 25 minutes into that pass so that the sign-off
could finish, and ``final.tcl`` still reads the routed database of
``route.tcl``. The ECO needs the machine to itself: about as long as the
first route.
