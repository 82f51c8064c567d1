Quoll-SVD runs
==============

Each row is one run of the flow in ``flow/flow.mk`` (see ``flow/README.rst``)
on the RTL as it stood. The RTL column gives the first twelve hex digits of
the SHA-256 of ``rtl/*.v`` joined in name order, where the run kept a copy.
Timing is at the slow corner (SS, 0.63 V, 100 C) with the functional SDC,
its uncertainty and derates, and ideal clocks, since no clock tree is built
yet. Hold is at the fast corner with
ideal clocks and is only indicative. Every figure that passes through an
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
     - placement
     - FLOW1_CELLS
     - FLOW1_AREA
     - FLOW1_UTIL
     - FLOW1_WNS
     - FLOW1_TNS
     - FLOW1_HOLD
     - FLOW1_OVERFLOW
     - not run
     - ``place_first.rst``

No run has reached detailed routing, so there is no DRC count. The grid's
sizes are derived in ``power_grid.rst``.
