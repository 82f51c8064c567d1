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

Trial se-B
----------

Trial ``se-B`` ran the scripts as now committed (``flow/scripts/ports.tcl``
and its callers) from placement to global routing, in the scratch build
folder ``/var/cache/quoll_trials/wt_build``, starting from the scan-flop
database of run ``flow-14`` (synthesis to scan flops are unchanged). Every
``repair_design`` now lifts the case analysis on ``scan_en`` and
``test_mode``, and the tree stage's repair buffers the ``scan_in`` ports
after the chains are ordered again, before its hold repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``flow-14``
     - ``se-B``
   * - placement: nets repaired with the case analysis lifted
     - ``scan_en``, 302 buffers
     - ``scan_en`` and ``test_mode``, 304 buffers
   * - tree stage: pins over the slew limit (SS)
     - 387
     - 2 (322 ps)
   * - tree-stage repair: ``scan_in`` ports buffered
     - 0
     - 16
   * - tree-stage repair: pins over the slew limit (SS)
     - 387
     - 0
   * - tree-stage repair: setup WNS, TNS (SS)
     - -48.0 ps, -1.33 ns
     - -48.0 ps, -1.33 ns
   * - tree-stage repair: hold, both modes (SS, FF)
     - +15.6 ps, +3.0 ps
     - +25.4 ps, +3.0 ps
   * - tree-stage repair: removal in shift (SS, FF)
     - +101.6 ps, +43.0 ps
     - +101.6 ps, +43.0 ps
   * - cells, delay cells, SLVT
     - 232,094, 10,283, 9.0%
     - 232,129, 10,285, 9.0%
   * - global routing: overflow
     - 0
     - 0
   * - global routing: pins over the slew limit (SS, after its repair)
     - 823
     - 0
   * - global routing: setup WNS, TNS; hold WNS (SS, global-route
       parasitics)
     - -65.7 ps, -7.13 ns; -18.7 ps
     - -59.0 ps, -7.04 ns; -18.3 ps

The trial has not been routed in detail; whether the route keeps the test
enables within the limit, and the ``scan_in`` paths' hold, is for the next
run, which can start from this global route while its scripts stay as
committed. The routed database of ``flow-14`` keeps the violations.
