First placements
================

Run ``flow-1`` took the RTL at ``LANES = 2`` (``7f05859843c2``) through
synthesis, floorplan, power grid and scan, and stopped in global placement.
Run ``flow-2`` took the RTL at ``LANES = 1`` (``b990ab28fefc``), which the
RTL adopted after ``synth-1``, through placement.

flow-1: the placer was stopped in its first timing iteration
------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis
     - 258,948 cells, 37,053 um2 with the SRAMs' Liberty area
   * - floorplan
     - die 327.402 x 261.900 um, core 84,478 um2, start utilization 46.1%
   * - power grid
     - ``check_power_grid`` found every shape of VDD and VSS connected
   * - scan
     - 24,257 flops swapped to ``SDFH``, 4 synchronizer flops kept plain,
       173 clock gates with SE on ``scan_en``

The timing-driven placer runs a virtual ``repair_design`` and then a
rebuffering pass at each of its timing iterations. In this run the first
iteration printed its header and no progress row for 25 minutes:

::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: true.
   [INFO GPL-0101]    Iter: 294, overflow: 0.634, keep resizer changes at: 0, HPWL: 1421306468
      Iter   |    Area   | Removed | Inserted |   Pins

The run was stopped after 38 minutes in placement. The largest signal net
after scan insertion is ``scan_en``, with 24,430 loads (every SE pin of the
scan flops and clock gates), and both modes hold it constant.
``place.tcl`` now sets ``scan_en`` dont-touch for the placer and the timing
repairs, then releases it and runs ``repair_design`` once more, which
buffers it for slew and load. With that change the same pass of ``flow-2``
printed a progress row every two to three minutes (16,900 pins a row of
169,510). Whether ``scan_en`` alone caused the stall was not isolated,
since the netlist of ``flow-2`` is also a third smaller.

flow-2: the timing-driven placer was too slow at one lane
---------------------------------------------------------

``flow-2`` on the one-lane netlist (180,250 cells, ABC mapped for 650 ps,
die 282.852 x 226.260 um) repaired about 16,900 of
169,510 pins per progress row of the placer's first virtual repair, one row
every two to three minutes, so one timing iteration took about 25 minutes.
It was stopped after 65 minutes in placement, still in that repair. Since
wirelength-driven placement followed by the same repairs finishes the whole
stage in about 25 minutes, ``place.tcl`` now places that way (runs
``flow-3`` and ``flow-4``).
