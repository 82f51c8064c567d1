Clock trees
===========

The first clock-tree runs took the placed database of ``flow-6``, with the
scan chains stitched, through ``cts.tcl``. They decided how the branches
behind the clock gates are balanced and how the SRAMs are clocked.

First tree
----------

The tree builder gives each of the 172 clock gates of ``clk`` a tree of
its own and puts the gates on a separate tree from the 1,929 ungated
registers. It balances the gated trees against each other only by
inserting delay buffers high in the tree (``CTS-0036 inserted 67 delay
buffers``). Timed without clock-wire parasitics, the registers behind one
gate arrived within 5 ps of each other, but the means of the gates' groups
spread from 217 ps (the large groups of 350 to 380 registers) to 330 ps.
With the parasitics of M5 clock wires the first tree read, at the slow
corner::

   clock    corner  early_ps   mean_ps   late_ps   skew_ps
   clk      slow      341.1     404.8     569.3     228.2
   cfg_clk  slow      362.2     398.7     438.1      75.9

The late end was an SRAM clock pin. The SRAM pins had been hung on the
nearest leaf net of the register tree, and a 25 fF pin on a small leaf
buffer 70 um away arrived 150 ps after the registers. Setup repair after
this tree ended at -47 ps, but hold repair found 11,838 failing endpoints
at the fast corner, inserted 8,457 buffers and still stopped at -156 ps on
the write data of a port buffer (``RSZ-0064 Unable to repair all hold
checks within margin``). That run was stopped before routing. A failure in
its report step also lost the database, so ``cts.tcl`` now saves a
checkpoint of the tree and writes its database before the reports.

Balanced gated branches
-----------------------

``cts.tcl`` now measures the mean arrival of the registers behind each
clock gate at the slow corner and puts delay buffers (``BUFx2``) in front
of each gate whose group is early, in two rounds, aiming at the latest
group. Each SRAM clock pin gets a ``BUFx16f`` of its own, placed beside the
nearest ungated leaf buffer and driven by that buffer's input.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - first tree
     - balanced
   * - spread of the gated groups' means (ps)
     - 67 (362.5 to 429.3)
     - 27 (421.8 to 448.9)
   * - delay buffers in front of clock gates
     - none
     - 323 (195, then 128)
   * - ``clk`` mean arrival (ps)
     - 404.8
     - 438.7
   * - ``clk`` earliest to latest (ps)
     - 341.1 to 569.3
     - 381.6 to 560.6
   * - ``cfg_clk`` delay buffers, mean arrival
     - 8, 398.7
     - 10, 446.6

The balance costs 34 ps of insertion delay, which the plan limits to
320 ps, and the SRAM clock pins are still the late end: the column stores
lie up to 73 um from the nearest ungated leaf buffer. Neither the plan's
insertion delay nor its 30 ps of skew is met yet.

The balance did not pay off in the repairs that follow the tree. The delay
buffers lengthen the part of each clock path that two registers do not
share, which the 5% derate then widens, and setup repair ended worse than
on the tree as built:

.. list-table::
   :header-rows: 1

   * - Figure after the tree's repairs
     - as built (``flow-7``)
     - balanced (``flow-8``)
   * - setup WNS, slow corner (ps)
     - -39.4
     - -64.2
   * - setup TNS (ns)
     - -0.75
     - -8.13
   * - hold endpoints failing before hold repair
     - 12,607
     - 14,019
   * - hold WNS before repair, fast corner (ps)
     - -167.9
     - -142.2

The worst hold misses in both runs are on the SRAMs' inputs, which the
late SRAM clocks cause (``route_first.rst``). The next tree should clock
the SRAMs from higher in the register tree and balance the gated groups
with less added delay, or not at all.

Balanced tree on the current RTL
--------------------------------

Run ``flow-10`` took the placement of ``flow-9`` (RTL ``03ebb78ce729``,
setup WNS -3 ps placed) through the same stitch and tree stages. The gated
groups spread further on this netlist, from 375.5 to 481.1 ps, and two
rounds of 522 and 107 delay buffers left them 56 ps apart::

   clock    corner  early_ps   mean_ps   late_ps   skew_ps
   clk      slow      394.9     477.3     583.9     189.0
   cfg_clk  slow      432.2     470.8     508.1      75.9

Setup repair after this tree ended at -132 ps, and the worst paths are now
the ``ce_`` inputs into the ingest's registers::

   -129.13   slack (VIOLATED)   Startpoint: ce_tvalid (input port clocked by clk)
                                Endpoint: u_ingest.slots_reserved[5]$_SDFF_PP0_

