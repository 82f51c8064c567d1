Run flow-20
===========

Run ``flow-20`` is the closing run: ``make signoff SIGNOFF_ARGS="--record
-j 12"`` in a fresh clone of commit ``52ba640`` with an empty build folder,
on the RTL ``03ebb78ce729``. It was stopped twice at a stage boundary and
started again in a fresh clone of a later commit, each time in the same
build folder: at 00:57 UTC after global routing (again at ``94534d1``),
and at 03:41 UTC in the ECO's reroute (again at ``e9d7b9a``, at 05:17 UTC
the next session). The commits between them change only the thread count
of the detailed route and the ECO (``94534d1``) and documents, so no
stage's content key changed and each start went on from the stage that
was stopped. It reached the GDS, the views and the whole sign-off, and its
verdict is SIGNOFF FAIL: the partition is not signed off. Every figure
below is from the stage logs of this run, from ``build/signoff`` and from
the resident memory of the openroad process, sampled every 30 s.

Commit ``52ba640`` makes the route stage a route for the ECO's extraction
only (``-droute_end_iter 1``), since the ECO's reroute routes every net
again.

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
   * - ECO reroute (``eco_route.tcl``), fifteen threads, first start
     - 03:39 to 03:41
     - not run in ``flow-18`` as a full reroute
     - the wires of 223,159 nets removed; stopped in the router's pin
       access, before its first pass
   * - ECO reroute, started again
     - 05:17 to 09:02 (3 h 45 min)
     - 1 h 39 min, seven passes, twelve threads (the route stage)
     - loading and global reroute 29 min (05:17 to 05:46, the log gives no
       split); pin access 7 min 54 s; detailed route 3 h 5 min 53 s (41 h 3
       min of CPU): 43,156, 4,675, 2,660, 78, 14, 12, 12 and 0 violations
       after passes 0 to 7 (54 min, 1 h 9 min, 33 min, 16 min, then 1 to
       10 min each); no ``DRT-1231``; 301,279 filler cells
   * - Vt swap (``eco_vt.tcl``), eight threads
     - 09:02 to 09:25
     - 10 min
     - on the reroute's extraction: ``clk`` mean arrival 360.1 ps at SS,
       244.3 ps at FF; setup -5.70 ps (TNS -12.35 ps) to +10.39 ps after
       165 swaps to SLVT; hold +5.82 ps at SS, +4.29 ps at FF; removal
       +129.13 ps (SS) and +57.09 ps (FF) in shift; no cell added, removed
       or moved
   * - final (``final.tcl``) and GDS
     - 09:25 to 09:41
     -
     - setup +10.39 ps, hold +4.29 ps; 52% utilization; 533,845 instances
       with 301,279 filler cells; the Vt-swap stage reported 1,807 drivers
       without parasitics, which were not examined
   * - sign-off (``signoff run``, twelve jobs) beside the views and the
       project's own checks
     - 09:41 to 11:12
     - 1 h 19 min in ``flow-17``
     - SIGNOFF FAIL (below)

The route ran two passes, not one: in this build ``-droute_end_iter 1``
runs passes 0 and 1, and the comment in ``route.tcl`` and its message
("after the first pass") are wrong on that. Pass 1 took longer than pass
0, so the stage cost 65 minutes more than the one pass that was meant.
The script is left as it is, since any change to it gives the route a new
key and rebuilds it and every stage after it.

The ECO's repairs ran on the two-pass route's extraction and left setup at
-2.79 ps and hold at +10.35 ps (SS) and +10.03 ps (FF). On the full
reroute's extraction the Vt-swap stage read setup -5.70 ps, hold +5.82 ps
and +4.29 ps: the reroute cost 2.9 ps of setup and 4.5 to 5.7 ps of hold
against the extraction that the repairs used, inside the repairs' hold
margin, and the 165 Vt swaps took setup to +10.39 ps.

Memory
------

