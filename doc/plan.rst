Quoll-SVD specification
=======================

Quoll-SVD is the uplink non-codebook precoder selector of the baseband SoC.
It takes sounding channel estimates on an AXI4-Stream input, forms one 8x4
complex matrix for each user and 4-PRB group, decomposes it by one-sided
Jacobi SVD, and reports for each user the rank and the SRI that give the most
capacity over all of the user's groups. It is one hardened partition,
``quoll_svd``, implemented flat on ASAP7 with ``clk`` at 889 ps.

The partition must clear 2,000 matrices per 0.5 ms slot, which is 281 cycles
per matrix. The engines are built with one lane (``LANES = 1``), the value
whose cell count at the first synthesis came nearest the planned size
(174,027 cells, against 261,630 with two lanes). The planned size was then
corrected to that synthesis, about 200,000 cells, with a ceiling of 400,000.
A matrix at the six-sweep cap needs 19 passes of 12 read cycles and a
2-cycle drain, 230 cycles, against the specification's 250 for one lane,
and the workload run of the testbench measures 230 cycles per matrix
sustained. Ingest takes four beats per RE of a port, so this figure holds up
to 57 REs per port and group. With ``LANES = 2`` the same RTL needs 116 read
cycles per matrix and measures 120.

The ports, registers and stream layouts are given in the interface
specification. This document gives the units, the arithmetic, the memories
and the physical plan.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Module
     - Function
   * - ``ingest``
     - Accepts one ``ce_`` beat every cycle. Sums each port's REs of a group
       in four banks of eight complex 22-bit accumulators, counts the REs of
       each port, block-normalizes each port to 10-bit mantissas with a shared
       exponent, and writes one port-buffer slot per group.
   * - ``port_buffer``
     - Four ``sram_sp_256x64``, one per sounding port, forming a ring of 64
       slots of four words.
   * - ``loader``
     - Reads a slot from all four port buffers, aligns the columns to the
       largest exponent, widens them to the working format, sets V to the
       identity and writes the context into the column store and the context
       table.
   * - ``column_store``
     - Four ``sram_1r1w_64x64``, one per column of the matrix.
   * - ``scheduler``
     - Context table of ten contexts, pass issue, sweep count, completion and
       the drain read of V.
   * - ``crossbar``
     - Read crossbar, write-back crossbar and the exchange select.
   * - ``pair_engine`` (two)
     - Rotator (phase CORDIC, real CORDIC, gain correction) and reduction.
   * - ``angle_unit``
     - Rotation angles and the convergence test, one pair per cycle.
   * - ``selection``
     - Sort, capacity per rank, in-order retirement through the result
       buffer, per-user accumulation in the user store and the reports.
   * - ``csr``
     - AXI4-Lite slave on ``cfg_clk``, configuration registers, counters and
       status.
   * - wrappers
     - ``sram_sp_256x64``, ``sram_1r1w_64x64``, ``clock_gate`` and
       ``reset_sync`` are the only modules that instantiate kit cells or
       macros. ``clock_gate`` latches its enables while ``clk`` is low.

Matrix flow
-----------

A group arrives as beats of four sounding ports. When the group's last beat
(``ce_tlast``) has been taken, ingest normalizes the four column sums and
writes them with the group header into the next port-buffer slot. The loader
takes slots in order. A well-formed group becomes a context in the column
store and receives the next sequence number. A dropped group also receives a
sequence number and goes to the result buffer as an empty entry, so that its
first-group and last-group flags still act in order.

A matrix then goes through one reduction-only pass and up to 18 rotation
passes (six sweeps of three rounds). The rounds pair the columns as follows.

.. list-table::
   :header-rows: 1

   * - Round
     - Engine 0 (x, y)
     - Engine 1 (x, y)
   * - 0
     - 0, 1
     - 2, 3
   * - 1
     - 0, 2
     - 1, 3
   * - 2
     - 0, 3
     - 1, 2

The four engine inputs are called slots: slot 0 is engine 0's x, slot 1
engine 0's y, slot 2 engine 1's x and slot 3 engine 1's y. In every pass both
engines work on the same context, so each column SRAM is read by exactly one
slot per cycle.

