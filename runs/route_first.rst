First routing
=============

Run ``flow-8`` took the placement of ``flow-6`` through the scan chains,
the balanced clock trees (``clock_tree.rst``) and global routing, and then
started detailed routing. Global routing met the requirement of zero
overflow with room to spare. Detailed routing did not finish: the router
ran out of the machine's 47 GB of memory in its first pass.

Scan chains
-----------

``scan_chains.tcl`` stitched 20,489 scan flops into 15 ``clk`` chains of
1,362 or 1,363 flops and one ``cfg_clk`` chain of 57, and left the eight
synchronizer flops out. The chain wiring cost setup slack before the tree:
``worst slack max -93.81`` after stitching against -32 ps at placement.
The stage ran with a copy of the script that stopped on a typing error in
its closing timing report, after it had saved the database; the committed
script differs from it only there and in one comment.

Clock trees and repair
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - after the tree (``cts.tcl``)
     - after global routing (``grt.tcl``)
   * - setup WNS, slow corner (ps)
     - -64.2
     - -112.3 (router's parasitics)
   * - setup TNS (ns)
     - -8.13
     - -51.1
   * - hold WNS, fast corner (ps)
     - -128.2
     - -132.9
   * - hold buffers
     - 4,640 (``RSZ-0064``: not all repaired)
     -
   * - placed cells, utilization
     - 214,883 (with fillers' rows empty), 50%
     - 214,883, 50%

The hold misses that remain are on the SRAMs' inputs. The SRAM clock pins
arrive about 110 ps after the registers that drive them, since the nearest
ungated leaf buffer is up to 73 um away and the twin buffer that drives
each pin sees a slow edge on a loaded branch net::

   13   57.1   81.4   37.0  403.3 ^ clkbuf_4_8_0_clk_regs/Y (BUFx8_ASAP7_75t_SL)
    1   35.1   28.1   99.9  503.2 ^ clkbuf_sram_3/Y (BUFx16f_ASAP7_75t_SL)
             107.3   45.7  548.9 ^ u_port_buffer.u_bank3.u_macro/clk (fakeram_256x64)
   ...
                            -88.0   slack (VIOLATED)

(slow corner; -128 ps at the fast corner). A setup repair in ``grt.tcl`` on
the router's parasitics ran for over 40 minutes without printing its first
progress row and was stopped, so the global-route stage now repairs only
slew and capacitance.

Global routing
--------------

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1529192        613007           40.09%             0 /  0 /  0
   M3             2072154        674937           32.57%             0 /  0 /  0
   M4             1591835        237971           14.95%             0 /  0 /  0
   M5             1582473         85490            5.40%             0 /  0 /  0
   M6             1053890         46316            4.39%             0 /  0 /  0
   M7              934618           425            0.05%             0 /  0 /  0
   Total          8764162       1658146           18.92%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1263158 um

``make flow-check-overflow`` passed (``PASS central_overflow: no overflow
in the central network (total overflow 0)``). On a copy routed with 90% of
every layer's tracks taken away it failed as it must: ``FAIL
central_overflow: 12918 congested tiles in the central network (total
overflow 769047)``.

Detailed routing
----------------

Pin access took 9 minutes on eight threads. The first pass then grew from
8 GB to 38 GB in its first 20%, and the kernel stopped the router at
45 GB::

   Completing 10% with 0 violations.
   elapsed time = 00:01:55, memory = 20751.12 (MB).
   Completing 20% with 0 violations.
   elapsed time = 00:04:50, memory = 37876.65 (MB).
   Out of memory: Killed process 23641 (openroad.bin) total-vm:45836352kB, anon-rss:44995576kB

That run kept the router's guide updates (``-save_guide_updates``). A
second run without them, which ``route.tcl`` now is, grew the same way
(20,763 MB at 10%, 37,859 MB at 20%, eight threads) and was stopped before
the kernel stopped it. The pass reported no violations at 10% or 20%.
A third run on two threads took 30 minutes for pin access and reached the
same memory at the same point (``Completing 10% with 0 violations``,
``memory = 19519.15 (MB)``), so the growth does not follow the thread
count. Whether it follows the power grid's 6.25 million V1 shapes that the
router loads (``V1 shape region query size = 6251426``) or the size of the
design was not settled in these runs.

Not run
-------

Detailed routing to the end, fill, extraction, GDS, the hand-off views and
the sign-off of the routed design.

Memory of the first pass
------------------------

The router's progress lines print the violations counted when the running
batch of routing windows started, and they read 0 up to 20% and 8,053 at
30% (run ``flow-11``)::

   Completing 20% with 0 violations.
   elapsed time = 00:05:18, memory = 39243.82 (MB).
   Completing 30% with 8053 violations.
   elapsed time = 00:07:53, memory = 45620.62 (MB).

So the first batch covers about a quarter of the die, and the memory grows
only while it is open: every window of the batch keeps its results until
the whole batch is written back. Past 30% the resident memory stays at 46
to 47 GB. The batch follows the die's area in routing windows, not the
thread count, which is why two threads grew as fast as eight.

Two changes were tried on the ``flow-8`` database. Preloading jemalloc in
place of the C library's allocator changed nothing (19,880 MB at 10%, as
before). A swap file of 40 GB on the machine let the run through: the
kernel moved up to 20 GB of the router's pages out, and the first pass of
``flow-8`` reached 80% (47,236 MB resident) before it was stopped to free
the machine for ``flow-11``. Detailed routing at this size therefore needs
the swap file (``README.md``).

First complete detailed route
-----------------------------

Run ``flow-11`` (RTL ``03ebb78ce729``) took the global route of its own
tree through ``route.tcl`` on eight threads with the swap file in place.
The router converged to no violations in eight passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time
   * - 0
     - 41,632
     - 46.5 min (5 h 23 min of CPU), peak 47,793 MB resident
   * - 1
     - 4,396
     - about 65 min
   * - 2
     - 2,379
     - about 30 min
   * - 3
     - 57
     - a few minutes
   * - 4 to 6 (guide tiles)
     - 15 after pass 6
     - a few minutes
   * - 7 (stubborn tiles)
     - 0
     - a few minutes

Pass 0 left mostly M2 end-of-line keep-out (14,070) and M2 and M3 short,
spacing and recheck markers. The routed database was then lost: the
filler step stopped the stage before it saved anything::

   [ERROR DPL-0050] No fillers found for SLVTN.
   Error: route.tcl, 27 DPL-0050

The SLVT cells carry an implant of their own, and the filler list held
only LVT cells. A trial on the global-route database placed 307,936
fillers once the SLVT fillers and decaps were added to the list.
``route.tcl`` now lists both, and saves the routed wires
(``build/flow/route_unfilled.odb``) before its checks and the filler.

The pass times are read from this run's progress lines. Its log was
overwritten by the rerun that followed, so the table is all that is kept.

Run flow-13: the first saved route
----------------------------------

Run ``flow-13`` rebuilt the partition from an empty build folder on a new
machine (``make flow-grt``, then ``make flow-route``), on the RTL of
``flow-11`` (``03ebb78ce729``). Every stage up to global routing gave the
figures of ``flow-11`` again: 204,320 synthesized cells, placed WNS
-2.93 ps, the same SRAM clock taps, 13,577 hold buffers, and on
global-route parasitics WNS -57.27 ps, TNS -4.30 ns and hold -103.39 ps.
Synthesis to the global-route database took 54 minutes (synthesis 7,
placement 8, stitching 3, trees and their repair 18, global routing 14).

The detailed route ran on twelve threads with the 40 GB swap file, and its
passes left the same counts as in ``flow-11``:

.. list-table::
   :header-rows: 1

   * - Step
     - Violations after it
     - Elapsed (CPU)
   * - pin access
     -
     - 6 min 15 s (1 h 14 min)
   * - pass 0
     - 41,632
     - 39 min 50 s (5 h 55 min), peak 47,275 MB resident
   * - pass 1
     - 4,396
     - 64 min 50 s (8 h 22 min)
   * - pass 2
     - 2,379
     - 20 min 31 s
   * - pass 3
     - 57
     - 9 min 14 s
   * - passes 4 to 6 (guide tiles)
     - 17, 15, 15
     - under a minute each
   * - pass 7 (stubborn tiles)
     - 0
     - 1 min 13 s

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 19:19:28, elapsed time = 02:16:38, memory = 38180.22 (MB), peak = 47274.73 (MB)
   saved build/flow/route_unfilled.odb
   [INFO DPL-0001] Placed 307936 filler instances.
   saved build/flow/route.odb

Swap held up to 21 GB while pass 0 ran. Twelve threads took pass 0 from
46.5 to 39.8 minutes and left pass 1 where it was (65 minutes on eight),
so the whole route took 2 h 17 min.
