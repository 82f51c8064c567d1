Run flow-22
===========

Run ``flow-22`` mends the two sign-off items that run ``flow-21`` left
worse than before it: the scan-enable slew, and the fast model's
``ce_tready`` setup arc. It starts from run ``flow-21``'s databases up to
the full reroute (``eco.odb``), whose stage keys were unchanged, and runs
the new slew repair (``eco_slew.tcl``), the Vt swaps, the final stage, the
GDS, the views and sign-off. The stage scripts are those of commit
``bd08a9b``, the RTL ``03ebb78ce729``. Every figure below is from the stage
logs of this run, from ``build/signoff`` and from the views' read-back.

Slew
----

Cause. The ECO repairs slew on the extraction of the route stage's two
passes (``eco.tcl``), and the full reroute (``eco_route.tcl``) then
replaces every wire. No stage after the reroute repaired slew, so the SE
nets that the reroute lengthened stayed over the limit: on the reroute's
extraction the flow's own report listed 94 pins over their limits over the
four scenes, and sign-off 82 pins at SS, 52 at TT and 80 at FF.

Mend. ``eco_slew.tcl`` (``make flow-eco-slew``) runs between the reroute
and the Vt swaps, on the extraction of the route that reaches the GDS. It
lifts the case analysis on ``scan_en`` and ``test_mode`` for the repair,
as ``eco.tcl`` does, and runs ``repair_design`` with a 20% slew margin. The
fillers are taken out, the new cells are placed in the gaps with every
other cell locked, and only the nets whose pins changed lose their wires.
The global router routes those nets beside the kept wires, the detailed
router then runs on the whole design, and the rows are filled again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (UTC)
     - Figures
   * - slew repair (``eco_slew.tcl``), fifteen threads
     - 07:07 to 08:19 (1 h 12 min)
     - 28 nets repaired with 21 buffers (19 ``BUFx24_ASAP7_75t_L``, 2
       ``BUFx4f_ASAP7_75t_L``), none resized or removed; 225,167 cells
       locked, none moved; 39 nets changed, 18 of them with wires;
       global route of the 39 nets: 2,555 um, overflow 0; detailed route
       53 min 43 s (11 h 29 min of CPU): 624, 56, 19 and 0 violations
       after passes 0 to 3, no ``DRT-1231``, one round; 45.3 GB peak in the
       router's report, 44.3 GB resident in the stage's own reading
   * - Vt swap (``eco_vt.tcl``), eight threads
     - 08:19 to 08:27
     - on the slew repair's extraction: 0 pins over a slew, capacitance or
       fanout limit; setup -14.87 ps (TNS -68.17 ps) to +6.51 ps after 215
       swaps to SLVT, as in run ``flow-21``; hold +14.64 ps at SS and
       +5.42 ps at FF; removal +129.14 ps (SS) and +57.11 ps (FF) in shift
   * - final (``final.tcl``) and GDS
     - 08:27 to 08:32
     - setup +6.51 ps, hold +5.42 ps; design area 34,166 um2, 52%
       utilization

Timing on the reroute's extraction was unchanged by the repair (setup
-14.87 ps and hold +14.65 / +5.42 ps before and after it), since the 28
nets are held constant in both modes. In a sample of one net in twenty
(11,220 nets), the wires of 3 differ in their point count between
``eco.odb`` and ``eco_slew.odb``: the detailed router's whole-die passes
kept the other wires as they were.

Views
-----

Cause. ``views.tcl`` moved the clock-to-output tables of each output so
that the latest arc at the SDC's load gave the partition's latest arrival.
It moved every arc of a pin by one amount. ``ce_tready`` is the one output
that both clocks launch (ingest's ready register on ``clk`` and
``CTRL.ENABLE`` on ``cfg_clk``), so its ``cfg_clk`` arc took the move
that fitted the ``clk`` arc. The read-back then compared the worst path by
slack on each side, which at FF was the ``clk`` path in the partition and
the ``cfg_clk`` path in the top. The keep-out re-layout moved the two
arrivals apart, which is why run ``flow-20`` stayed within the limit.

Mend. Each arc is now moved to the arrival of its own launching clock, and
the stage stops when a pin's arcs and its launching clocks differ. The
derate margins of the setup and hold values are taken per capturing clock
too. The read-back compares clock by clock on both sides, and now covers
every port but the two clocks and the two resets (the resets are bounded
by ``set_max_delay -ignore_clock_latency``, with no clock edge to compare).
Its top is written from the netlist's ports.

The wider read-back found a second cause on run ``flow-21``'s database,
with the per-clock models: at SS, 19 ``cfg_clk`` input setup arcs were 15.1
to 15.7 ps optimistic (``axil_araddr[8]`` worst), and every input read
more optimistic the slower its corner. The model's setup and hold values
are scalars and the model was written with an ideal edge at every data
input, while the partition's first cell behind a pin (a delay cell on many
inputs) is slower behind the ``BUFx4_ASAP7_75t_L`` that the SDC and the
top drive it with. Every input, the clocks included, is now given the
transition that the driving cell gives it on its own load, measured in a
session of its own with the driving cells in place: at most 23.55 ps at
SS and 13.18 ps at FF (``clk`` 23.55 / 21.74 ps rising / falling at SS).
The clock pins had been given a fixed 54 ps (SS) and 28 ps (FF), the
driving cell's transition on 16 fF; their pins load it with under 1 fF.

Checks seen to fail:

