Quoll-SVD design review
=======================

The plan was reviewed before design work by engineers who had no part in it
and who worked concrete cases through it. A second review of the plan
followed. Each finding that held is listed below with its failing case, its
severity, the fix now in the specification, and the test or run that covers
it. The last column names a test only once it runs in the project. Where it
says "planned", the test is not written or does not pass yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 27 8 30 28

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The norms accumulated V's identity columns, so a rank-1 group
       reported rank 4 and a zero input gave four equal norms.
     - high
     - The reduction accumulates the four A words only.
     - bench run ``corner`` (zero input, rank 1), crossbar assertion on
       the accumulate enable, ``tests/model/check_model.py``
   * - DR-2
     - Only y passed the phase CORDIC, so the real rotation mixed x at gain
       1 with y at gain K and the angles were wrong.
     - high
     - x is multiplied by K alongside the phase rotation, both columns get
       one 1/K^2 correction, and (a - b) is scaled by K in the angle unit.
     - ``tests/model/check_model.py`` (one rotation of e1, convergence
       rate, six sweeps of an orthogonal matrix), ``tests/unit/run_engine.sh``
   * - DR-3
     - Ingest did not carry the RE count, so 24 and 48 REs of one channel
       gave different ranks.
     - medium
     - Ingest counts REs per port, drops groups with unequal counts, and
       the selection scales the SNR by 1/n^2.
     - bench run ``corner`` (24 and 48 REs, unequal counts)
   * - DR-4
     - A matrix that converged early had no point at which its V was
       captured.
     - medium
     - The scheduler drains V after completion, and the selection asserts
       one V capture per retired matrix.
     - bench runs ``threshold`` and ``backpressure``, selection assertion
       of one capture per retired matrix
   * - DR-5
     - Two 64-bit words per user could not hold the user's statistics.
     - medium
     - Capacity sums in Q13.3 and port energies with shared exponents,
       sized for 68 groups at full scale.
     - bench run ``fullscale`` (S_4 reaches 39,168 of 65,535 after 68
       groups, and a user of 130 groups saturates S_4 at 65,535 and G at
       127)
   * - DR-6
     - A ``clk``-domain reset in mid-group let a partial group through and
       cut a waiting report.
     - high
     - After the reset ingest discards beats up to the next group start,
       the users are closed, and reports are single beats.
     - bench runs ``reset_clk`` and ``reset_cfg``
   * - DR-7
     - Single-cycle events and commands across ``clk`` and ``cfg_clk`` were
       lost or doubled, and a threshold write changed matrices in flight.
     - medium
     - Counters live in the ``clk`` domain, commands cross as pulses, and
       the threshold and cap are copied at load.
     - bench run ``counters``, twice, once shifted by one cycle
   * - DR-8
     - Result-buffer entries claimed at completion could deadlock behind a
       slow matrix.
     - medium
     - The entry is reserved at load.
     - bench run ``backpressure``
   * - DR-9
     - The central region could not hold its logic on the first outline.
     - high
     - The outline and region widths come from a hierarchical trial
       synthesis, with no region above 55% at the start.
     - hierarchical trial and region densities in the run records
       (synthesis and floorplan regions, 48% or less at one lane); run
       ``flow-8`` routes globally with no overflow in the central network
       (``make flow-check-overflow``)
   * - DR-10
     - Four CORDIC iterations a cycle do not fit 889 ps, and two loop
       stages were missing.
     - medium
     - Two iterations a cycle and a loop table with every stage.
     - ``scripts/step_loop.sh`` (55 cycles); placed setup WNS -32 ps,
       within the 5% target (run ``flow-6``)
   * - DR-11
     - The IR-drop split gave the partition too much and the SoC too
       little.
     - medium
     - 1.0% for the partition's grid, fed at 20 um crossings.
     - planned: sign-off drop check with the workload's activity
   * - DR-12
     - The throughput figure had no bound on REs per group.
     - low
     - The throughput figure is stated with its bound on REs: 57 REs per
       port and group at one lane.
     - bench run ``ingest48`` (229 cycles per matrix, bound by the SVD at one lane)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 27 8 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - The SRI was chosen from energies summed up to each group's own best
       rank, so a user reported at rank 1 could get the port that only the
       second column favours.
     - medium
     - The user store keeps port energies for ranks 1, 2 and 3 with a
       shared exponent each, and the SRI comes from the reported rank's
       energies.
     - bench run ``corner``, ``tests/model/check_model.py``
   * - R2-2
     - A malformed first or last group lost the user's whole report.
     - medium
     - A dropped group passes its header to the selection as an empty
       entry, and a first-group flag always restarts the user.
     - bench run ``corner``
   * - R2-3
     - Asynchronous reset assertion reached synchronous reset inputs
       untimed.
     - medium
     - The synchronizer output passes two more flops, so assertion and
       release are both synchronous.
     - bench runs ``reset_clk`` and ``reset_cfg``; after the clock tree
       the reset pins meet their one-period bound with 869 ps to spare,
       and the synchronous resets are timed as ``clk`` paths (run
       ``flow-8``)
   * - R2-4
     - A reset of one domain alone could repeat or invent a command sent
       as a toggle.
     - medium
     - Commands are one-period pulses from a register that resets to 0,
       and the ``clk`` domain acts on the rising edge.
     - bench run ``reset_cfg``, ``tests/unit/run_ingest.sh`` (CSR part)
   * - R2-5
     - No skew limit between the ``clk`` and ``cfg_clk`` pins, so crossing
       paths could fail hold in the SoC.
     - medium
     - The specification limits the skew at the pins to 15 ps, and the
       constraints add it to the uncertainty of paths between the clocks.
     - functional constraints (uncertainty between the clocks), integration
       notes
   * - R2-6
     - The first complete group after every reset was discarded.
     - medium
     - A group-start flag in ``ce_tuser``, and after a reset only the beats
       before the first flagged beat are discarded.
     - bench run ``reset_clk``

