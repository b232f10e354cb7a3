First halfband length from the first synthesis
==============================================

The first synthesis of the full partition RTL counted well above the plan's 27,000 cells at the
planned 15 taps. Each length was synthesized with ``flow/synth.tcl`` (LVT, SS, before scan and
the clock tree):

.. list-table::
   :header-rows: 1

   * - ``HB1_TAPS``
     - Cells
     - Cell area (um2)
   * - 11
     - 42,375
     - 6,529
   * - 15
     - 49,812
     - 7,619
   * - 19
     - 54,168
     - 8,320
   * - 23
     - 61,592
     - 9,352

Every length is over the estimate, so we set ``HB1_TAPS`` to 11, the nearest, and corrected the
planned size in the specification. The image limit still holds (-45.0 dBc against -44 dBc,
``model/check_images.py``), and the cases were regenerated at 11 taps.

Run 10 took both levels from synthesis to placement on that RTL in 9 minutes at four threads
(``make BAND=build/t11/brc_band TOP=build/t11/brc_top place``)::

   outline: cells 6164.4 um2, banks 702.2 um2, utilization 0.54 -> die 114.936 x 115.020 um
   outline: spine cells 3154.0 um2 at 0.50 -> spine 26.568 um, channel 8.052 um, die 256.440 x 238.092 um

.. list-table::
   :header-rows: 1

   * - Level
     - Run 9 (15 taps)
     - Run 10 (11 taps)
   * - partition synthesized cells
     - 49,709
     - 42,332
   * - partition outline (um)
     - 123.96 x 124.20
     - 114.94 x 115.02
   * - partition placed WNS / TNS (ps)
     - -5.3 / -7.2
     - +12.5 / 0.0
   * - top die (um)
     - 272.57 x 256.49
     - 256.44 x 238.09
   * - top placed WNS / TNS (ps)
     - -3.0 / -7.6
     - -11.8 / -41.8
   * - SLVT share, partition and top
     - 0.0% and 0.3%
     - 0.0% and 0.3%

The top's worst paths remain in the CORDIC iterations, within the -44 ps target. check_floorplan
passed at both levels. Hold is with ideal clocks and no repair.
