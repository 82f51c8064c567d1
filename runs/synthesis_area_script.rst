ABC's area script at one lane
=============================

Run ``flow-6`` repeated ``flow-5`` with one change, ``ABC_AREA = 1``, so
that ABC maps with the platform's area script (``strash``, ``dch``,
``map``, then ``buffer``, ``upsize`` and ``dnsize`` on its own timing) in
place of the speed script. It took the placed setup WNS at the slow corner
from -191 ps to -32 ps, inside the -44 ps target, and it is now the flow's
setting. The stages ran on four threads, the count that ``flow/flow.mk``
now fixes for every stage up to placement.

What the mapping changed
------------------------

The speed script left 29 to 34 cells between registers on the worst paths
of every unit, with ripple chains of ``MAJx2`` and ``XNOR2x2`` cells at 30
to 45 ps each (``flow-5``, rotator stage ``real_stage[5]``)::

   2  2.67  19.09  30.98  628.69 v _223694_/Y (MAJx2_ASAP7_75t_SL)
   2  1.75  14.19  28.53  657.22 v _223695_/Y (AND2x2_ASAP7_75t_L)
   ...
                                -190.17   slack (VIOLATED)

With the area script the worst path before repair was already shallower,
and ``repair_timing`` could close most of the rest::

   Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |    WNS   |   StTNS   |   EnTNS  | Viol
      0*|       0 |       0 |        0 |      0 |   0 | +0.0% | -313.990 |  -35193.8 | -185933.1 | 2008
   final|      49 |    2397 |      283 |      2 | 127 | +0.2% |  -33.633 |  -27605.6 |     -62.0 |    2

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, ideal clocks)
     - ``flow-5`` (speed script)
     - ``flow-6`` (area script)
   * - synthesized cells
     - 180,250
     - 193,218
   * - synthesized area (um2)
     - 27,414
     - 27,822
   * - violating endpoints before repair
     - 5,210 (``flow-3``)
     - 2,008
   * - setup WNS after placement (ps)
     - -191
     - -32
   * - setup TNS after placement (ns)
     - -308
     - -0.13
   * - hold WNS, fast corner (ps)
     - -16
     - -16
   * - placed cells, utilization
     - 181,947, 47%
     - 194,593, 47%

The worst remaining endpoints (``reports/place_long_paths.rpt``) start at
the lane select ``red_lane`` and end in the reduction's compressor trees,
24 cells deep, behind four buffers that share out its load.

ABC's clock period
------------------

A second trial gave the speed script 450 ps in place of 650 ps. Its
netlist was the same as at 650 ps, cell for cell (180,250 cells,
27,414.04 um2): neither platform script uses the ``-D`` target that the
period sets, so ``ABC_CLOCK_PERIOD_IN_PS`` was taken out of the
configuration. The difference between ``flow-3`` and ``flow-4`` therefore
had another cause, which was not traced.

Not checked
-----------

The cell count grew by 7%, which widens the miss of the size bar (150,000
synthesized cells). The SLVT share of the placed design was not counted in
this run.
