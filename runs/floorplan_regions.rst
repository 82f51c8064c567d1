Floorplan regions
=================

The floorplan follows the data flow from west to east: ingest, the port
buffers, the loader, the column store, the central network and the
selection. The plan's first cut put the port buffers at 8% of the width
and the column store at 31%, and asked that no region start above 55% of
its rows once the regions are sized from the hierarchical trial.

Two floorplans of the ``synth-1`` netlist (outline 328.8 x 263.0 um) were
made with ``flow/scripts/floorplan.tcl`` in a scratch folder and measured
with ``flow/scripts/regions.tcl``. The start area of a region is its units'
share of the trial, with flops grown by 25% to their scan twins, applied to
the netlist's cell area. The regions run from west to east: ingest up to
the east edge of the port buffers (with the rows above and below them), the
loader up to the column store, the central network up to 88% of the width,
and the selection.

.. list-table:: Start density, plan fractions and adopted positions
   :header-rows: 1

   * - Region
     - Units
     - Plan: rows (um2)
     - Plan: start
     - Adopted: rows (um2)
     - Adopted: start
   * - ingest
     - ``ingest``
     - 12,233
     - 18.2%
     - 9,909
     - 22.5%
   * - loader
     - ``loader``
     - 10,428
     - 7.7%
     - 4,357
     - 18.4%
   * - central
     - ``crossbar``, ``pair_engine`` (2), ``angle_unit``, ``scheduler``
     - 47,241
     - 55.5%
     - 55,636
     - 47.1%
   * - selection
     - ``selection``, ``csr``
     - 9,140
     - 40.5%
     - 9,140
     - 40.5%

At the plan's fractions the central network started at 55.5%, while the
ingest and loader regions held mostly empty rows. Ingest fits in the rows
above and below the port buffers, and the loader needs less than one row
band. The adopted floorplan therefore places the port buffers one full row
band (14 um plus the halo) from the west edge of the core and the column
store one band east of them, which moves both 8.9 and 32.2 um west and
gives the central network the difference. All regions then start below
55%.

The outline, and with it these figures, follows the synthesized area, so
the table is repeated for each run in the run table's record. Placement
does not fence the regions, so the placed density of a region can differ
from its start.

One lane, run ``flow-6``
------------------------

At one lane the outline shrank with the cell area while the selection kept
its size, and with the split at 88% of the width the selection region
started at 64.5%. The split moved to 82% of the width (233.6 um), which
``regions.tcl`` and the central-network overflow check both use. From
``build/flow/reports/regions.rpt``::

   region        x0_um    x1_um   rows_um2  start_um2     start placed_um2    placed
   ingest          1.1     51.4       8143       2821     34.6%       2977     36.6%
   loader         51.4     69.7       3714        893     24.0%       1834     49.4%
   central        69.7    233.6      35350      16980     48.0%      17075     48.3%
   selection     233.6    283.8      10457       4254     40.7%       3502     33.5%
