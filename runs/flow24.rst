Run flow-24
===========

Run ``flow-24`` mends the setup miss of run ``flow-23`` and takes its
layout through sign-off. It starts from run ``flow-23``'s databases up to
the slew repair (``eco_slew.odb``), whose stage keys were unchanged, and
runs the Vt-swap stage with register swaps (``eco_vt.tcl``,
``vt_swap.tcl``), the final stage, the GDS, the views, the project's own
checks and sign-off. Every detailed route of these databases ran in
15-gcell windows on a machine with 50.7 GB of memory and no swap
(``flow23.rst``, ``route_memory.rst``). The stage scripts are those of
commit ``9b26429``, the RTL ``03ebb78ce729``. ``make flow-gds`` ran the
stages (12:00 to 12:11 UTC), then ``make signoff SIGNOFF_ARGS="--record
-j 12"`` the views, the project's own checks and ``signoff run`` (12:12
to 13:30 UTC). Every figure below is from the stage logs of this
run, from ``build/signoff`` and from the own checks' output.

Setup
-----

Where the loss arose. The worst path of run ``flow-23`` runs from
``slot_phi0[6]`` into a pair-engine adder input. On the extraction of the
route stage's two passes it read -68.32 ps, with its launch clock at
390.05 ps and its capture clock at 323.98 ps (``eco_setup_before.rpt``).
The ECO repaired it on placement parasitics for the nets that it changed,
and after the repair the five worst ``clk`` paths read +22.0 ps or more,
this one not among them (``eco_setup_after.rpt``). On the full reroute's
extraction it read -26.81 ps, with the clocks at 392.92 and 336.67 ps
(``eco_vt_setup_before.rpt``). So the reroute moved the capture clock
12.7 ps later and the launch clock 2.9 ps later, a net gain of about
10 ps for this path; what was lost lies in the data path's rerouted wires
against the ECO's estimates. The ``clk`` skew on run ``flow-23``'s final
extraction read 43.3 ps (``make flow-check-clocks``), within the ECO's
tuning target of 45 ps, so tuning the skew again would not have reached
this path.

Mend. The Vt-swap stage times the extraction of the route that reaches
the GDS and changes no wire. After its rounds of combinational swaps, it
now swaps the LVT registers that launch or capture a setup path under its
10 ps target to their SLVT twins, one at a time, and takes back a swap
that lowers the worst setup slack or takes the worst hold slack of any
corner under 5 ps; then it runs the combinational rounds again if a
register was swapped. On SS Liberty an SDFHx1's clock-to-QN falls by
about 10 to 15 ps from LVT to SLVT, and its setup time by about 4 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (UTC)
     - Figures
   * - Vt swap (``eco_vt.tcl``), eight threads
     - 12:00 to 12:06
     - on the slew repair's extraction: setup -26.81 ps (TNS -161.20 ps)
       at SS; four combinational rounds (132, 12, 22 and 9 swaps) to
       -1.31 ps, the fifth found no LVT cell left; 5 LVT registers at the
       ends of the paths under 10 ps: ``slot_phi0[6]`` took setup to
       +1.36 ps, the adder input ``a[9]`` to +8.76 ps and ``a[18]`` to
       +10.02 ps, the target; 178 swaps in all, no cell added, removed or
       moved; hold +10.99 ps at SS and +5.67 ps at FF, unchanged; removal
       +129.01 ps (SS) and +57.06 ps (FF) in shift
   * - final (``final.tcl``) and GDS
     - 12:06 to 12:11
     - setup +10.02 ps, hold +5.67 ps; design area 34,167 um2, 52%
       utilization

Sign-off
--------

``signoff run signoff/quoll_svd.toml -j 12 --record`` gave::

    SIGNOFF PASS quoll_svd: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, record

- ``slack`` in both modes at every corner: setup +10.02 ps at SS (the
  adder input ``a[9]`` above, now launched from ``slot_phi0[2]``; the next
  worst +10.38 ps, into the angle unit; output ports +31.39 ps),
  +120.94 ps at TT and +175.64 ps at FF; hold +8.15 ps at SS, +14.95 at
  TT and +5.67 at FF, each on a scan input; removal in shift +129.14,
  +81.07 and +54.80 ps.
- ``electrical``: 0 pins over their slew or capacitance limits in both
  modes at every corner; worst slew 285.6 ps at SS and 306.3 ps at FF, at
  ``u_angle_unit.shift_delay[12][2]`` SE; worst capacitance 16.86 fF of
  23.04 at FF.
- ``ir``: 0.89% on VDD and 0.94% on VSS.
- ``drc`` passes on the deck's sample of 140 of 696 windows (73,463 markers
  in 14 rules that stock blocks break too are not judged); ``lvs``
  (traced) and ``routing`` pass.
- ``power``: 145.0 mW on the workload, 40.7 mW of it in the SRAMs' Liberty
  estimate (the sum over sign-off's instance table); the clock network's
  share was not summed for this run.
- ``rtl`` passes, with 390 of 64,863 compare points on 20,000 random
  cycles. ``faults``: 10 of 10. ``record`` wrote
  ``signoff.csv``.

Sign-off's clock arrivals, from which the port budgets count, are ``clk``
361.5, 285.5 and 245.4 ps and ``cfg_clk`` 349.0, 273.0 and 228.4 ps at
SS, TT and FF.

The project's own checks
------------------------

All of them pass on this run's databases and views:

- Floorplan check on ``final.odb`` with the views' abstract: every target,
  the keep-out clear over 3,661,546 shapes and open in the abstract on M1
  to M7, 16 chains whole (15 on ``clk`` of 1,398 or 1,399 flops, one on
  ``cfg_clk`` of 57), SLVT 9.1% (20,510 of 225,197 cells).
- Overflow: ``PASS central_overflow`` on the global-routing stage's route,
  the ECO's and the slew repair's (total overflow 0 in each).
- Clock trees: ``clk`` skew 43.3 ps (345.6 to 388.9 ps nominal over 20,997
  registers and SRAM clock pins), mean insertion 361.5 ps at SS; port
  registers within 24.6 ps of the mean at SS, 15.8 at FF and 15.5 at TT;
  ``cfg_clk`` 11.4 ps ahead of ``clk`` at SS and 14.1 ps at FF; clock slew
  at TT 36.6 ps.
- GDS read-back: outline, SRAM cells, 151 kinds of standard cell with
  layout, and no shape on M1 to M7 or V1 to V6 over the keep-out.
- Views read-back: READBACK PASS at both corners, 880 paths through every
  port but the clocks and resets, the model's largest optimism 2.62 ps at
  SS and 1.23 ps at FF.
- Step loop: 55 cycles. Shift simulation of the routed netlist: SCAN PASS,
  23,747 bits on 16 chains. Four-state reset simulation: FOURSTATE PASS.

Memory
------

No stage of this run routes. Sampled every 30 s over ``make signoff``, the
machine had at most 27.3 GB in use (19.8 GB available, no swap).

Not done
--------

- ``signoff run --release`` was not run, and no release is marked.
- The run starts from run ``flow-23``'s databases, not from an empty
  build folder; the stages that it ran are those whose inputs changed.
- Hold at SS reads +10.99 ps in the Vt-swap stage's timing of the same
  wires and +8.15 ps in sign-off (on ``u_angle_unit.held_tag[1]``
  SI); at FF both read +5.67 ps. Why the two differ at SS by 2.8 ps has
  not been looked into. Run ``flow-22`` read +14.64 and +14.30 ps.
