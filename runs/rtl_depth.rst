Logic depth in the RTL
======================

Run ``flow-9`` placed RTL ``03ebb78ce729``, which cuts the logic between
registers in the pair engines, the angle unit, the convergence test, the
ingest, the result buffer and the crossbar, with the flow of ``flow-6``
(ABC's area script, four threads). Placed setup WNS at the slow corner went
from -32 ps to -3 ps, and the failing endpoints before repair from 2,008 to
376.

What changed
------------

The synthesized netlist of ``flow-5``, timed by ``scripts/synth_timing.tcl``
(no wires, high-fanout nets buffered), showed where the depth was: 29 to 34 cells between registers in
the CORDIC stages of both the rotators and the angle unit, 27 to 29 behind
the reduction's lane select, 32 in the convergence test and up to 15
buffers on the result buffer's head pointer. The changes keep every
latency, the step loop (55 cycles) and the arithmetic:

* Each vectoring stage of the angle unit, and the first phase stage and
  angle path of the rotators, forms both outcomes of its second iteration
  in carry-save form and picks one by the first iteration's sign, so a
  stage holds one carry-propagate add instead of two in series.
* Each rotator stage registers its own copies of its add and subtract
  controls one cycle ahead of the data, in place of decoding them from the
  shared direction and bypass bits in the same cycle.
* The reduction registers its lane select ahead of the multipliers, which
  costs no cycle because the products were ready early.
* The convergence test moves its register boundaries to start when Kc is
  ready, and forms both products before one 51-bit compare.
* The ingest's add flags, the result buffer's head pointer and the
  crossbar's write mask are registered once for each group of their loads
  (``keep`` stops synthesis from merging the copies).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, ideal clocks)
     - ``flow-6``
     - ``flow-9``
   * - synthesized cells
     - 193,218
     - 204,320
   * - synthesized area (um2)
     - 27,822
     - 28,759
   * - setup WNS before repair (ps), failing endpoints
     - -314, 2,008
     - -196, 376
   * - setup WNS after placement (ps)
     - -32.2
     - -2.9
   * - setup TNS after placement (ns)
     - -0.13
     - -0.014
   * - placed cells, utilization
     - 194,593, 47%
     - 205,566, 47%

The worst endpoints of ``flow-9`` are in the selection's result buffer
(``u_sort.ge02`` to ``u_energy.g_element[*].rows``, 17 to 22 cells).

On this RTL the bench passes all 12 runs, coverage is 99.9% of lines and
99.6% of branches, the mutants are caught 28 of 30 and 19 of 20 in control
logic, the four-state reset check and the unit benches pass, and the step
loop stays at 55 cycles. The floorplan check passes on the placed design,
with an outline of 289.6 x 231.7 um and 7.3% SLVT cells. The 11,000 extra
cells widen the miss of the size bar. The clock tree and routing have not
been run on this RTL.
