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

The router's optimization pass creates a worker for every 7 x 7 gcell
clip of the die before it starts, sorts them into four interleaved groups,
and runs each group in batches of up to 1,024 workers, whose results are
written back only when the whole batch ends (``FlexDR::optimizationFlow``
in the OpenROAD source, ``BATCHSIZE = 1024``). With 0.57 um gcells the die
has about 4,230 clips, so the first batch holds a quarter of the die, which
matches the climb to 40 GB at 20% and the plateau after it. The batch size
is not a command option, so the memory follows the number of clips in a
quarter of the die and the size of each clip's routing grid.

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

Not done
--------

The gcell size was not changed, and no route has run with a change that
lowers the memory. A route still needs about 47 GB and swap on this
machine, and the README keeps the swap-file step.

An earlier version of this record named a larger gcell as the lever. By
the cause above it is the other way round: with about 4,230 clips, each
of the four groups holds about 1,058, so a batch of 1,024 is nearly a
whole group, a quarter of the die. Larger gcells give fewer, larger
clips and still a quarter of the die in a group; only smaller gcells,
with over 4,096 clips, would make a batch cover less than a quarter, and
the peak would then fall with the batch's share of the die. That is a
reading of the source and the log, not a measurement. This build's
``global_route`` has no gcell-size option (``help global_route``), and
setting the grid otherwise has not been tried. The ECO's reroute, which
since run ``flow-19`` routes every net again, holds as much as a route
(46.9 GB in ``flow-19``).
