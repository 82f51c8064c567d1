Quoll-SVD integration notes
===========================

Quoll-SVD is delivered as a hardened partition with GDS, LEF, Liberty timing
models at the slow and fast corners, a netlist, the SDC of each mode and the
pin order. This note lists what the SoC must provide and check when you
place it.

Clocks
------

``clk`` (889 ps) and ``cfg_clk`` (1,778 ps) must come from one source, with
the rising edges of ``cfg_clk`` aligned to every other rising edge of
``clk``. Paths between the two domains are timed as synchronous paths and
have no synchronizers. The partition's constraints allow 15 ps of skew
between the two clock pins, on top of the uncertainty of the specification.
You must check at the SoC level that the arrival difference at the two pins
stays within 15 ps at every corner, because the partition's Liberty models
do not contain its internal paths between the clocks.

Resets
------

``rst_n`` and ``cfg_rst_n`` can be asserted asynchronously and independently.
Each is synchronized inside the partition. Assertion reaches the registers
four edges of its own clock after the pin falls and release four edges after
the pin rises. Keep ``test_mode`` at 0 in functional mode, because it
connects the reset pins straight to the registers.

Interfaces
----------

The port budgets of the specification assume that the neighbours register
their side of each interface:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
     - Load
   * - ``ce_``
     - ``clk``
     - 360 ps
     - 4 fF
   * - ``rpt_``
     - ``clk``
     - 480 ps
     - 10 fF
   * - ``axil_``
     - ``cfg_clk``
     - 890 ps
     - 10 fF

The budgets count from the mean clock arrival at the partition's
registers, which the Liberty models include.

Power
-----

The partition's supply pins are its M7 straps. The SoC's M8 and M9 land on
them, and the partition's grid is designed for a static drop of 1.0% with
feeds at the crossings of its M7 straps with M8 straps 20 um apart. The
remaining 2.0% of the 3% budget per rail belongs to the SoC's M8 and M9.
