Sign-off of run flow-14
=======================

``make signoff SIGNOFF_ARGS="--record -j 6"`` ran at commit ``8834588`` on
the build folder of run ``flow-14``: the stages up to the route were
current by their content keys (``closure_first.rst`` says how the keys were
checked), and the command ran the ECO's result (``eco.rst``, run
``eco-14``) through the final stage, the GDS, the views, the project's own
checks and the whole ``signoff run``, which took 56 minutes on six jobs.
RTL ``03ebb78ce729``. ``signoff.csv`` holds the figures that ``--record``
wrote.

The verdict is SIGNOFF FAIL: the partition is not signed off. 23 checks
pass; ``slack``, ``electrical`` and ``faults`` fail, ``ir`` is open, and
``rtl`` and ``clocks`` fail only because their pending rows now name
nothing that fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Run ``flow-13``
     - Run ``flow-14``
   * - slack
     - setup -42.8 ps at SS; hold -106.6 (SS), -96.0 (TT), -90.9 ps (FF);
       removal -89.0 ps in scan shift
     - setup -19.7 ps at SS (15 of 43,697 endpoints, 0.09 ns in all);
       hold -15.4 (SS), -5.2 (TT), -0.9 ps (FF) on one path in both modes;
       removal met
   * - clocks
     - port registers up to 60.7 ps from the mean; clock slew 151 ps at TT
     - passes: port registers within 25.9 ps at SS, clock slew 35.0 ps at
       TT
   * - electrical
     - 36 unbuffered ports; 3 pins at 390 ps
     - every port buffered; 825 pins over 320 ps at SS, all on the test
       enables of copied clock gates (worst 1.85 ns)
   * - rtl
     - 5,206 of 20,812 next states not proved
     - passes: 21,014 of 21,403 next states proved, the rest on 20,000
       random cycles with no difference; 951 of 951 SRAM inputs
   * - ir
     - 1.13% VDD, 1.20% VSS at the column store
     - 1.11% VDD, 1.27% VSS at two of the tree's ``BUFx24`` delay buffers
   * - power
     - 122.7 mW
     - 145.3 mW (clock network 42.3 mW, SRAMs 40.7 mW)
   * - faults
     - not entered
     - 7 of 8 faults fail their check as they must; the clock-tree fault
       cannot be shown, because the check fails on the clean design
   * - drc, lvs, routing
     - pass
     - pass: 0 violations in the deck's sample of 140 of 696 windows
       (74,005 markers in 15 rules that it does not judge), 0 opens and
       shorts over 224,192 nets
   * - mutants, gatesim, bench, coverage
     - pass
     - pass: 28 of 30 and 19 of 20 mutants, 24 of 24 gate-level runs on
       the synthesized and routed netlists, 99.9% of lines

Figures of the run
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die, core
     - 289.602 x 231.660 um, core 287.442 x 229.500 um
   * - placed cells, cell area, utilization
     - 224,957 cells, 29,442 um2 of standard cells and 4,448 um2 of SRAMs,
       51.7%
   * - SLVT share
     - 9.0% (20,274 of 224,957; ``make flow-check-final``)
   * - clock arrival (mean over the registers), ``clk``
     - 359.1 ps SS, 283.4 ps TT, 243.5 ps FF
   * - clock arrival, ``cfg_clk``
     - 354.2 ps SS, 275.9 ps TT, 232.1 ps FF
   * - clock skew over the ``clk`` registers and SRAM clock pins (SS)
     - 55.0 ps (337.5 to 392.5 ps nominal); the clock-tree check's limit
       is 50 ps
   * - port registers from the mean, clock slew
     - 25.9 ps at SS in func (44.5 allowed), 35.0 ps at TT
   * - wire, vias
     - 1.00 m of wire on M2 to M7, 2,062,200 vias
   * - power on the workload (TT)
     - 145.3 mW: internal 107.7, switching 35.7, leakage 1.9
   * - global-route overflow
     - 0 (``make flow-check-overflow``)
   * - detailed route, ECO reroute
     - 0 violations; 1 h 47 min and 47.4 GB for the route, 1 h 3 min and
       47.6 GB for the ECO's reroute

The project's own checks
------------------------

``make signoff-own`` ran beside sign-off: the floorplan check on the final
database passes (outline, keep-out, pins, SLVT 9.0%), the overflow check
passes, the GDS and view read-backs pass at both corners, the step loop
measures 55 cycles (66 allowed), the shift simulation of the routed
netlist passes on all 16 chains (23,747 bits), and the four-state reset
simulation passes. The clock-tree check fails one target: skew 55.0 ps
against 50, with insertion 359.1 ps (400 allowed), ``cfg_clk`` within
5.0 ps (SS) and 8.6 ps (FF) of ``clk``, the gated groups' means 339.0 to
374.0 ps, every port register within 29.1 ps and clock slew 37.4 ps at TT.

What is left, and its cause
---------------------------

- Setup: the ECO repaired to +2.0 ps on placement parasitics for the
  nets it changed; after the reroute 15 endpoints in the pair engines'
  reduction miss by up to 19.7 ps (``eco.rst``).
- Hold: one path, ``scan_in[11]`` through the port buffer that the ECO
  added to the ``SI`` of ``u_angle_unit.held_tag[1]``. The ECO judged the
  buffer's long output net on placement parasitics. The tree stage's
  repair now buffers the ``scan_in`` ports before its hold repair; a trial
  of that stage is recorded in ``test_enable_slew.rst``.
- Electrical: the test enables of the copied clock gates, which
  ``repair_design`` left alone under case analysis
  (``test_enable_slew.rst``); the repair now lifts it.
- IR drop: the worst points moved from the column store to two of the 172
  ``BUFx24_ASAP7_75t_SL`` delay buffers that the tree builder put in the
  ``clk`` tree; neither the buffers' size nor the grid near them has been
  analysed yet.
- Clock skew on the route: 55.0 ps against 31.6 ps at the tree stage;
  not analysed yet. Until it is met, the clock-tree fault cannot be shown.
