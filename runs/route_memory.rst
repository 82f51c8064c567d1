Detailed-route memory
=====================

The first detailed route of the partition (run ``flow-13``, twelve threads)
held 47.3 GB at its peak and pushed up to 21 GB to swap, so nothing can run
beside a route. Its log shows where the memory goes::

    [INFO DRT-0267] cpu time = 00:00:02, elapsed time = 00:00:02, memory = 8288.91 (MB), peak = 8287.83 (MB)
    [INFO DRT-0194] Start detail routing.
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:01:43, memory = 22472.04 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:03:49, memory = 40071.21 (MB).
        ...
    [INFO DRT-0267] cpu time = 05:55:15, elapsed time = 00:39:50, memory = 43967.82 (MB), peak = 47274.73 (MB)

The design, its guides and the pin access take 8.3 GB. The rest arrives in
the first fifth of iteration 0 and stays for the whole route. Run
``flow-11`` on eight threads reached 38 GB by the same point, so the
thread count does not set it.

Probes
------

Each probe ran ``detailed_route`` on ``flow-13``'s global-route database
with ``-no_pin_access`` (the access points saved by the global-route
stage) on eight threads, beside other work, and was stopped once the
machine ran short of memory. Resident memory was sampled every ten
seconds.

.. list-table::
   :header-rows: 1

   * - Probe
     - Change
     - Resident memory 3 min 22 s after the first sample
     - Growth
   * - ``mem-mmap``
     - ``MALLOC_MMAP_THRESHOLD_`` and ``MALLOC_TRIM_THRESHOLD_`` at 1 MB,
       so that large blocks return to the system when freed
     - 19.6 GB
     - 1.3 GB every 10 s in the last minute
   * - ``mem-nov1``
     - the 1,691 via arrays between the M1 and M2 rails removed from the
       grid (6.25 million V1 cuts, the largest layer of the router's shape
       query)
     - 15.4 GB
     - 0.9 GB every 10 s in the last minute

Without the rail vias the climb was about a third slower, but it did not
stop, and the probes shared the machine with other runs, so part of that
difference is load. The rail vias are not what drives the memory, and
they stay, since the rails need them. The allocator settings left the
climb as it was in ``flow-13``.

Cause
-----

The router's optimization pass creates a worker for every window of
7 x 7 gcells before it starts, sorts them into four interleaved groups
(every second window in x and in y), and runs each group in batches of up
to 1,024 workers, whose results are written back only when the whole batch
ends (``FlexDR::optimizationFlow`` and ``FlexDR::endWorkersBatch`` in the
OpenROAD source; the batch size is not a command option). A worker keeps
its design-rule checker until then: ``FlexDRWorker::main`` frees the
routing grid when the worker is done, but not the checker, which is built
over the window and a halo of 2 um (``MTSAFEDIST``, 2,000 database units)
on every side. With 0.57 um gcells (``DRT-0176``) the die has 73 x 58 =
4,234 windows, so a group of about 1,058 workers nearly fills one batch,
and the checkers of a quarter of the die live at once. Each covers
(4.0 + 4.0 um)^2 = 64 um^2, four times its window, so the batch holds the
halo three times over. That fits the logs: from 10% to 20% of pass 0,
when about 420 more workers had ended, memory rose by 42 MB a worker in
``flow-13`` and by 24 MB a worker in ``flow-20`` (below), and it stayed
near the batch's level for the rest of the route.

The probes above did not change this: the rail vias are part of what each
checker holds, and the allocator settings only return memory that is
freed.

Run flow-14
-----------

Run ``flow-14`` joins the rails with one V1 cut every 0.54 um, 7% of the
cuts (``power_grid.rst``), and routes on twelve threads as before. Its
first iteration climbed more slowly and reached the same peak::

    Completing 10% with 0 violations.      elapsed time = 00:01:17, memory = 16519.76 (MB).
    Completing 20% with 0 violations.      elapsed time = 00:02:40, memory = 26659.01 (MB).
    Completing 60% with 23453 violations.  elapsed time = 00:23:07, memory = 46784.97 (MB).
    [INFO DRT-0267] cpu time = 07:37:30, elapsed time = 00:41:00, memory = 43986.84 (MB), peak = 47377.15 (MB)

.. list-table::
   :header-rows: 1

   * - Run
     - 10% of iteration 0
     - 20%
     - Peak
     - Violations after iteration 0
   * - ``flow-13``
     - 22.5 GB
     - 40.1 GB
     - 47.3 GB
     - 41,632
   * - ``flow-14``
     - 16.5 GB
     - 26.7 GB
     - 47.4 GB
     - 44,095

The sparser rail vias delay the climb but leave the peak, which is
reached later in the first iteration, so a route still needs the whole
machine and swap.

Run flow-15
-----------

Run ``flow-15`` routed the same grid and netlist size again on twelve
threads, alone on the machine, with 40 GB of swap: 1 h 47 min 25 s
(19 h 38 min of CPU), 0 violations, and a peak of 47.7 GB in the router's
own report, with 16.3 GB at 10% of iteration 0, 26.8 GB at 20% and 42.1 GB
at 80%. Iteration 0 took 29 min and left 43,198 violations. The figures
match ``flow-14``'s within 1%, so the route's memory and time repeat from
run to run.

Run flow-18
-----------

Run ``flow-18`` routed the same netlist from an empty build folder on
twelve threads, with the IR trials of ``power_grid.rst`` (two to four
threads, up to about 6 GB) running beside it for part of the first
iteration: 1 h 39 min 14 s (18 h 4 min of CPU), 0 violations after seven
passes, and a peak of 45.2 GB in the router's report, with 16.3 GB at 10%
of iteration 0 and 26.8 GB at 20%, as in ``flow-15``. Up to 3 GB went to
swap while the trials ran. The ECO's reroute of the same run reached
47.1 GB in its third pass before it stopped (``flow18.rst``).

