Quoll-SVD runs
==============

Each row is one run of the flow in ``flow/flow.mk`` (see ``flow/README.rst``)
on the RTL as it stood. The RTL column gives the first twelve hex digits of
the SHA-256 of ``rtl/*.v`` joined in name order, where the run kept a copy.
Timing is at the slow corner (SS, 0.63 V, 100 C) with the functional SDC,
its uncertainty and derates. Up to ``flow-6`` the clocks are ideal and hold
at the fast corner is only indicative; from ``flow-7`` on the clocks are
propagated through the built trees. Every figure that passes through an
SRAM rests on the kit's typical-only SRAM views and is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Cells
     - Standard-cell area (um2)
     - Utilization
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Record
   * - ``synth-1``
     - first complete landing (not kept)
     - synthesis, hierarchical trial, floorplan in a scratch folder
     - 261,630
     - 33,654
     - 46.0% (start)
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``synthesis_first.rst``, ``floorplan_regions.rst``
   * - ``flow-1``
     - ``7f05859843c2``
     - global placement, stopped
     - 258,948
     - 33,654
     - 46.1% (start)
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - ``place_first.rst``
   * - ``flow-2``
     - ``b990ab28fefc`` (``LANES = 1``), ABC at 650 ps
     - global placement, stopped
     - 180,250
     - 24,551 (scan flops)
     - 46.1% (start)
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - ``place_first.rst``
   * - ``flow-3``
     - ``LANES = 1``
     - placement (wirelength driven, repaired)
     - 174,027 synthesized, 181,813 placed
     - 29,433
     - 47%
     - -218
     - -467
     - -29 (ideal clocks)
     - not run
     - not run
     - ``place_untimed.rst``
   * - ``flow-4``
     - ``LANES = 1``, ABC at 650 ps
     - placement (wirelength driven, repaired)
     - 180,250 synthesized
     - 29,658
     - 47%
     - -193
     - -310
     - -28 (ideal clocks)
     - not run
     - not run
     - ``place_untimed.rst``, ``place_checks.rst``

   * - ``flow-5``
     - ``LANES = 1``, ABC at 650 ps
     - placement with a tie cell per constant load
     - 180,250 synthesized, 181,947 placed
     - 29,665
     - 47%
     - -191
     - -308
     - -16 (ideal clocks)
     - not reported
     - not run
     - ``place_untimed.rst``

   * - ``flow-6``
     - ``b990ab28fefc``, ABC area script
     - placement, four threads
     - 193,218 synthesized, 194,593 placed
     - 30,049
     - 47%
     - -32
     - -0.13
     - -16 (ideal clocks)
     - not reported
     - not run
     - ``synthesis_area_script.rst``

   * - ``flow-7``
     - ``b990ab28fefc``, as ``flow-6``
     - scan chains and clock trees with the gated branches as built, stopped
       in hold repair
     - not recorded
     - not recorded
     - not recorded
     - -39 after repair
     - -0.75
     - -168 before repair (12,607 endpoints)
     - not reached
     - not run
     - ``clock_tree.rst``
   * - ``flow-8``
     - ``b990ab28fefc``, as ``flow-6``
     - balanced clock trees, global routing; detailed routing stopped out of
       memory
     - 214,883 placed
     - 32,209
     - 50%
     - -64 after the tree, -112 at global routing
     - -8.1, -51.1
     - -128, -133
     - 0
     - not reached
     - ``clock_tree.rst``, ``route_first.rst``

   * - ``flow-9``
     - ``03ebb78ce729``, ABC area script
     - placement, four threads
     - 204,320 synthesized, 205,566 placed
     - 31,009
     - 47%
     - -2.9
     - -0.014
     - -16 (ideal clocks)
     - not reported
     - not run
     - ``rtl_depth.rst``

   * - ``flow-10``
     - ``03ebb78ce729``, as ``flow-9``
     - scan chains and balanced clock trees
     - not recorded
     - 33,344
     - 51%
     - -129 after the tree's repair
     - -0.45
     - -126 after 17,664 hold buffers
     - not reached
     - not run
     - ``clock_tree.rst``
   * - ``flow-11``
     - ``03ebb78ce729``, placement of ``flow-9``
     - clock trees as built, global routing, detailed routing to no
       violations; lost at the filler (``DPL-0050``) before it saved
     - 222,882 at global routing
     - 32,994
     - 50%
     - -50.7 after the tree's repair, -57.3 on global-route parasitics
     - -0.13, then -4.30
     - -115 after 13,577 hold buffers, -103 at global routing
     - 0
     - 0 in the router, not signed off
     - ``clock_tree.rst``, ``route_first.rst``
   * - ``flow-12``
     - ``03ebb78ce729``, global route of ``flow-11``
     - detailed routing on twelve threads, stopped when its machine was
       shut down; its build folder was lost with the machine
     - as ``flow-11``
     - as ``flow-11``
     - 50%
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - ``route_first.rst``
   * - ``flow-13``
     - ``03ebb78ce729``, rebuilt from an empty build folder
     - the same stages as ``flow-11`` to global routing, detailed routing
       (0 violations, 2 h 17 min on twelve threads), fillers, GDS, views,
       ``make signoff``
     - 222,882 before fillers (530,818 with them)
     - 32,994
     - 50%
     - -57.3 at global routing, -42.8 extracted
     - -4.30, then -2.65
     - -103 at global routing, -106.6 extracted (fast)
     - 0
     - 0 in the router; none judged in sign-off's sample of 140 windows
     - ``route_first.rst``, ``signoff_first.rst``

   * - ``names-A``, ``names-B``
     - ``03ebb78ce729``
     - synthesis in a scratch folder, and sign-off's rtl check on the
       synthesized netlist
     - 204,831 and 206,493 synthesized
     - 28,827 and 28,951 synthesized
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - ``synthesis_names.rst``

   * - ``tree-0`` to ``tree-K``
     - ``03ebb78ce729``
     - clock trees on ``flow-13``'s stitched placement in a scratch folder
     - as ``flow-13``
     - as ``flow-13``
     - 50%
     - -148.6 before repair (``tree-H``)
     - -14.39 before repair (``tree-H``)
     - -88.7 before repair, fast (``tree-H``)
     - not reached
     - not reached
     - ``clock_tree_sinks.rst``
   * - ``hold-A`` to ``hold-C``
     - ``03ebb78ce729``
     - the repair stage on ``flow-13``'s tree in a scratch folder
     - 219,755
     - 33,070
     - 50%
     - -50.1
     - -0.25
     - +21.6 slow, +14.6 fast, both modes
     - not reached
     - not reached
     - ``hold_repair.rst``
   * - ``eco-B`` to ``eco-E``
     - ``03ebb78ce729``
     - the ECO's repairs on ``flow-13``'s route and its extracted
       parasitics, stopped before detailed routing
     - 5,076 delay cells added to ``flow-13``'s
     - not measured
     - 50%
     - -42.8 before, +0.4 after (extracted, changed nets on global-route
       parasitics)
     - -2.65 before, 0 after
     - -106.6 before, -9.7 after (slow); -90.9, -2.6 (fast)
     - not reached
     - not reached
     - ``eco.rst``
   * - ``ir-cal``, ``ir-place``, ``ir-col-A`` to ``ir-col-F``
     - ``03ebb78ce729``
     - grid analysis on ``flow-13``'s final and placed databases, and
       rebuilt grids on the placed one
     - as ``flow-13``
     - as ``flow-13``
     - 50%
     - not timed
     - not timed
     - not timed
     - not reached
     - not reached
     - ``power_grid.rst``
   * - ``mem-mmap``, ``mem-nov1``
     - ``03ebb78ce729``
     - the first minutes of detailed routing on ``flow-13``'s global route
     - as ``flow-13``
     - as ``flow-13``
     - 50%
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - ``route_memory.rst``

   * - ``flow-14``
     - ``03ebb78ce729``
     - synthesis with the names kept, the frozen outline, the reinforced
       grid, port buffers, the tree built from its sinks, the repair on
       the trees in both modes, global and detailed routing (0
       violations, 1 h 47 min on twelve threads), the ECO (``eco-14``),
       GDS, views and the whole sign-off: SIGNOFF FAIL
     - 224,957 placed (206,484 synthesized)
     - 29,442
     - 51.7%
     - -19.7 signed off (-48.0 after the tree-stage repair, -65.7 at
       global routing)
     - -0.09 signed off
     - -15.4 SS, -5.2 TT, -0.9 FF signed off, both modes
     - 0
     - 0 judged in the sample; 0 in the router
     - ``closure_first.rst``, ``signoff_flow14.rst``
   * - ``eco-14``
     - ``03ebb78ce729``
     - the ECO stage on ``flow-14``'s route: port buffers, setup and hold
       repair in both modes on the extraction, reroute of 578 nets (0
       violations, 1 h 3 min, 47.6 GB)
     - 86 added, 163 resized, 10 removed
     - not measured
     - 52%
     - -60.8 before, +2.0 after in the stage, -19.7 signed off
     - -3.48 before, 0 after in the stage
     - -34.6 before, +20.2 after (slow); -12.9, +3.9 (fast) in the stage
     - not reached
     - 0 in the router
     - ``eco.rst``
   * - ``se-A``
     - ``03ebb78ce729``
     - slew repair of the test-enable nets on ``flow-14``'s tree
       database, with and without case analysis
     - 20 buffers added
     - not measured
     - not measured
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``test_enable_slew.rst``
   * - ``se-B``
     - ``03ebb78ce729``
     - the scripts after ``194ad4b`` from placement to global routing, on
       ``flow-14``'s scan-flop database: case analysis lifted for every
       slew repair, ``scan_in`` ports buffered in the tree-stage repair
     - 232,129 after the tree-stage repair
     - 34,078
     - 52%
     - -48.0 after the tree-stage repair, -59.0 at global routing
     - -1.33, then -7.04
     - +25.4 slow and +3.0 fast after the tree-stage repair, both modes;
       -18.3 at global routing
     - 0
     - not reached
     - ``test_enable_slew.rst``
   * - ``tree-14r``, ``db-A``
     - ``03ebb78ce729``
     - synthesis to the tree stage at ``26bb21a`` from an empty build
       folder, then a copy of the tree stage with the tree builder's
       delay buffers swapped to ``BUFx12f``
     - as ``flow-14``'s tree
     - not measured
     - not measured
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``clock_delay_buffers.rst``
   * - ``tune-A``
     - ``03ebb78ce729``
     - the clock tuning of the ECO stage on run ``flow-15``'s tree-stage
       database, its placement parasitics read back as SPEF
     - as ``flow-15``'s tree
     - not measured
     - not measured
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``clock_tuning.rst``
   * - ``flow-15``
     - ``03ebb78ce729``
     - from an empty build folder at ``c1fd46d``: unloaded clock buffers
       removed at the tree stage, the ``se-B`` repairs, global and detailed
       routing (0 violations, 1 h 47 min on twelve threads), the ECO
       (``eco-15``), then the final stage and sign-off in ``make signoff``
     - 232,125 after the tree-stage repair
     - 34,135 at global routing
     - 52%
     - -48.0 after the tree-stage repair, -65.3 at global routing
     - -1.33, then -6.89
     - +25.3 slow and +3.0 fast after the tree-stage repair, both modes;
       -18.0 at global routing
     - 0
     - 0 in the router
     - ``signoff_flow15.rst``
   * - ``eco-15``
     - ``03ebb78ce729``
     - the ECO stage on ``flow-15``'s route: clock tuning by Vt swaps
       (53.2 to 41.6 ps of skew), setup and hold repair in both modes with
       22 ps of setup margin, reroute of 1,703 nets
     - 109 added, 654 resized, 5 removed
     - not measured
     - 52%
     - -62.21 before, -1.98 after in the stage
     - -3.40 before, -0.002 after in the stage
     - -9.91 before and after (slow, both modes); -4.42, -0.15 (fast)
     - not reached
     - see ``eco.rst``
     - ``eco.rst``, ``clock_tuning.rst``
   * - ``ir-feed``
     - ``03ebb78ce729``
     - the rail feeds' stacks on ``flow-15``'s final database, the IR check
       with that run's sign-off power
     - as ``flow-15``
     - not measured
     - 52%
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``power_grid.rst``
   * - ``ir-feed-move``
     - ``03ebb78ce729``
     - as ``ir-feed``, with 129 clock buffers moved without a bound on the
       distance
     - as ``flow-15``
     - not measured
     - 52%
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``power_grid.rst``
   * - ``hold-cell``
     - ``03ebb78ce729``
     - the delay-cell step on ``flow-15``'s final database and SPEF, functional
       mode
     - 5 ``HB1xp67`` added
     - not measured
     - 52%
     - not run
     - not run
     - -8.26 before, +10.02 after (slow and fast)
     - not run
     - not run
     - ``eco.rst``
   * - ``vt-A``
     - ``03ebb78ce729``
     - the Vt-swap step on ``flow-15``'s final database and SPEF, target 8 ps
     - 43 cells to SLVT
     - not measured
     - 52%
     - +0.47 before, +8.43 after
     - not run
     - -8.26, unchanged
     - not run
     - not run
     - ``eco.rst``, ``flow/scripts/vt_swap.tcl``
   * - ``flow-16``
     - ``03ebb78ce729``
     - ``flow-15``'s route through the ECO at ``4670f78`` (delay cells, rail
       feeds with unbounded moves), then the Vt-swap stage; stopped there
     - 111 added, 654 resized, 129 moved, 5 removed
     - not measured
     - 52%
     - -8.86 on the reroute's extraction, +10.09 after 260 swaps
     - -0.03
     - -155.04 (slow): a gated branch 240 ps late
     - not run
     - 0 in the router
     - ``eco.rst``
   * - ``flow-17``
     - ``03ebb78ce729``
     - ``flow-15``'s route through the ECO at ``83bb4f1`` (moves bounded to
       3 um), the Vt-swap stage, the final stage and ``make signoff``
     - 225,098 (111 added, 654 resized, 7 moved, 5 removed in the ECO; 84
       swapped to SLVT)
     - not measured
     - 52%
     - +3.24 on the reroute's extraction, +10.16 after the swaps; +10.2 in
       sign-off
     - 0
     - +19.1 slow, +8.8 fast, both modes, in sign-off
     - not reached
     - 0 in the router
     - ``signoff_flow17.rst``, ``eco.rst``
   * - ``ir-clock-cells``
     - ``03ebb78ce729``
     - the ECO's rail feeds and clock-cell moves on ``flow-18``'s tree-stage
       database, with a power table from sign-off's workload activity
     - 683 cells moved within 4 um
     - not measured
     - 52%
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``power_grid.rst``: IR 0.90% VDD, 0.97% VSS
   * - ``flow-18``
     - ``03ebb78ce729``
     - from an empty build folder to the route at ``1ceb476``, then the ECO
       at ``bd4fac6``, which stopped in its detailed reroute (``DRT-1231``)
     - 232,125 at the tree stage; 159 added, 569 resized, 632 moved, 5
       removed in the ECO
     - not measured
     - 52%
     - -65.28 at global routing; -58.44 on the route's extraction, +0.07
       after the ECO's repairs (unrouted)
     - -3.33 on the route's extraction
     - +19.04 slow, +10.04 fast, both modes, after the ECO's repairs
       (unrouted)
     - 0
     - 0 in the router after the route; the reroute stopped
     - ``flow18.rst``
   * - ``flow-19``
     - ``03ebb78ce729``
     - ``flow-18``'s route through the split ECO of ``4157c69``; its
       reroute met ``DRT-1231`` twice and was stopped in its third route
     - as ``flow-18``; 16,376 nets without wires for the reroute
     - not measured
     - 52%
     - +0.07 after the ECO's repairs (unrouted)
     - not measured
     - +19.04 slow, +10.04 fast, both modes, after the ECO's repairs
       (unrouted)
     - 0
     - 1,134 and 1,892 after the second passes of the first two routes
     - ``flow19.rst``
   * - ``grt-rail``
     - ``03ebb78ce729``
     - ``grt.tcl`` of ``be4f7db`` (rail step before routing) on
       ``flow-18``'s tree-stage database, in a scratch build folder
     - 683 cells moved
     - not measured
     - 52%
     - -71.00 at global routing
     - -6.84
     - -18.49
     - 0
     - not routed
     - ``flow19.rst``
   * - ``flow-20``
     - ``03ebb78ce729``
     - from an empty build folder at ``52ba640`` (resumed at ``94534d1`` and
       ``e9d7b9a``, no key changed) through the full reroute, GDS, views and
       sign-off: SIGNOFF FAIL, slew at FF open
     - 225,129 standard cells
     - 29,488
     - 52%
     - +10.39
     - 0
     - +5.59 slow, +4.29 fast, both modes
     - 0
     - 0 after the full reroute; 0 judged markers in sign-off's sample
     - ``flow20.rst``
   * - ``flow-21``
     - ``03ebb78ce729``
     - from an empty build folder at ``d754955``, keep-out clear on M1 to
       M7, through the full reroute, GDS, views and sign-off: SIGNOFF OPEN, slew open
     - 225,167 standard cells
     - 29,710 (design area 34,158 less 4,448 of SRAMs)
     - 52%
     - +6.51
     - 0
     - +14.53 slow, +5.42 fast, both modes
     - 0 on both global routes that the reroute follows
     - 0 after the full reroute
     - ``flow21.rst``
   * - ``flow-22``
     - ``03ebb78ce729``
     - from run ``flow-21``'s reroute at ``bd08a9b``: slew repair with a
       route of the changed nets, Vt swaps, GDS, views and sign-off:
       SIGNOFF PASS
     - 225,188 standard cells
     - 29,718 (design area 34,166 less 4,448 of SRAMs)
     - 52%
     - +6.51
     - 0
     - +14.30 slow, +5.42 fast, both modes
     - 0 on all three global routes that the final wires follow
     - 0 after the slew repair's route
     - ``flow22.rst``
   * - ``flow-23``
     - ``03ebb78ce729``
     - from an empty build folder at ``d193b97``, every detailed route in
       15-gcell windows, on a machine with 50.7 GB and no swap, through
       the slew repair, Vt swaps and GDS; sign-off not run
     - 225,197 standard cells before the filler
     - not taken
     - 52%
     - -1.31
     - -0.001
     - +10.99 slow, +5.67 fast, both modes (flow's own timing)
     - 0 on the global-routing stage's route; the ECO's and the slew
       repair's not checked
     - 0 after the slew repair's route
     - ``flow23.rst``, ``route_memory.rst``
   * - ``flow-24``
     - ``03ebb78ce729``
     - from run ``flow-23``'s slew repair at ``9b26429``: Vt swaps with
       register swaps, GDS, views, own checks and sign-off: SIGNOFF PASS
     - 225,197 standard cells before the filler
     - 29,719 (design area 34,167 less 4,448 of SRAMs)
     - 52%
     - +10.02
     - 0
     - +8.15 slow, +14.95 typical, +5.67 fast, both modes
     - 0 on all three global routes that the final wires follow
     - 0 after the slew repair's route (run ``flow-23``)
     - ``flow24.rst``

Run ``flow-14`` went through the whole sign-off, whose verdict was
SIGNOFF FAIL (``signoff_flow14.rst``). ``signoff.csv`` holds run
``flow-24``'s figures, as ``signoff run --record`` wrote them. Run ``flow-13`` went through it before, also to SIGNOFF FAIL
(``signoff_first.rst``). The grid's sizes are derived in
``power_grid.rst``.
