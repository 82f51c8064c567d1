Power grid sizing
=================

The partition's grid carries the supply from the SoC's M8 straps down to
the M1 and M2 rails. The specification allows it 1.0% of static drop per
rail, which is 7.0 mV at the typical corner (0.70 V) that sign-off uses for
power. The SoC's M8 straps are taken as 20 um apart for each net, and they
feed the grid only where they cross the partition's M7 straps. This record
derives the strap widths and pitches of ``flow/scripts/pdn.tcl`` from those
figures. It is a hand calculation, and ``signoff run`` (check ``ir``) judges
the built grid with the workload's power.

Load
----

The specification's estimate is 60 mW, 23 mW of it in the nine SRAMs, on
the planned 205 x 164 um outline. That is 85.7 mA per rail, or an average
current density J of 2.61 uA/um2 over the planned core (32,830 um2). The
SRAMs draw more per area: 6.1 uA/um2 for ``fakeram_256x64`` at 3 mW and
12.2 uA/um2 for ``fakeregfile_64x64`` at 2 mW. The derivation uses the
density, not the total, so it holds for a larger outline as long as the
power grows with the area.

Layer resistance
----------------

Sheet resistance is the platform's resistance per micron at the layer's
minimum width, multiplied by that width. Vias are the platform's values per
cut.

.. list-table::
   :header-rows: 1

   * - Layer
     - Minimum width (um)
     - Resistance (ohm/um)
     - Sheet (ohm/sq)
   * - M2
     - 0.018
     - 46.2
     - 0.83
   * - M5
     - 0.024
     - 19.3
     - 0.46
   * - M6
     - 0.032
     - 11.9
     - 0.38
   * - M7
     - 0.032
     - 12.5
     - 0.40

V2 and V3 are 17.2 ohm, V4 and V5 11.8 ohm and V6 8.2 ohm per cut.

Drop by level
-------------

Each strap is a line fed at both ends of a span L and loaded evenly with a
current i per micron, so its worst drop is i r L^2 / 8, with r its
resistance per micron. A strap of pitch P collects i = J P. A via array
carries the current of one pitch by one pitch.

.. list-table::
   :header-rows: 1

   * - Level
     - Sizing
     - Span fed (um)
     - Drop at J (mV)
   * - M2 rails (M1 ignored)
     - 0.018 um, every 0.54 um
     - 5.4 (M5 pitch)
     - 0.24
   * - V2 to V4 stack
     - one cut each
     - 0.54 x 5.4 of load
     - 0.35
   * - M5 straps
     - 0.12 um, pitch 5.4 um
     - 5.4 (M6 pitch)
     - 0.20
   * - V5
     - two cuts
     - 5.4 x 5.4 of load
     - 0.45
   * - M6 straps
     - 0.288 um, pitch 5.4 um
     - 5.4 (M7 pitch)
     - 0.07
   * - V6
     - 18 cuts at 78 nm pitch
     - 5.4 x 5.4 of load
     - 0.04
   * - M7 straps
     - 0.544 um, pitch 5.4 um
     - 20 (M8 crossings)
     - 0.52
   * - total
     -
     -
     - 1.86 (0.27%)

The M7 straps dominate, because they carry the widest share of the load
over the longest span. At a 10.8 um pitch they alone drop 1.04 mV and the
M6 straps 0.27 mV, 2.62 mV (0.37%) in all. The grid therefore uses the
5.4 um pitch, which keeps 2.5 times the average density under 0.7%. That
margin covers the column store, whose four SRAMs draw 4.7 times the
average, because the levels from M6 upwards spread its current over the
neighbouring straps. M7 straps of 0.544 um at 5.4 um take 20% of the M7
tracks.

Over the SRAMs the macro grid adds M5 straps at 2.16 um, which land on every
M4 supply pin of the macro and join the core grid's M6.

Feed points
-----------

``flow/scripts/power_sources.tcl`` lists the crossings of the built M7
straps with M8 straps 20 um apart (VDD from 5 um above the core's lower
edge, VSS from 15 um) and writes them into ``signoff/quoll_svd.toml`` as
``power.sources``. Run ``make flow-sources`` after any change of the outline
or the grid, and commit the result.

What was not checked
--------------------

The numbers above are hand estimates on uniform load. The drop of the built
grid with the workload's activity comes from sign-off's ``ir`` check, which
needs the routed layout and has not been run.
