First synthesis of the complete RTL
===================================

Run ``synth-1`` synthesized the first landing of the complete RTL at
``LANES = 2`` with ``make flow-synth`` and ``make flow-synth-hier``. That
landing was not kept, and the RTL has changed since in ``rotator_angles``
and ``port_energy``. Run ``flow-1`` repeats both on the RTL identified in
the table of runs.

Size against the plan
---------------------

The flat netlist is about three times the plan's estimate of the area, and
five times its count of cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - ``synth-1``
   * - cells
     - about 51,000
     - 261,630 (16,462 of them buffers from ABC)
   * - standard-cell area
     - 11,000 um2
     - 33,654 um2 (37,325 um2 with the SRAMs' Liberty area)
   * - flops
     - about 12,000
     - 24,265, and 173 inferred clock gates
   * - SLVT cells
     - at most 35%
     - 11.4%

The specification's ceiling is 100,000 cells, and sign-off's ``size`` check
allows 1.5 times that, buffers and ties aside. At 245,000 such cells this
netlist fails that check, so ``LANES = 1`` or a smaller rotator is needed
before the outline can be frozen. The outline that the floorplan derives
from this netlist at 46% utilization is 328.8 x 263.0 um, against about
205 x 164 um in the plan.

At one lane
-----------

The RTL has since been set to ``LANES = 1``. Run ``flow-2`` synthesized it
(``b990ab28fefc``) with the same scripts, except that ABC mapped for 650 ps
(``ABC_CLOCK_PERIOD_IN_PS``) instead of the 889 ps period.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``synth-1`` (two lanes)
     - ``flow-2`` (one lane)
   * - cells
     - 261,630
     - 180,250
   * - buffers from ABC
     - 16,462
     - 11,132
   * - standard-cell area
     - 33,654 um2
     - 23,743 um2
   * - flops and clock gates
     - 24,265 and 173
     - 20,497 and 173
   * - SLVT cells
     - 11.4%
     - 10.5%
   * - trial area of one ``pair_engine``
     - 11,246 um2
     - 6,084 um2
   * - outline at 46%
     - 328.8 x 263.0 um
     - 282.9 x 226.3 um

At one lane the netlist still holds about 169,000 cells without buffers and
ties, which is more than the 150,000 that sign-off's ``size`` check allows
against the specification's ceiling of 100,000.

Where the area is
-----------------

The hierarchical trial keeps each unit that the top instantiates and
flattens everything inside it. Its total of 33,722 um2 lies within 0.2% of
the flat netlist's 33,654 um2.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells each
     - Area each (um2)
     - Flop area each (um2)
   * - ``pair_engine``
     - 2
     - 91,798
     - 11,246
     - 1,617
   * - ``selection``
     - 1
     - 27,716
     - 3,542
     - 1,078
   * - ``angle_unit``
     - 1
     - 27,364
     - 3,469
     - 909
   * - ``ingest``
     - 1
     - 14,200
     - 2,144
     - 1,020
   * - ``loader``
     - 1
     - 6,230
     - 783
     - 320
   * - ``scheduler``
     - 1
     - 4,328
     - 633
     - 359
   * - ``crossbar``
     - 1
     - 3,986
     - 487
     - 235
   * - ``csr``
     - 1
     - 1,296
     - 165
     - 64

The two pair engines hold two thirds of the logic. An earlier trial, which
kept every module of an earlier landing, put 8,800 um2 of one engine in its
two rotator lanes and 2,700 um2 in its reduction.

Flow changes that this run decided
----------------------------------

The slang front end dropped the RTL's immediate assertions but connected
``direction[1]`` of every phase stage of ``rotator_angles`` to that of
stage 2, which Yosys's ``check`` reported as conflicting drivers:

::

   Warning: multiple conflicting drivers for rotator_angles.\phase_stage[2].next.direction [1]:

Yosys's own Verilog reader builds the same module with no problem, but it
cannot parse ``assert (x) else $error(...);``. Synthesis therefore reads
copies of the RTL from ``flow/scripts/strip_assertions.tcl``, in which each
assertion statement is an empty statement, and ``flow/scripts/synth.tcl``
runs ``check -assert`` before it renames the flops, so that a fault of this
kind stops synthesis with the net's name and not with an internal
assertion of ``rename``.

What was not checked
--------------------

The synthesized netlist was not simulated. The areas are those of Yosys's
``stat`` with the slow-corner Liberty, and the SRAM figures come from the
kit's typical-only views.