The port budgets count from the mean arrival of all registers, which the
delay buffers raise, while the ungated registers at the ports stay early,
so every input path loses the difference. Hold repair added 17,664 buffers
and stopped at -127 ps on the SRAM inputs. This run decided that the
balancing by added delay goes: the next tree is to be built as the tool
builds it, with the SRAM clocks taken from higher in the register tree and
the port registers kept near the mean.

Tree as built, SRAMs on the nearest tree net
--------------------------------------------

Run ``flow-11`` took the placement of ``flow-9`` through ``cts.tcl`` with
the balancing by added delay removed. The tree builder put the 175 clock
gates on one tree and the 1,953 ungated registers on another, and balanced
the two with 82 delay buffers of its own (``CTS-0036``).

The SRAM clock pins took three attempts, all in this run's scripts. A twin
beside the nearest ungated leaf buffer, as in ``flow-8``, and a twin beside
the driver of the net that it taps both left the SRAMs 50 to 200 ps behind
the registers' mean, and climbing up to three tree levels gained less than
20 ps::

   round 2: clkbuf_sram_3 at 611.8 ps, mean 410.8 ps, tap clknet_2_2_1_clk_regs

The delay is in the wire, not in the tree level: the SRAMs lie 40 to 70 um
from the nearest ungated leaf buffer, and one wire of that length into a
25 fF pin costs 45 to 170 ps. The twin now sits beside the SRAM pin and
taps the ungated tree net that passes nearest, which may be a net to the
clock gates or a trunk. Every SRAM clock then arrived no later than 11 ps
after the registers' mean, and up to 175 ps before it::

   round 3: clkbuf_sram_0 at 422.8 ps, mean 412.2 ps, tap clknet_2_1_1_clk_regs
   round 3: clkbuf_sram_7 at 236.5 ps, mean 412.2 ps, tap delaynet_56_clk

An early SRAM clock costs setup on the SRAM inputs, whose paths from their
registers are one or two cells long, and gives the read paths more time.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``flow-10`` (balanced)
     - ``flow-11`` (as built)
   * - ``clk`` slow: earliest, mean, latest (ps)
     - 394.9, 477.3, 583.9
     - 240.6, 412.2, 517.0
   * - ``cfg_clk`` mean, slow (ps)
     - 470.8
     - 421.0 (9 delay buffers)
   * - setup WNS, TNS after repair (slow)
     - -132 ps, not kept
     - -50.7 ps, -0.13 ns
   * - hold endpoints failing before repair
     - not kept
     - 12,086
   * - hold buffers, hold WNS after repair (fast)
     - 17,664, -127 ps on SRAM inputs
     - 13,577, -115 ps on scan inputs

Without the added delay, the mean arrival falls by 65 ps, and the ingest's
input paths improve from -129 to -51 ps but still lead the setup misses
(``ce_tvalid`` to ``u_ingest.ready_q``, through 11 cells). Hold now fails
on shift paths between registers of different clock gates: a gated register at 217 ps drives the
scan input of an ungated one at 344 ps (fast corner), and the hold repair
stopped with ``RSZ-0064``. The skew is spread inside both trees: the
ungated registers average 431 ps and the gated ones 410 ps at the slow
corner, so taking three of the tree builder's delay buffers out of the
ungated branch (tried on this run's tree) moved hold only from -137 to
-120 ps. A second hold repair on the repaired tree, also tried, reached
-83 ps after 4,300 more buffers and was still adding them at about ten a
pass. Neither change is in ``cts.tcl``; hold is repaired once more on the
routed parasitics (``eco.tcl``).

Hold repair with the delay cells
--------------------------------

The platform's don't-use pattern ``*xp*_ASAP7*`` bars the weak drive
sizes, and with them the four delay cells ``HB1xp67`` to ``HB4xp67``. Run
``flow-13`` (below) rebuilt ``flow-11`` from an empty build folder and gave
the same tree and figures. On its saved tree (``build/flow/cts_tree.odb``),
with the stage's own setup repair and hold margin and the four delay cells
freed, one hold repair inserted 4,005 buffers and left -77.1 ps (TNS
-7.67 ns); three more calls left one endpoint at -22.6 ps
(``u_angle_unit.b_norm[4][9]`` scan input), with setup at -51.5 ps and
TNS -0.31 ns. The stage as committed, with ``BUFx2`` alone, inserts 13,577
and leaves -115 ps. One delay cell on a shift path gives 35.7 ps at the
fast corner against 11.9 ps for ``BUFx2``::

   29.30  246.80 v u_ingest.beat_data[57]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   35.69  282.49 v hold1322/Y (HB4xp67_ASAP7_75t_L)

The trial ran in a scratch session beside the detailed route of
``flow-13``. ``eco.tcl`` frees the delay cells and repeats the hold repair
until it stops gaining; ``cts.tcl`` is unchanged, so that ``flow-13`` stays
reproducible from the committed scripts.