A pass reads the six words of each column in the order 0 to 5, one word per
cycle at ``LANES = 2``. At ``LANES = 1`` each word is read twice in
consecutive cycles, lane 0 first, so a pass takes 12 cycles.

* The reduction-only pass reads with the round-0 pairing, bypasses the
  rotators and reduces the round-0 pairs. Nothing is written back.
* A rotation pass of round r rotates the round-r pairs with the angles that
  the previous pass produced, writes the columns back, and hands the rotated
  columns over the exchange select to the reductions of round (r + 1) mod 3.
* The angle unit turns the two reductions of a pass into the angles and the
  convergence flags of the next round and writes them into the context
  table. The context is then ready for its next pass.

A pair whose convergence flag is set is bypassed in the following rotation
pass. Its columns pass the rotators unchanged at the same latency and are not
written back. The reductions of the next pairing still see them through the
exchange select.

Sweeps and completion
~~~~~~~~~~~~~~~~~~~~~

The sweep count is the number of round-2 rotation passes completed. The
decision is made when the angle unit writes the results of a round-0
reduction (after the reduction-only pass or after a round-2 rotation pass).
The matrix is done at that point when either of these holds:

* the sweep count equals the sweep cap that was copied into the context at
  load;
* both round-0 pairs pass now, and every pair of rounds 1 and 2 passed at the
  most recent reductions of those rounds.

In the second case rounds 1 and 2 were bypassed, so all six tests were made on
the same data. The convergence flags of rounds 1 and 2 are clear at load, so a
matrix is never done at its reduction-only pass. With a threshold of zero no pair ever passes, and every matrix
runs to the cap: 19 passes at a cap of 6. The round-0 reduction that ends a
matrix also gives its final norms, in column order: engine 0 gives columns 0
and 1, engine 1 gives columns 2 and 3.

When a matrix is done, the scheduler issues a drain read of words 4 and 5 of
all four columns (two cycles at either lane count), which carries the final V to
the selection, and then frees the context. The final norms reach the selection at
least two cycles before the first word of the drain read, because the
selection needs the sorted order to pick V's leading columns. Each retired matrix has exactly
one V capture.

Step loop
~~~~~~~~~

The step loop runs from the first column-store read of a pass to the context
table write of the angles that the pass produced. Ten contexts of six read
cycles each cover a loop of up to 66 cycles at ``LANES = 2``, so 66 cycles is
the limit at either lane count. The table counts the clock edges between those two events for the
first pair of a pass. The second pair of a pass is written one cycle later.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Stage
     - Cycles
     - Registers at the end
   * - read address register to SRAM output
     - 1
     - SRAM output
   * - read crossbar
     - 1
     - slot input register
   * - phase CORDIC on y, x times K alongside
     - 8
     - four stages of two iterations, pre-rotation in the first
   * - real CORDIC on (x, y), I and Q
     - 8
     -
   * - gain correction 1/K^2
     - 2
     - rotator output register
   * - exchange select
     - 1
     - reduction input register
   * - further A beats (3 at ``LANES = 2``, 7 at ``LANES = 1``)
     - 7
     -
   * - reduction multiply of the last A word
     - 2
     -
   * - adder tree and accumulator
     - 5
     - reduction result register
   * - angle unit arbitration and normalization
     - 2
     -
   * - phase vectoring, (a - b) times K alongside
     - 8
     -
   * - rotation-angle vectoring, convergence test alongside
     - 8
     -
   * - theta rounding and context-table write
     - 2
     - context table
   * - total
     - 55
     -

The project's step-loop script measures the loop on the RTL and fails above
66 cycles. It measures 55 cycles on every pass at ``LANES = 1`` (51 at
``LANES = 2``), and any stage that timing closure adds is entered here.

Number formats
--------------

