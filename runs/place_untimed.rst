Wirelength-driven placements at one lane
========================================

Runs ``flow-3`` and ``flow-4`` took the RTL at ``LANES = 1`` through
synthesis, floorplan, power grid, scan swap and placement with the placer's
timing mode off. Both decided something: ``flow-3`` that wirelength-driven
placement with the repairs after it is fast enough for every landing, and
``flow-4`` that the remaining setup misses come from carry chains that the
synthesis maps serially.

flow-3: placement by wirelength
-------------------------------

The first attempt of ``flow-3`` ran ``global_placement -timing_driven``.
After 30 minutes its log (written in blocks) still ended in the header of
the first timing iteration, like that of ``flow-2``::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: true.
   [INFO GPL-0101]    Iter: 278, overflow: 0.634, keep resizer changes at: 0, HPWL: 732341476

The run was stopped and repeated with wirelength-driven placement, followed
by ``repair_design`` and ``repair_timing``. Global placement then took 442
iterations and the whole stage about 25 minutes on eight threads.
``place.tcl`` now places this way.

The repairs took the setup WNS at the slow corner from -648 ps to -214 ps:

::

   Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |    WNS   |   StTNS   |   EnTNS   | Viol
      0*|       0 |       0 |        0 |      0 |   0 | +0.0% | -647.988 | -436973.6 | -918012.8 | 5210
   final|       1 |    5327 |      269 |     10 | 163 | +0.2% | -214.071 | -374725.2 | -450828.3 | 4240

The report after ``repair_design`` also showed 146 ns of slew on every SE
pin: ``repair_design`` leaves a net under case analysis alone, so
``scan_en`` (20,597 loads) was never buffered. ``place.tcl`` now lifts the
case while ``scan_en`` is buffered.

flow-4: ABC mapped for 650 ps
-----------------------------

ABC's model has no wires, uncertainty or derate, so ``flow-4`` gave it
650 ps (``ABC_CLOCK_PERIOD_IN_PS``) in place of the 889 ps period. The
netlist grew from 174,027 to 180,250 cells (26,835 to 27,414 um2).

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, ideal clocks)
     - flow-3
     - flow-4
   * - setup WNS after repair (ps)
     - -214
     - -184
   * - setup TNS (ns)
     - -451
     - -298
   * - violating endpoints
     - 4,240
     - 3,074

The worst paths are spread over every unit at about the same slack, which
points at the mapping rather than at one stage. The path to bit 31 of the
``MATRICES_DONE`` counter shows it: the increment is a chain of 21 OR gates
(1,023 ps of arrival against 834 ps required). The rotator stages are
chains of about 30 AO21, OA21 and MAJ cells, although the synthesis script
maps adders through a Kogge-Stone carry unit. The carry trees therefore do
not survive ABC's restructuring, and the 889 ps period cannot be met with
this mapping however the placement is tuned.

flow-5: tie cells
-----------------

``flow-5`` repeated the placement of ``flow-4``'s scan database with the
current ``place.tcl``, which gives every constant load its own tie cell and
checks the constraints without the missing-input-delay test. The setup
figures barely moved (WNS -191 ps, TNS -308 ns), and the final
``repair_design`` found 5 slew and 1 capacitance violations, against 80
and 9 in ``flow-3``. The global route at the end of the script wrote no
congestion report, and its summary is not in the log, so the overflow is
not known.

What follows
------------

The next run keeps the parallel-prefix adders through technology mapping,
then pipelines whatever is still long. The step loop has 11 cycles of
margin (55 of 66) for added stages. Clock tree, routing, scan chains and
the power analysis were not run.
