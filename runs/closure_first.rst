Closure pass (run flow-14)
==========================

Run ``flow-14`` rebuilt the partition from synthesis on the frozen RTL
(``03ebb78ce729``) with every closure change that had been judged at the
tree stage or earlier. It ran stage by stage with ``make
FLOW_DIR=build/flow14`` on this machine, from the committed scripts of each
stage as they landed.

Changes since flow-13
---------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Change
     - Record
   * - synthesis
     - flop names kept for the rtl check (slang reader, no FSM recoding,
       arrays mapped before the memory passes, buses split before renaming)
     - ``synthesis_names.rst``
   * - floorplan
     - the frozen outline as fixed values
     - ``../doc/plan.rst`` (Outline)
   * - power grid
     - M7 at a 1.8 um pitch over the column store, one V1 rail cut every
       0.54 um
     - ``power_grid.rst``
   * - placement
     - a buffer on every data port
     -
   * - clock trees
     - SRAM clock pins on the tree, clock gates copied among their
       registers, trunk rule, leaf slew repair, trimming of early groups;
       only true leaves are split
     - ``clock_tree_sinks.rst``
   * - repair on the trees
     - scan chains reordered by leaf and gate, setup, hold and removal
       repaired in both modes at once with the delay cells and a 15 ps hold
       margin
     - ``hold_repair.rst``
   * - global routing
     - clock wires estimated with the clocks propagated, a slow clock pin
       moved to a nearer leaf, slew repaired with a 25% margin
     -
   * - ECO
     - repairs on the route's extracted parasitics, only changed nets
       rerouted
     - ``eco.rst``

Results to global routing
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 206,493 cells, 28,951 um2
   * - floorplan
     - die 289.602 x 231.660 um, start utilization 46.3%
   * - placement
     - 409 port buffers; setup WNS -4.2 ps, TNS -0.02 ns (ideal clocks)
   * - clock trees (tree stage, SS, nominal arrivals)
     - ``clk`` mean 392.3 ps, skew 31.6 ps (381.3 to 412.9 ps) over 20,997
       registers and SRAM pins; ``cfg_clk`` 9.0 ps early; port registers
       within 20.7 ps of the mean at SS and 25.9 ps at FF; 567 gate copies,
       545 trim cells, 7 ``cfg_clk`` delay buffers
   * - clock slew at TT (tree stage)
     - 68.6 ps on one port register (``cs_wr_en3``) hung on an inner tree
       buffer, 60 ps allowed; moved to a nearer leaf at global routing
       (49.4 ps at SS)
   * - repair on the trees (placement parasitics)
     - setup WNS -48.0 ps, TNS -1.33 ns; hold +15.6 ps SS and +3.0 ps FF in
       both modes; removal +101.6 ps SS and +43.0 ps FF in shift; 10,283
       delay cells, 7,878 data buffers; SLVT 9.0%; 232,094 cells, 52%
   * - scan chains on the trees
     - 16 chains (15 of 1,398 or 1,399 flops on ``clk``, 1 of 57 on
       ``cfg_clk``); ``make scan-sim-cts``: SCAN PASS
   * - global routing
     - overflow 0 (``make flow-check-overflow`` passes); setup WNS
       -65.7 ps, TNS -7.13 ns, hold -18.7 ps on global-route parasitics

The worst setup paths at global routing end on the enable pins of the
copies of one clock gate, from ``u_ingest.close_count``. The copies are
spread among their registers, so the enable net is long, and a gate's
clock arrives ahead of its registers, which shortens the gating check.
The ECO repairs them on extracted parasitics.

Detailed routing
----------------

Detailed routing ran on twelve threads and finished with no violations
in 1 h 47 min, against 2 h 17 min for ``flow-13``, after eight passes::

    [INFO DRT-0195] Start 0th optimization iteration.   Number of violations = 44095.
    [INFO DRT-0195] Start 1st optimization iteration.   Number of violations = 4642.
    [INFO DRT-0195] Start 2nd optimization iteration.   Number of violations = 2866.
    [INFO DRT-0195] Start 3rd optimization iteration.   Number of violations = 50.
    ...                                                  Number of violations = 0.
    [INFO DRT-0267] cpu time = 19:27:40, elapsed time = 01:47:04, memory = 43287.92 (MB), peak = 47377.15 (MB)