All rounding is half up (add half an LSB, then shift right arithmetically), and
every narrowing saturates to the target range. Angles wrap modulo 65536
instead of saturating. ``>>>`` is an arithmetic shift right, which rounds
toward minus infinity before the half-LSB is added.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Quantity
     - Format
     - Notes
   * - input I and Q
     - s16
     - per stream and RE
   * - group sum
     - s22
     - up to 63 REs per port
   * - port-buffer mantissa
     - s10
     - exponent e (4 bits, 0 to 12) per port and group
   * - working element
     - s16
     - A scaled by 2^(4 - E), two guard bits above the 14-bit mantissa
   * - V element
     - s16, Q1.14
     - identity at load (16384)
   * - rotator internal
     - s22
     - inputs shifted left by 3
   * - vectoring internal
     - s24
     -
   * - angle
     - s16
     - full circle is 65536
   * - reduction results
     - u35 norms, s36 inner product
     - exact
   * - normalized norms
     - u17 with a shift s (5 bits)
     - shared by a pair
   * - threshold tau
     - u16, Q0.16
     - CSR ``THRESHOLD``
   * - per-layer SNR y
     - u30, Q20.10
     -
   * - capacity of one rank
     - u16, Q8.8
     - bits per second per hertz
   * - capacity sum of a user
     - u16, Q13.3
     -

Ingest
~~~~~~

Each port p of a group gives sixteen sums v (eight streams, I and Q). Let w(v)
be the smallest signed width that holds v (1 for 0 and -1). With W the largest
w(v) of the port, the port's exponent is e = max(0, W - 10) and each mantissa
is m = sat10((v + 2^(e - 1)) >>> e), with no rounding term when e is 0.

Loader
~~~~~~

With E the largest of the four port exponents, each mantissa becomes the
working element x = ((m << 4) + 2^(d - 1)) >>> d with d = E - e_p, again with
no rounding term when d is 0. V is the identity in Q1.14. The loader also
copies ``tau2 = (tau * tau + 2^15) >> 16`` and the sweep cap (``SWEEP_CAP``
clamped to 1 to 6) into the context.

Rotator
~~~~~~~

The CORDIC constants are

* iterations i = 0 to 15, two per cycle;
* angle table ``atan_i = round(atan(2^-i) * 65536 / (2 pi))``: 8192, 4836,
  2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0;
* gain K = 1.6467602578654548 over 16 iterations, KC = round(K * 2^14) =
  26981, IK = round(2^16 / K) = 39797, IK2 = round(2^16 / K^2) = 24167.

A rotation of (u, v) by alpha (counter-clockwise) first folds the angle into
the CORDIC range: if alpha > 16384 the vector becomes (-v, u) and alpha
decreases by 16384; if alpha < -16384 the vector becomes (v, -u) and alpha
increases by 16384. Each iteration then computes, with z = alpha at the
start,

* z >= 0: u' = u - (v >>> i), v' = v + (u >>> i), z' = z - atan_i;
* z < 0: u' = u + (v >>> i), v' = v - (u >>> i), z' = z + atan_i.

For a pair (x, y) with angles phi and theta, each element is handled as
follows (I and Q of an element are its real and imaginary parts):

#. Phase: (y_I << 3, y_Q << 3) is rotated by -phi (modulo 65536). At the same
   time x becomes ((x << 3) * KC + 2^13) >>> 14 for I and Q.
#. Real rotation: (x_I, y_I) and (x_Q, y_Q) are each rotated by -theta.
#. Gain: each of the four results becomes sat16((r * IK2 + 2^18) >>> 19).

In exact arithmetic this gives x' = cos(theta) x + sin(theta) y e^(-j phi) and
y' = -sin(theta) x + cos(theta) y e^(-j phi).

Reduction
~~~~~~~~~

Over the four A words (eight elements) of x and y, the reduction forms
exactly a = sum of |x|^2, b = sum of |y|^2 and c = sum of conj(x) y
(c_r = sum of x_I y_I + x_Q y_Q, c_i = sum of x_I y_Q - x_Q y_I). The V
words are never accumulated.

Angle unit
~~~~~~~~~~

#. Normalization: s is the smallest shift for which max(a, b) >> s is below
   2^16. a, b, c_r and c_i are each rounded half up by s (no rounding term
   when s is 0), giving a_n, b_n (u17) and c_rn, c_in (s18).
#. Phase vectoring on (u, v) = (c_rn << 2, c_in << 2): if u < 0 the vector is
   negated and z starts at -32768, else at 0. Each iteration: if v >= 0,
   u' = u + (v >>> i), v' = v - (u >>> i), z' = z + atan_i; else
   u' = u - (v >>> i), v' = v + (u >>> i), z' = z - atan_i. Then phi = z and
   Kc = u.
