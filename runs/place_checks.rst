Checks of the placed database of flow-4
=======================================

The placed database of ``flow-4`` (``LANES = 1``, ABC at 650 ps, setup WNS
-193 ps) was read again, without changing it, by the floorplan check, by
sign-off's early run and by the corrected long-path report of
``place.tcl``. This record gives what each found.

Floorplan targets
-----------------

``scripts/check_floorplan.tcl`` with the scan-swapped and the placed
database met every target that it can judge:

::

   PASS outline: 282.852 x 226.260 um, width/height 1.2501 (1.25 within 1%)
   PASS start_utilization: 46.1% of the core (46% within 1 point), cells 24551 um2, macros 4448 um2
   PASS keepout_box: 20.00 x 20.00 um centred at (169.73, 101.80), target (169.71, 101.82)
   PASS keepout_empty: 0 instances overlap the keep-out
   PASS pin_sides: 498 ports, wrong:
   PASS slvt_share: 23006 of 181831 cells, 12.7% (35% at most)
   NOT CHECKED scan_chains: no scan_in port drives a flop yet, the chains are not stitched

The same check on a copy with ``ce_tdata[0]`` moved to the east edge
(``tests/cases/floorplan_moved_pin/make_bad.tcl``) failed as it should:

::

   FAIL pin_sides: 498 ports, wrong: {ce_tdata[0] (not on the west edge)}
   check_floorplan: 1 targets failed

Early sign-off
--------------

``signoff run signoff/quoll_svd.toml --early`` on this database failed one
item of ``sdc``:

::

   input_delay/func: cfg_rst_n: no [[timing.port]] gives input_ns (the SDC has [0, 0.889] ns as written at SS); rst_n: no [[timing.port]] gives input_ns (the SDC has [0, 0.444] ns as written at SS)

The locked limits give the resets a driver and a load but no budget. A run
with two ``[[timing.port]]`` entries for ``rst_n`` (0 to 0.444 ns) and
``cfg_rst_n`` (0 to 0.889 ns) added to the configuration passed all that the
early run judges: ``lock`` 2 of 2, ``placement`` 2 of 2, ``sdc`` 21 of 21,
``constrained`` 19 of 19 and ``exceptions`` 3 of 3. The SDC now bounds both
resets as asynchronous inputs instead (``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``), so the
configuration carries no reset budget and lists the two pins under
``[[crossing]]`` with the ``reset`` scheme for functional mode. That entry
has been read by ``signoff validate`` only; the ``crossings`` check needs a
full run.

Slew on the tie net
-------------------

The placement report of ``flow-4`` holds 71 pins over the 320 ps slew
limit. 60 of them are loads of one net, driven by the design's only
``TIELOx1`` cell and spread over the die (110 loads, 147 fF of wire), with
slews up to 3.8 ns:

::

   u_pair_engine0.u_reduction.accumulate[0].norm.u_tree.level.compress[1].u_adder.a[31]$_DFFE_PP_/D  320.00 3817.74 -3497.74 (VIOLATED)

The other 11 exceed the limit by 4 ps or less. Synthesis maps all constants
to one tie cell for each value, and ``repair_design`` leaves constant nets
alone. ``place.tcl`` now runs ``repair_tie_fanout`` for both tie cells ahead
of global placement. Tried on this database, followed by detailed placement
and nothing else, it inserted 110 ``TIELOx1`` and 6 ``TIEHIx1`` cells and
left 11 slew violations, none more than 12.5 ps over, which the stage's
later ``repair_design`` is there to clear. Setup WNS moved from -193.3 to
-196.1 ps. No full placement with the change has been run yet.

The loads include flops whose D input is constant, such as bit 31 of the
reduction's norm accumulators, ``slot_phi0[0]`` and bit 6 of ``square_carry``
in the port-energy unit. They hold a constant after their first load.

Long paths
----------

The corrected report names the launching register instead of the clock
port, and counts the cells between the two registers. The worst endpoints
of every unit lie within 7 ps of each other:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Cells
     - Unit
     - Path
   * - -193.3
     - 31
     - ``u_pair_engine1``
     - rotator ``imaginary_u[6]`` to ``imaginary_u[7]``
   * - -192.3
     - 33
     - ``u_pair_engine0``
     - ``real_stage[5]`` direction to ``imaginary_u[5]``
   * - -192.0
     - 29
     - ``u_pair_engine1`` to top
     - gain correction ``row_triple`` to ``out_y1``
   * - -189.7
     - 31
     - ``u_angle_unit``
     - ``phase_stage[5]`` to ``phase_stage[6]``
   * - -189.6
     - 28
     - top to ``u_pair_engine1``
     - ``red_lane`` to the reduction's correlation tree
   * - -189.4
     - 23
     - top to ``u_csr``
     - ``ev_matrix_done`` to the 32-bit counter ``matrices_done``
   * - -189.1
     - 32
     - ``u_angle_unit``
     - convergence test ``threshold_sum`` to ``negative_with``
   * - -187.2
     - 27
     - ``u_selection``
     - capacity ``select_tag`` to ``sum_value``
   * - -187.2
     - 27
     - ``u_ingest``
     - ``beat_add`` to ``accumulators``

Each register stage carries 23 to 34 cells, at about 30 ps a cell at the
slow corner, so no single stage stands out and the 889 ps period is missed
by the same amount everywhere.

What was not checked
--------------------

Hold, clock tree, routing and scan chains were not run. Timing rests on
ideal clocks and on the typical-only SRAM views.
