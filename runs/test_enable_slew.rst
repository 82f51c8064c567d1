Slew on the clock gates' test enables
=====================================

Run ``flow-14`` copies each clock gate among its registers at the tree
stage (``flow/scripts/cts.tcl``), so that one gate's enable and test
enable (``SE``) nets reach up to 33 gates across the gate's region. The
stage calls ``repair_design`` on those nets, yet its electrical report
(``build/flow/reports/cts_tree_electrical.rpt``) lists 387 pins over the
320 ps slew limit at the slow corner, 383 of them ``SE`` pins of gate
copies, the worst at 1,139 ps. The later stages did not mend them: 823
pins at global routing and 871 after the ECO, with ``SE`` pins at up to
1,911 ps (``eco_electrical.rpt``).

Trial se-A
----------

Trial ``se-A`` loaded the repaired tree database of ``flow-14``
(``cts.odb``) with the functional SDC and placement parasitics, in a
scratch folder on two threads, and counted the slew violations of
``report_check_types -max_slew -violators``:

.. list-table::
   :header-rows: 1

   * - Step
     - Pins over the limit
     - Of them ``SE`` pins
   * - functional SDC as read
     - 387
     - 383
   * - after ``repair_design`` (55 s, nothing changed)
     - 387
     - 383
   * - ``unset_case_analysis`` on ``scan_en`` and ``test_mode``
     - 387
     - 383
   * - after ``repair_design`` (55 s, 20 buffers on 11 nets)
     - 0
     - 0
   * - functional SDC read again
     - 0
     - 0

The functional SDC holds ``scan_en`` and ``test_mode`` at 0 by case
analysis, and ``repair_design`` leaves alone the nets that the case
analysis makes constant, although the timer still reports their slew.
With the case analysis lifted for the repair alone, 20 buffers on 11 nets
mend every violation.

The fix, a repair with the case analysis lifted after the gate copies in
the tree stage and in each later repair, changes ``cts.tcl`` and so the
stage keys from the tree onward. It waits for the next full run; the
routed database of ``flow-14`` keeps the violations.
