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

The sign-off run
----------------

``signoff run signoff/quoll_svd.toml -j 4 --record`` on the routed
partition, both modes, ran beside the project's own checks once the views
were written, and took 6,758 seconds. These are its verdicts as printed,
with the seconds since its start at which each check ended. Its last line::

   SIGNOFF FAIL quoll_svd (not signed off): 18 passed; failed: rtl, structure, crossings, ir, slack, clocks, electrical, sdc; open: size, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - What failed, or the note that matters
   * - ``lock``, ``design``, ``bench``, ``coverage``, ``placement``
     - PASS
     -
   * - ``equiv``
     - PASS (501 s)
     - compared with ``scan_en = 0``
   * - ``grid``, ``lvs``, ``macros``, ``parasitics``, ``corners``
     - PASS
     - LVS traced the GDS's metal and vias to the cells' pins; the kit has
       no device-level deck
   * - ``power``
     - PASS (2,213 s)
     - the check's instance table sums to 122.7 mW (40.7 mW of it the
       SRAMs' Liberty estimate)
   * - ``gatesim``
     - PASS (3,029 s), 24 of 24
     - the bench on the synthesized and the routed netlists
   * - ``exceptions``, ``constrained``
     - PASS
     -
   * - ``routing``
     - PASS (6,557 s)
     - nets with a non-default rule held to the LEF's spacing
   * - ``drc``
     - PASS (6,671 s)
     - the deck ran on 140 of the die's 696 windows; 71,955 markers lie in
       16 rules that stock blocks break too, and are not judged
   * - ``mutants``
     - PASS (6,758 s)
     - 28 of 30, 19 of 20 in control
   * - ``goals``
     - OPEN
     - 230 cycles per matrix against the locked 130 (already pending)
   * - ``size``
     - OPEN
     - 197,580 cells against 150,000 (already pending)
   * - ``structure``
     - FAIL
     - 31 constant outputs and 22 unread inputs that the interface fixes
       or ignores were not listed
   * - ``crossings``
     - FAIL
     - 360 paths between ``cfg_clk`` and ``clk``, which the specification
       makes synchronous, were taken as crossings
   * - ``sdc``
     - FAIL
     - no port budget was given for ``scan_in`` and ``scan_out`` in
       functional mode
   * - ``electrical``
     - FAIL
     - three pins at 390 ps of slew (320 allowed); 36 ports meet logic
       with no buffer
   * - ``slack``
     - FAIL
     - setup -42.8 ps (SS); hold -106.6 (SS), -96.0 (TT), -90.9 ps (FF);
       removal -89.0 ps in scan shift
   * - ``clocks``
     - FAIL
     - port registers up to 60.7 ps from the mean arrival (44.5 allowed);
       clock slew 151 ps at TT on 5 pins (60 allowed)
   * - ``rtl``
     - FAIL
     - 685 RTL registers without a partner, and 5,206 next states and 21
       SRAM inputs not proved
   * - ``ir``
     - FAIL (5,023 s)
     - 1.13% on VDD and 1.20% on VSS (1.0% allowed) at the column store's
       bank 1 SRAM
   * - ``antenna``, ``frozen``, ``rebuilt``
     - N/A
     - the kit has no antenna rules; nothing is frozen or rebuilt

Three failures were in the configuration, not the design:
``signoff/quoll_svd.toml`` now lists the constant and ignored ports under
``[[allow]]`` with the interface's reasons, relates ``cfg_clk`` to
``clk``, and gives the scan ports their functional budget. A second run,
``signoff run --only structure,crossings,sdc``, passed ``structure`` (7 of
7) and ``crossings`` (3 of 3), and ``signoff run --early`` on the placed
database passed ``sdc`` (21 of 21) with the new scan budget. The other failures stand in ``signoff/pending`` with their
figures and causes.

The DRC check judged no marker. Counted from the windows' own reports,
the sample holds these, most of them in the rules that it does not judge::

   V6.M7.AUX.2   via 6 not as wide as the M7 above it (the grid's M6 to M7 arrays)
   V4.M5.AUX.2   via 4 not as wide as the M5 above it
   V2.M3.AUX.2   via 2 not as wide as the M3 above it
   LIG.S.4-5     in the cells' own layers

The figures by rule are in ``build/signoff/drc/window*.lyrdb``.

The project's own checks
------------------------

From ``make -k signoff-own`` in the same run::

   PASS slvt_share: 18112 of 222882 cells, 8.1% (35% at most)
   PASS central_overflow: no overflow in the central network (total overflow 0)
   FAIL insertion_clk: 382.3 ps mean arrival at the slow corner (320 ps at most)
   FAIL skew_clk: 257.7 ps from 224.2 to 481.9 ps at the slow corner (30 ps at most)
   FAIL insertion_cfg_clk: 395.2 ps mean arrival at the slow corner (320 ps at most)
   FAIL skew_cfg_clk: 72.3 ps from 359.2 to 431.5 ps at the slow corner (30 ps at most)
   PASS match_slow: cfg_clk mean arrival +12.9 ps from clk's at the slow corner (30 ps at most)
   PASS match_fast: cfg_clk mean arrival -4.3 ps from clk's at the fast corner (30 ps at most)
   step loop: 55 cycles is within the limit of 66
   23794 bits compared on 16 chains
   SCAN PASS
   FOURSTATE PASS

The floorplan checks of ``make flow-check-final`` passed on the routed
database (outline 289.602 x 231.660 um, starting utilization 46.1%,
keep-out, pin sides, macros, routing layers), and the scan-shift
simulation of the routed netlist passed on all 16 chains.
