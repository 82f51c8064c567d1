Run flow-23
===========

Run ``flow-23`` builds the partition from an empty build folder on a
machine with 50.7 GB of memory and no swap, with every detailed route in
windows of 15 gcells (``flow/scripts/drt_windows.tcl``,
``route_memory.rst``). Before it, ``make signoff`` stopped on such a
machine at the memory check in front of the route stage, which asked for
80 GB of memory and swap. The stage scripts are those of commit
``d193b97`` and, for the Vt swap, of the commit that adds this record; the
RTL is ``03ebb78ce729``, and the stages up to global routing have the
scripts of run ``flow-21``. ``make flow-gds`` ran the stages up to the GDS
(05:09 to 10:39 UTC, with the Vt swap run twice). Every figure below is
from the stage logs of this run and from memory samples every 30 s.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (UTC)
     - Figures
   * - synthesis to the stitched placement
     - 05:09 to 05:25
     -
   * - tree and repair on it (``cts.tcl``, ``cts_repair.tcl``)
     - 05:25 to 05:58
     - setup -48.0 ps (TNS -1.33 ns) after its repair, hold +3.0 ps over
       both modes; 232,125 cells, 10,299 delay cells
   * - global route (``grt.tcl``)
     - 05:58 to 06:13
     - overflow 0 on every layer; setup -77.88 ps (TNS -8.98 ns), hold
       -18.40 ps; 52% utilization; as in ``flow-21``
   * - route (``route.tcl``), fifteen threads, 15-gcell windows
     - 06:13 to 07:09 (56 min)
     - pin access 3 min 11 s; pass 0: 23 min 26 s, 26,545 violations;
       pass 1: 27 min 26 s, 4,835 violations; 0 nets without wires; 30.8
       GB peak in the router's report, 31.5 GB resident at the session's
       highest, no swap in use
   * - ECO repairs (``eco.tcl``), fifteen threads
     - 07:09 to 07:32 (23 min)
     - on the two-pass route's extraction: ``clk`` skew 48.0 ps, 40.8 ps
       after 36 Vt swaps of clock drivers; setup -68.32 ps (TNS -3.46 ns)
       to -1.12 ps (one endpoint), hold -9.10 ps at SS and -7.26 ps at FF
       to +13.95 and +10.11 ps in both modes; removal +129.04 ps (SS) and
       +57.08 ps (FF) in shift; 609 cells changed (175 added, 410 resized,
       21 moved, 3 removed), 1,360 nets (0.61%) with changed or moved pins
       over 62.1% of the die; no feed shape needed, 88 clock-tree cells
       moved off one-sided rail ends
   * - ECO reroute (``eco_route.tcl``), fifteen threads
     - 07:32 to 09:12 (1 h 40 min)
     - wires of 222,951 nets removed; pin access 3 min 20 s; passes 0 to
       2 in 15-gcell windows (24, 27 and 25 min), 3 to 6 in the router's
       7-gcell windows (13 and 6 min): 26,452, 4,715, 3,904, 94, 14, 13
       and 0 violations; no ``DRT-1231``; 28.8 GB peak in the router's
       report, 29.5 GB resident at the session's highest, no swap in use
   * - slew repair (``eco_slew.tcl``), fifteen threads
     - 09:12 to 10:09 (57 min)
     - on the reroute's extraction 37 pins or drivers over a slew,
       capacitance or fanout limit, 0 after the repair; 29 buffers added
       (19 ``BUFx24_ASAP7_75t_L``, 10 ``BUFx4f_ASAP7_75t_L``), none resized
       or removed; 225,168 cells locked; 51 nets changed, 22 of them with
       wires; detailed route in the router's incremental mode, pin access
       3 min 36 s, then 360, 63, 24 and 0 violations after passes 0 to 3
       (18, 18, 3 min and 8 s), one round, no ``DRT-1231``; 41.1 GB peak
       in the router's report, 42.0 GB resident at the session's highest,
       no swap in use; setup -26.81 ps (TNS -161 ps) and hold +11.01 ps
       (SS) and +5.67 ps (FF) on the reroute's extraction
   * - Vt swap (``eco_vt.tcl``), eight threads
     - 10:22 to 10:33, after a first run of the stage at 10:09 with four
       rounds at most
     - on the slew repair's extraction: 0 pins over a slew, capacitance or
       fanout limit; setup -26.81 ps (TNS -161 ps) to -1.31 ps (one
       endpoint) after 175 swaps to SLVT in four rounds (132, 12, 22, 9);
       the fifth round found no LVT cell left on the paths under the
       10 ps target; hold +10.99 ps at SS and +5.67 ps at FF; removal
       +129.01 ps (SS) and +57.06 ps (FF) in shift
   * - final (``final.tcl``) and GDS
     - 10:33 to 10:39
     - setup -1.31 ps, hold +5.67 ps; design area 34,167 um2, 52%
       utilization; 225,197 cells before the filler

Setup miss
----------

The flow's own timing of the final extraction misses setup by 1.31 ps at
SS in ``func``, on one endpoint: a pair-engine adder input
(``u_pair_engine0.lane[0].u_element.phase_stage[2]...compress[0]``)
launched from ``slot_phi0[6]``. Its launch clock arrives at 392.9 ps and
its capture clock at 336.9 ps (20 ps apart once the 36 ps of reconvergence
pessimism is taken back), and the 22 cells after its launch flop are all
SLVT already, so the Vt-swap stage had nothing left to swap. On the same
stage of run ``flow-22`` four rounds had taken setup from -14.87 to +6.51
ps; here the slew repair's extraction started at -26.81 ps. The ECO's
clock tuning read ``clk`` skew 48.0 ps on the two-pass route's extraction
and 40.8 ps after its swaps; the skew on the final extraction has not been
measured, since ``make flow-check-clocks`` was not run. The miss stands in
``signoff/pending`` with this figure. The first run of the Vt-swap stage
stopped at its cap of four rounds, at the same -1.31 ps; the cap was
raised to eight (``eco_vt.tcl``), and the fifth round then found no cell
to swap, so the cap was not the cause.

Run ``flow-24`` (``flow24.rst``) continues from this run's slew-repair
database and mends the miss with register swaps in the Vt-swap stage.

Not run
-------

``signoff run``, the views and their read-back, and the project's own
checks of the routed partition (``make signoff-own``) were not run in this
run; run ``flow-24`` ran them on the layout that follows from it.