The route stage's resident memory reached 46.5 GB in the samples, with at
most 1.1 GB in swap. At 10% and 20% of pass 0 the router reported 17.1 and
27.4 GB on fifteen threads, against 16.3 and 26.8 GB on twelve in runs
``flow-15`` and ``flow-18``, so three more threads added under 1 GB
(``route_memory.rst``). The ECO's full reroute held 46.5 GB resident at
its peak in the samples (47.7 GB in the router's report, in pass 1), with
at most 0.3 GB in swap, and nothing else ran beside it.

Sign-off
--------

``signoff run`` on twelve jobs took 1 h 31 min (09:41 to 11:12 UTC) and
gave::

    SIGNOFF FAIL quoll_svd (not signed off): 27 passed; failed: ir; open: electrical;
    not applicable: frozen, antenna, rebuilt, levels, record

- ``slack`` passes in both modes at every corner (``build/signoff/timing``,
  worst of each kind):

  .. list-table::
     :header-rows: 1

     * - Mode, corner
       - Setup (ps)
       - Hold (ps)
       - Removal (ps)
       - Recovery (ps)
     * - ``func`` SS
       - +10.39 (TNS 0)
       - +5.59
       - not timed in this mode
       - +610.0
     * - ``func`` TT
       - +121.35
       - +7.22
       - not timed in this mode
       - +698.0
     * - ``func`` FF
       - +170.12
       - +4.29
       - not timed in this mode
       - +740.5
     * - ``scan_shift`` SS
       - +1,461.2
       - +5.59
       - +129.13
       - +5,647.9
     * - ``scan_shift`` TT
       - +1,578.6
       - +7.22
       - +81.23
       - +5,742.1
     * - ``scan_shift`` FF
       - +1,645.1
       - +4.29
       - +56.93
       - +5,789.3

  The setup column gives the worst of register and output setup; in
  ``func`` at TT and FF the worst is at an output.
- ``electrical`` is open under its pending row: 48 pins over the slew
  limit at FF in both modes, none at SS or TT. All are SE pins of scan
  flops and clock gates on one scan-enable net (below).
- ``ir`` passes on both rails and fails only because its pending row no
  longer covers a miss: 0.89% on VDD and 0.94% on VSS against 1.0%, both at
  ``clkbuf_1_1__f__197167__copy_6``, a clock-gate branch buffer in the
  open core at (122.5, 86.7) um, where trial ``ir-clock-cells`` put the
  worst point once the clock-tree cells were off the rail ends
  (``power_grid.rst``). The row is removed from ``signoff/pending``.
- ``drc`` passes with 0 judged markers in the deck's sample of 140 of the
  die's 696 windows (73,820 markers in 14 rules that stock blocks break
  too are not judged); ``lvs`` passes (metal and vias traced to the cells'
  pins; the kit has no LVS deck); ``routing`` passes.
- ``power``: 144.6 mW on the workload at 1.125 GHz.
- ``faults``: 8 of 8 of the project's own checks fail on their bad inputs.
- ``rtl``: 64,473 of 64,863 compare points proved, 390 on 20,000 random
  cycles.
- ``size``: 199,824 synthesized cells (206,484 with buffers and ties);
  ``goals``: 230 cycles per matrix, die 67,089 um2.

The project's own checks ran beside it and passed: floorplan, overflow,
clock trees (skew 43.7 ps over 20,997 ``clk`` registers and SRAM clock
pins at SS, 343.7 to 387.4 ps nominal; mean insertion 360.1 ps; port
registers within 26.4 ps of the mean at SS, 19.2 at FF and 18.6 at TT;
``cfg_clk`` 6.0 ps ahead of ``clk`` at SS and 9.4 ps at FF; clock slew at
TT 40.5 ps), SLVT share 9.0% (20,306 of 225,129 cells), the step loop
(55 cycles), the shift simulation of the routed netlist (23,747 bits on 16
chains), the four-state reset simulation, and the views' read-back (GDS,
LEF, both models: the port arcs within 14.7 ps of the partition's own
timing at SS and 6.0 ps at FF over 24 arcs).

The slew miss
-------------

Every pin over the limit is on ``net846``, driven by the ``BUFx24``
``wire847`` of the scan-enable tree, with 77 loads (71 scan flops' SE pins,
three clock gates' SE pins and three buffers) between x = 2 and 26 um and
y = 51 and 85 um, near the west edge. From the sign-off database, walking back from
the worst pin to ``scan_en``::

    driver           cell        input slew  output slew  loads  slew at the next sink
                                 SS / FF     SS / FF             SS / FF (ps)
    wire847/Y        BUFx24      233.8/248.0  47.8/25.0    77    309.5/331.6 (the worst SE pin)
    load_slew848/Y   BUFx24      121.3/120.6  55.6/21.2    78    233.8/248.0
    load_slew849/Y   BUFx24      125.6/117.8  61.2/33.6    62    121.3/120.6

The buffers switch in 21 to 61 ps; the slew at the far pins comes from
the wire's resistance, and at FF the same wire gives a slower far-end edge
than at SS for a sharper input. The flow's own final report
(``final_electrical.rpt``) shows the same 48 pins at 331.63 ps. The ECO
repaired slew on the two-pass route's extraction, with a 10% margin, where
this net was under it; the full reroute then rerouted it, and no stage
after the reroute repairs slew. The cure is a slew repair on the
reroute's extraction at both corners, with the changed nets routed again,
before the Vt swap; that has not been written or run.

Not done
--------

- The slew repair after the reroute: the partition is not signed off on
  that item alone.
- ``route.tcl`` still says "first pass" where it runs two.
- The release run: the figures come from this run at commit ``e9d7b9a``;
  the commits after it change documents and ``signoff/pending`` only.