The router's peak memory was 47.4 GB, as before (``route_memory.rst``).
After the filler the standard cells take 34,096 um2, 52% of the core.

Routed timing
-------------

The ECO stage's extraction and timing were run on the routed database
with ``ECO_NO_ROUTE=1`` (eight threads), which stops ahead of the
reroute and saves nothing. Before its repairs, on the route's extracted
parasitics in the functional mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``flow-13`` (sign-off)
     - ``flow-14`` (ECO stage, before repair)
   * - setup WNS, TNS at SS
     - -42.8 ps, -2.65 ns
     - -60.8 ps, -3.48 ns
   * - hold WNS at SS
     - -106.6 ps
     - -34.6 ps (TNS -0.12 ns)
   * - hold WNS at FF
     - -90.9 ps
     - -12.9 ps (TNS -0.04 ns)

The worst setup paths are the clock-gating checks of one gate's copies
named above. The worst hold paths run from ``scan_in`` ports to the first
flop of a chain, where the repair before routing left 15 ps of margin on
placement parasitics.

The first attempt of the ECO's setup repair stopped on this route with
``RSZ-0074`` (a changed net's tree could not be built from the global
routes). The stage now gives changed nets placement parasitics and routes
the design globally again after its repairs (``eco.rst``).

ECO
---

``make flow-eco`` (ECO run ``eco-14``, ``eco.rst``) buffered the five
``scan_in`` ports that the stitching had joined straight to their chains'
first flops, repaired setup, then hold in both modes with a 10 ps margin,
then setup once more, and routed the 578 changed nets again: 0 violations
after four passes in 1 h 3 min, 47.6 GB at its peak with about 10 GB in
swap. On the stage's own timing (extraction for the nets it left alone,
placement parasitics for those it changed) setup went from -60.84 to
+1.98 ps at SS and hold from -34.60 to +20.24 ps at SS and from -12.93 to
+3.86 ps at FF, in both modes.

Timing after the ECO
--------------------

``final.tcl`` extracts the routed result again. Its report, in the
functional mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO stage, after its repairs
     - ``final.tcl``, extracted after the reroute
   * - setup WNS, TNS at SS
     - +1.98 ps, 0
     - -19.74 ps, -0.09 ns
   * - hold WNS at SS
     - +20.24 ps
     - -24.21 ps
   * - hold WNS at FF
     - +3.86 ps
     - -9.14 ps

The worst hold path is ``scan_in[11]`` through its new port buffer to the
``SI`` of ``u_angle_unit.held_tag[1]``, with no delay cell: the ECO timed
the buffer's long output net on placement parasitics, and its routed
delay is lower. ``final.tcl`` also counts the port budgets from clock
arrivals on placement parasitics (the input on that path is launched at
322.5 ps, against 330.4 ps in the ECO stage, which reads the SDC over the
extraction), so its port paths differ from sign-off's by a few ps. The worst setup path
ends at ``u_pair_engine1.u_reduction.cross_lower[3][12]``.

``final.tcl`` now reads the SDC over the extraction. Run on the ECO's
database of ``flow-14`` in a scratch folder (four threads), it reads
setup -19.74 ps (TNS -0.09 ns) and hold -15.45 ps at SS, against
sign-off's -19.74 ps and -15.39 ps; the input on the worst hold path is
launched at 331.3 ps, as in sign-off.

Sign-off
--------

``make signoff`` then ran on this build folder (``signoff_flow14.rst``):
SIGNOFF FAIL, with setup -19.7 ps and hold -15.4 ps at SS, slew on the
test enables of the copied clock gates, IR drop 1.11% and 1.27%, and the
clock-tree check's skew at 55.0 ps left open. The run is not signed off.

Before that run the stage keys had been rewritten from the committed
scripts while the databases kept their earlier dates, so ``make`` took
every stage from synthesis on as out of date. The only key input that had
changed after its stage ran is ``flow/scripts/load.tcl`` (commit
``939a766``, committed eight minutes after the floorplan stage ended), which
added the ECO stage to the list of stages that load a built tree; the
stages up to the route never load that way. The databases of
``floorplan`` to ``route`` were therefore dated again in stage order, by
hand, so that ``make`` took them as current.