- The new read-back on run ``flow-21``'s fast model (a copy, with the
  partition's timing of the new read-back): ``FAIL ce_tready clk min: the
  model shows 26.45 ps more margin than the partition has``, READBACK FAIL.
- The new read-back on per-clock models with ideal input edges, on run
  ``flow-21``'s database: READBACK FAIL slow, 19 failures (above); at FF
  it passed within 6.69 ps.

On this run's views, ``make flow-views-check`` gives::

    top: 880 paths compared, the model's largest optimism 2.62 ps (scan_out[11] clk min)
    READBACK PASS slow
    top: 880 paths compared, the model's largest optimism 1.23 ps (ce_tready clk min)
    READBACK PASS fast

Every compared path is within 2.62 ps of the partition's own timing at SS
and 1.23 ps at FF, either way. ``ce_tready`` reads 516.44 ps (partition)
against 516.72 ps (model) from ``clk`` and 499.85 against 499.89 ps from
``cfg_clk`` at FF. 439 of the 494 ports that are read back have a path in
both; the other 55 have none on either side: ``scan_en`` and ``test_mode``
(held by case analysis), inputs that reach no register and outputs that no
register drives.

Sign-off
--------

``make signoff SIGNOFF_ARGS="--record -j 12"`` started at 08:34 and ran
the views and the project's own checks beside ``signoff run``. Its
``electrical`` check passed every slew, capacitance and fanout item and
failed only on the pending row for slew, which nothing failed under any
more (``fail pending/slew/*: nothing fails under the pending row``). That
``signoff run`` was stopped at 08:55, the row removed (``4bb9217``), and
``signoff run signoff/quoll_svd.toml -j 12 --record --out build/signoff``
ran again from 08:56 to 10:22 beside the project's own checks, which ran
to their end under the first command. It gave::

    SIGNOFF PASS quoll_svd: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, record

- ``slack`` in both modes at every corner: setup +6.51 ps at SS (+150.32
  at TT, +209.40 at FF), hold +14.30 ps at SS, +15.00 at TT and +5.42 at
  FF, removal in shift +129.14, +81.24 and +56.95 ps.
- ``electrical``: 0 pins over their slew or capacitance limits in both
  modes at every corner; worst slew 268.9 ps at SS and 288.9 ps at FF, at
  ``u_pair_engine0.lane[0].u_element.real_stage[7].u_real.u_pair.v_next[4]``
  SE; worst capacitance 16.99 fF of 23.04 at FF.
- ``ir``: 0.89% on VDD and 0.94% on VSS, at
  ``clkbuf_1_1__f__197167__copy_6`` (122.5, 86.7 um), as in run
  ``flow-21``.
- ``drc`` passes on the deck's sample of 140 of 696 windows (74,010 markers
  in 15 rules that stock blocks break too are not judged); ``lvs``
  (traced) and ``routing`` pass.
- ``power``: 145.2 mW on the workload, 42.1 mW in the clock network and
  40.7 mW in the SRAMs' Liberty estimate.
- ``faults``: 10 of 10. ``rtl`` passes, with 389 of 64,863 compare points
  on 20,000 random cycles.

The sign-off's clock arrivals, from which the port budgets count, are
``clk`` 363.1, 287.0 and 246.9 ps and ``cfg_clk`` 354.2, 276.0 and 232.1
ps at SS, TT and FF. The clock-tree check's nominal means are the same at
SS and TT but 238.2 and 226.3 ps at FF; the flow's stages print 246.9 ps
for ``clk`` at FF too. The integration notes give sign-off's figures; why
the check reads 8.7 ps (``clk``) and 5.8 ps (``cfg_clk``) less at FF has not
been looked into.

The project's own checks
------------------------

All of them pass on this run's databases and views:

- Floorplan check on ``final.odb`` with the views' abstract: every target,
  the keep-out clear over 3,807,114 shapes and open in the abstract on M1
  to M7, 16 chains whole (15 on ``clk`` of 1,398 or 1,399 flops, one on
  ``cfg_clk`` of 57), SLVT 9.1% (20,550 of 225,188 cells).
- Overflow: ``PASS central_overflow`` on the global-routing stage's route,
  the ECO's and the slew repair's (total overflow 0 in each).
- Clock trees: ``clk`` skew 42.3 ps (346.9 to 389.2 ps nominal over 20,997
  registers and SRAM clock pins), mean insertion 363.1 ps at SS; port
  registers within 24.8 ps of the mean at SS, 19.0 at FF and 18.9 at TT;
  ``cfg_clk`` 8.8 ps ahead of ``clk`` at SS and 11.9 ps at FF; clock slew at
  TT 37.4 ps.
- GDS read-back: outline, SRAM cells, standard cells, and no shape on M1
  to M7 or V1 to V6 over the keep-out.
- Views read-back: READBACK PASS at both corners (above).
- Step loop: 55 cycles. Shift simulation of the routed netlist: SCAN PASS,
  23,747 bits on 16 chains. Four-state reset simulation: FOURSTATE PASS.

After a change to a comment of ``views.tcl``, ``make flow-views-check``
wrote the views again and read them back: the four read-back tables are
identical to those of the sign-off run, and both corners pass.

CI
--

A clean clone of ``eaef981`` with an empty HOME passed ``.ci/run`` on this
machine in 33 minutes. The later commits change documents, run records
and a comment of ``views.tcl``.

Not done
--------

- ``signoff run --release`` was not run, and no release is marked.
- The clock-tree check's FF means (above) were not traced.