#. Alongside, kab = ((a_n - b_n) * KC + 2^11) >>> 12.
#. Rotation-angle vectoring on (X, Y) = (kab, 2 Kc): if X < 0 the vector
   becomes (Y, -X) and z starts at 16384, else at 0, then the same iterations.
   z is held in 17 bits. theta = (z + 1) >>> 1, which lies in 0 to 16384
   except for operands of a few LSB, where it can leave that range by a
   small amount. The rotator's
   fold handles such values.
#. Convergence test: cm = (Kc * IK + 2^17) >>> 18. The pair passes when
   tau2 is not zero and cm^2 * 2^16 < tau2 * a_n * b_n.

Selection
~~~~~~~~~

#. Sort: the four final norms n_c = a_n * 2^s (s of the engine that produced
   the column) are sorted in descending order, ties to the lower column
   index. sigma(i) is the column of rank i.
#. SNR: for each i, y_i = min(2^30 - 1, floor((2 N + D) / (2 D))) with
   N = a_n * 2^(s + 2E + 2) and D = n^2 * max(noise, 1), where n is the RE
   count and noise the group's noise variance per RE. y is Q20.10.
#. Per-layer SNR at rank r: x = floor((2 y + r) / (2 r)).
#. log2(1 + x): u = x + 2^10, k = position of the leading one of u, f = the
   14 bits below the leading one (zero-filled on the right), j = f >> 8,
   t = f & 255, L = T[j] + (((T[j+1] - T[j]) * t + 128) >> 8), and the result
   is ((k - 10) << 8) + ((L + 8) >> 4) in Q.8. T is the 65-entry table
   round(log2(1 + j / 64) * 4096) for j = 0 to 64, held in the RTL as a
   constant case.
#. Capacity of rank r: C_r = sum over i < r of log2(1 + x_i(r)), Q8.8.
#. Energies: for r = 1 to 3 and each port p,
   g_(r,p) = (sum over i < r of |V[p][sigma(i)]|^2 + 2^24) >> 25, from the
   Q1.14 elements of the drained V, giving Q0.3. Because V is unitary, each
   g_(r,p) is at most about 8 (1.0), and the four ports of rank r sum to 8r.

The user accumulation and the report are given in the interface
specification, with the user-store words.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Wrapper
     - Macro
     - Use
   * - ``u_port_buffer`` (four banks)
     - ``sram_sp_256x64``
     - ``fakeram_256x64``
     - port p's part of 64 slots, slot k at addresses 4k to 4k + 3
   * - ``u_column_store`` (four banks)
     - ``sram_1r1w_64x64``
     - ``fakeregfile_64x64``
     - column c of ten contexts, context k at addresses 6k to 6k + 5
   * - ``u_user_store``
     - ``sram_sp_256x64``
     - ``fakeram_256x64``
     - two words per user, user u at addresses 2u and 2u + 1

The kit's Liberty for these macros is typical only. Their paths carry a 10%
derate, and every figure that depends on them is an estimate.

Port-buffer slot
~~~~~~~~~~~~~~~~

Word j (0 to 3) of port p holds streams 2j and 2j + 1. Streams are numbered
as in ``ce_tdata``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Word 0
     - Word 1
     - Word 2
     - Word 3
   * - [19:0]
     - I and Q of stream 0
     - stream 2
     - stream 4
     - stream 6
   * - [39:20]
     - I and Q of stream 1
     - stream 3
     - stream 5
     - stream 7
   * - [63:40]
     - exponent e [43:40], RE count n [49:44], dropped [50]
     - user [46:40], first group [47], last group [48] (port 0)
     - noise [55:40] (port 0)
     - 0

I of a stream is at the lower ten bits of its field and Q at the upper ten.

Ports 1 to 3 hold zeros where the table names port 0. A dropped group is
written with the dropped flag in word 0 of every port, zero mantissas,
exponents and counts, and its header. The loader reads only the flag and the
header.

Column-store context
~~~~~~~~~~~~~~~~~~~~

Each word holds two elements, lower row first: I of the first at [15:0], Q of
the first at [31:16], I of the second at [47:32] and Q of the second at
[63:48]. Words 0 to 3 of column c hold A rows 2w and 2w + 1 of column c.
Words 4 and 5 hold V rows 0 and 1, and 2 and 3, of column c. At
``LANES = 1`` lane 0 is the first element and lane 1 the second, and a
write-back writes one lane through the SRAM's write mask.