Run flow-20
-----------

Run ``flow-20`` routed the same netlist on fifteen threads, alone on the
machine, for two passes only (``flow20.rst``): 17.1 GB at 10% of
iteration 0 and 27.4 GB at 20% (16.3 and 26.8 GB on twelve threads in
``flow-15`` and ``flow-18``), a peak of 46.3 GB in iteration 0 and 47.7 GB
in iteration 1 in the router's report, and 46.5 GB resident with at most
1.1 GB in swap in samples every 30 s. Three more threads added under 1 GB,
which fits the cause above: the memory follows the batch, not the thread
count. Pass 0 took 46 min 35 s and pass 1 1 h 5 min 15 s on this machine.

Windows of 15 gcells (run flow-23)
----------------------------------

Every worker carries the same 2 um halo whatever its window, so fewer,
wider windows hold less halo at once. At 15 gcells (8.55 um) the die has
34 x 28 = 952 windows, a group about 238, all in one batch, and each
checker covers (8.55 + 4.0 um)^2 = 158 um^2: about 37,600 um^2 a batch,
against about 65,300 um^2 for 1,024 workers of 7 gcells. Wider windows
also cut the halo that each pass builds in all, and each worker routes
more of its nets without a window edge in the way.

``flow/scripts/drt_windows.tcl`` runs the router's own schedule of passes
one at a time (``detailed_route -single_step_dr``, then ``drt::step_dr``
for each pass and ``drt::step_end``) and gives the passes that route
every net in 7-gcell windows 15-gcell windows, with their offsets scaled
to them. The passes that mend violations keep the router's 7-gcell
windows: they build workers only where violations are. It does not widen
the mending windows after a pass in which a worker reported congestion,
as the router's own loop does. Before the full design, the procedure
routed the platform's gcd design to 0 violations in four passes, and,
with ten nets' wires removed, ran its first pass in the router's
incremental mode and reached 0 again.

Run ``flow-23`` rebuilt the partition from an empty build folder on a
machine with 49.5 million kB (50.7 GB) of memory and no swap, with the
stages up to global routing unchanged (the global-route stage read setup
-77.88 ps, TNS -8.98 ns and hold -18.40 ps, as in ``flow-21``). Its route
stage, on fifteen threads, alone on the machine, with resident memory
sampled every 30 s:

Memory is given as the router reports it (its MB over 1,000, as in the
sections above) and as sampled (kB over 10^6).

.. list-table::
   :header-rows: 1

   * - Run, pass
     - Window (gcells)
     - At 10% of the pass
     - At 20%
     - Peak in the router's report
     - Time
     - Violations after it
   * - ``flow-21``, 0
     - 7
     - not recorded
     - not recorded
     - 47.8 GB over both passes
     - 30 min 36 s
     - 43,555
   * - ``flow-21``, 1
     - 7
     - not recorded
     - not recorded
     -
     - 41 min 7 s
     - 4,424
   * - ``flow-23``, 0
     - 15
     - 15.4 GB
     - 19.7 GB
     - 28.0 GB
     - 23 min 26 s
     - 26,545
   * - ``flow-23``, 1
     - 15
     - 28.3 GB
     - 28.3 GB
     - 30.8 GB
     - 27 min 26 s
     - 4,835

The route stage's peak fell from 47.8 GB to 30.8 GB in the router's
report (31.5 GB resident at the session's highest, no swap in use), and
the two passes took 51 min in place of 1 h 12 min.

The ECO's full reroute (``eco_route.tcl``) of the same run routed every
net again in seven passes to 0 violations:

.. list-table::
   :header-rows: 1

   * - Pass
     - Window (gcells), mode
     - Time
     - Violations after it
     - Peak so far in the router's report
   * - 0
     - 15, all nets
     - 23 min 57 s
     - 26,452
     - 25.9 GB
   * - 1
     - 15, all nets
     - 26 min 50 s
     - 4,715
     - 28.8 GB
   * - 2
     - 15, all nets
     - 25 min 26 s
     - 3,904
     - 28.8 GB
   * - 3
     - 7, violations
     - 12 min 39 s
     - 94
     - 28.8 GB
   * - 4 to 6
     - 7, violations
     - 6 min 18 s
     - 14, 13, 0
     - 28.8 GB

With pin access (3 min 20 s) the reroute took 1 h 39 min (07:33 to 09:12
UTC), against 1 h 47 min and a 47.6 GB peak in ``flow-21``, whose passes
left 43,300, 4,645, 2,561, 112, 2 and 0 violations. The session's highest
resident memory was 29.5 GB, with no swap in use.

The slew repair's route (``eco_slew.tcl``) keeps every wire that it did
not change, so its first three passes run in the router's incremental
mode, in 15-gcell windows. Its session also holds the extraction's
parasitics at both corners and the timing graph of the repair, and the
router holds every kept wire, so the router started its passes at
18.3 GB, against 8.3 GB in the route stage. Its 51 changed nets (22 of
them with wires) were routed in four passes: 360, 63, 24 and 0
violations after 17 min 50 s, 17 min 56 s, 2 min 36 s and 8 s, with pin
access 3 min 36 s. The router's report peaked at 41.1 GB (45.3 GB in
``flow-22``, 7-gcell windows), and the session's highest resident memory
was 42.0 GB, with no swap in use and 6.8 GB of the machine's memory still
available at the lowest sample. This stage, not the route stage, sets
what a machine needs: ``make`` asks for 46 GB of memory and swap before
each detailed route. Routing in a session of its own, without the
parasitics and the timing graph, would lower the slew repair's peak; that
has not been done.