Closure plan review
-------------------

The closure plan that followed the first full pass (run ``flow-13``) was
reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 7 27 8 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - Skew was taken from the derated early and late arrivals, so the 5%
       clock derate alone spread a perfect 382 ps tree by 38 ps and left
       about 11 ps for real spread under a 50 ps target.
     - high
     - Skew and insertion are measured on each sink's nominal arrival, the
       midpoint of early and late, as sign-off forms its mean. The derated
       range is printed beside them and not judged.
     - the clock-tree check on the candidate trees (``runs/clock_tree_sinks.rst``)
       and at the tree stage of every run, and ``make flow-check-clocks-bad``,
       whose late-branch tree it rejects
   * - CR-2
     - The ECO stage repaired on placement parasitics, because
       ``repair_timing`` stopped on the extracted ones, and its detailed
       route went through the whole die again, as long as the first route.
     - high
     - The ECO must first be shown to repair on each corner's extracted
       parasitics, lock the unchanged cells, reroute only changed nets and
       skip the reroute when nothing changed. Until then the repairs happen
       before routing with margins from the first pass, and the ECO stays
       out of the chain.
     - the ECO's run record (``runs/eco.rst``): on run ``flow-14`` the
       stage in the chain repaired on the extraction in both modes, kept
       417 sampled untouched nets' extraction, and rerouted 578 of 224,190
       nets with 0 violations in 1 h 3 min (47.6 GB); the router still
       reworks the whole die, and sign-off of the result
       (``runs/signoff_flow14.rst``) left setup -19.7 ps and hold -15.4 ps
       on nets the ECO had judged on placement parasitics
   * - CR-3
     - The floorplan sized the core from each netlist, and the frozen die
       had about 36 um2 of headroom to the next row step, so a pipeline
       stage of about 100 flops would have failed the die-area goal at the
       end of a full run.
     - high
     - The frozen die and core are fixed values in the floorplan script, and
       the floorplan check fails on any other outline or core margin.
     - floorplan check in CI, and ``make flow-check-bad-outline``, which it
       must reject
   * - CR-4
     - With ``scan_en`` held at 1, an ASAP7 clock gate passes no rising edge
       in the timer, so the flow's shift timing left about 19,000 gated
       registers unclocked and took its mean arrival from the rest.
     - medium
     - The flow times and repairs shift from a constraint set of its own
       with ``scan_en`` and ``test_mode`` left free. The mode constraints
       for sign-off are unchanged.
     - the repair stage and the ECO time both modes at once
       (``runs/hold_repair.rst``, ``runs/eco.rst``); sign-off of run
       ``flow-14`` met removal in both modes, and its one hold miss in
       ``scan_shift`` is the same path as in ``func``
   * - CR-5
     - The reinforcement of the grid over the west SRAMs would have been
       sized by a hand calculation that gives half the drop sign-off
       measured.
     - medium
     - The grid analysis is first calibrated on the first pass's final
       database against sign-off's drop, then used on the placed database
       before routing. New M6 to M7 connections keep the 78 nm cut pitch.
     - the calibrated analysis (``runs/power_grid.rst``, ``make
       flow-check-ir``, which must reject a grid with straps removed);
       sign-off of run ``flow-14`` on the reinforced grid read 1.11% and
       1.27%, now worst at two clock-tree delay buffers away from the
       column store, so the grid near those is not yet sized