Resources that requests can meet on
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Resource
     - Outcome
   * - port buffer, ingest write against loader read in one cycle
     - The write goes ahead and the loader's read is repeated in the next
       cycle. A slot is read only after it has been completely written.
   * - column store, read and write of one address in one cycle
     - Never happens: a context's write-backs land at least 20 cycles before
       its next read, and the loader writes only free contexts. An RTL
       assertion checks it in every simulation.
   * - column store write port, loader against write-back
     - The write-back goes ahead. The loader writes a context word in a cycle
       with no write-back.
   * - user store, read-modify-write
     - The selection handles one result-buffer entry at a time, so
       consecutive groups of one user see each other's updates in order.
   * - result buffer entries
     - Entry (sequence number mod 10) is reserved at load. A slot is loaded
       only when its entry is free, and the entries retire in sequence order.
   * - angle unit, both engines in one cycle
     - Engine 0 goes first and engine 1 one cycle later.

Clocks, resets and modes
------------------------

``clk`` (889 ps) and ``cfg_clk`` (1,778 ps) are both ports. ``cfg_clk`` is
divided from the same source as ``clk``, with its rising edges aligned to
every other ``clk`` edge, so the two are timed together and no synchronizer
is used between them. The SoC must deliver the two clocks to the partition's
pins within 15 ps of each other, and that skew is added to the uncertainty of
every path between the two clocks.

Each reset is asserted asynchronously at its ``reset_sync``, released after
two clock edges, and then passed through two more flops, so that both
assertion and release reach the synchronous resets on a clock edge and are
timed. The synchronized reset is active high. Datapath registers and the
memories have no reset.

* A ``clk``-domain reset (``rst_n``) discards every matrix in flight, empties
  the port buffers and the result buffer, closes every user, drops any report
  not yet taken, and clears the counters and the sticky status.
  Configuration is kept. After it ends, ingest discards beats until a beat
  with the group-start flag of ``ce_tuser``, which it takes as the first beat
  of a new group. A group that the reset cut is lost, and a group whose
  first beat is taken after the reset acts is kept.
* A ``cfg_clk``-domain reset (``cfg_rst_n``) returns the configuration
  registers to their defaults and ends any AXI4-Lite transfer. Matrices
  already loaded keep the threshold and sweep cap that they copied.
* While a domain is in reset, no port of that domain accepts a transfer:
  ``ce_tready``, ``rpt_tvalid``, ``axil_awready``, ``axil_wready`` and
  ``axil_arready`` are low.

Commands cross from ``cfg_clk`` as a pulse one ``cfg_clk`` period long from a
register that resets to 0, and the ``clk`` domain acts on its rising edge. A
reset of either domain alone therefore neither loses nor repeats a command.
Counters and status are read by the ``cfg_clk`` domain over a timed
synchronous path.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 889 ps, ``cfg_clk`` 1,778 ps
   * - ``scan_shift``
     - 1
     - 1
     - both at 10 ns from the tester

Scan is full, in 16 chains of balanced length stitched by placement. The
``cfg_clk`` flops have chains of their own. Reset synchronizers stay out of
the chains and ``test_mode`` bypasses them. Clock gates have their test
enable on ``scan_en``.

Physical plan
-------------

Outline
~~~~~~~

The outline was sized from the first synthesis at ``LANES = 1`` for 46%
starting utilization, with width 1.25 times height, and was frozen with the
RTL. The die is 289.602 x 231.660 um (67,089 um2) and the core sits 1.08 um
inside it on every side (287.442 x 229.500 um). On the frozen RTL the cells
take 25,939 um2 with every flop counted at the size of its scan twin and the
nine SRAMs 4,448 um2, which is 46.1% of the core. The floorplan script holds
the outline as fixed values, and the floorplan check fails on any other die
or core. The next row step would give 290.250 x 232.200 um (67,396 um2), so
the die-area goal of 67,090 um2 leaves no room to grow.

Floorplan
~~~~~~~~~

The floorplan follows the data flow from west to east. The positions below
are for the frozen outline (289.602 x 231.660 um).

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Region
     - x (um)
     - Contents
   * - ingest
     - 0 to 17, and the rows above and below the port buffers
     - ``ce_`` pins, accumulators, normalizer
   * - port buffers
     - 17 to 51
     - four ``fakeram_256x64`` in a 2x2 block, back to back: the west pair
       at R0 with pins facing ingest, the east pair at MY with pins facing
       the loader
   * - loader
     - 51 to 70
     - one band of rows
   * - column store
     - 70 to 78
     - four ``fakeregfile_64x64`` stacked at MY, pins facing east, centred
       on the keep-out row
   * - central network
     - 78 to 237 (82% of the width)
     - crossbars, both pair engines, angle unit and scheduler, placed
       around the keep-out
   * - selection
     - 237 to 290
     - ``u_user_store`` at R0 on the east edge, pins facing west, with the
       selection logic, the CSR and the ``rpt_`` and ``axil_`` pins

The split between the central network and the selection follows the units'
areas in the hierarchical trial, so that each region starts at 55% or less
(``runs/floorplan_regions.rst``). The placer is not fenced to the regions.

The sensor keep-out is 20 x 20 um centred at (173.78, 104.23) um, which is
60% of the width and 45% of the height on the site and row grid. It is a
hard placement blockage with routing blockages on M1 to M7, so that the
grid's straps stop at its edge and signals route around it, and rows that
touch it are cut so that no rail runs under it. Bands of rows beside a
macro are at least 14 um wide or absent, and every macro keeps a 2 um halo.
Signals route on M2 to M7.

Pins follow the edges of the specification: ``ce_`` on the west edge,
``rpt_`` and ``axil_`` on the east edge clear of the user store, and clocks,
resets and scan on the south edge with ``clk`` and ``cfg_clk`` at its
middle. The pin order is ``flow/quoll_svd.pins``.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Direction
   * - M1, M2
     - rails
     - 0.54 (row)
     - horizontal
   * - M5
     - 0.12
     - 5.4
     - vertical
   * - M6
     - 0.288
     - 5.4
     - horizontal
   * - M7 (supply pins)
     - 0.544
     - 5.4
     - vertical

The grid is sized for 1.0% of static drop per rail with feeds where the M7
straps cross the SoC's M8 straps, taken as 20 um apart. On uniform load the
hand estimate is 1.86 mV (0.27%), and the M7 straps dominate. Over the SRAMs
a macro grid adds M5 straps at 2.16 um, which land on the macros' M4 supply
pins. M6 to M7 vias use a cut pitch of 78 nm, because the kit's default
arrays break the via spacing rule. Sign-off's static drop check judges the
grid with the workload's activity; the integration notes give the drop of
the layout handed off.

Clock tree
~~~~~~~~~~

``clk`` and ``cfg_clk`` enter at the middle of the south edge. Both trees
are built from SLVT buffers with M5 wire estimates. The SRAM clock pins are
on the ``clk`` tree from the start, so the tree builder balances them with
the registers and clock gates. Delay cells are then added to the leaf groups
that arrive early, and delay buffers at the ``cfg_clk`` pin match that
tree's mean insertion delay to the ``clk`` tree's within 30 ps.

The clock-tree check judges nominal arrivals (the midpoint of the early and
late arrival) at the slow corner. The ``clk`` tree must have 50 ps of skew or
less over its registers and SRAM clock pins, and 400 ps of mean insertion
delay or less. The limits are set on nominal arrivals because the 5% derate
alone spreads a 400 ps tree by 40 ps. The check also holds the mean arrival of
``cfg_clk`` within 30 ps of that of ``clk`` at the slow and fast corners, the
registers on port paths within 5% of their clock's period (30 ps at least) of
the mean at every corner, and clock slew to 60 ps at the typical corner. The
integration notes give the trees' arrivals in the layout handed off.

Scan
~~~~

Every flop except the reset synchronizers is replaced by its scan twin
after synthesis (``SDFHx1``, whose only output is inverted, so the chains
invert). Sixteen chains of balanced length are stitched by placement, with
the ``cfg_clk`` flops in chains of their own. The clock gates' test enable
is ``scan_en``. The integration notes give the chains' lengths in the
layout handed off.
