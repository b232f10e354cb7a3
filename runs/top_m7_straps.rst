Top grid: M7 straps between the chip's tracks
=============================================

The chip keeps every third M7 track across the block, which the top holds free with a routing
blockage one track wide on each. The M7 supply straps must sit between them. The first grid put
VDD and VSS on the two free tracks of one gap, one track wide (32 nm) and 32 nm apart. On the
full-size top floorplan pdngen then left VSS with a single strap::

   VDD M7 straps: 140
   VSS M7 straps: 1

pdngen placed the straps on the layer's 64 nm pitch from the die origin, 16 nm off the track
grid, which put every VSS strap over the kept track beside it, and it dropped them there.

Fix: VDD and VSS take neighbouring gaps, 160 nm apart, and the pair repeats every 30 tracks
(1.92 um). Both nets now have 140 straps, each centred 96 nm past a kept track, so 64 nm clear
of the blockages on either side, and check_power_grid passes on both nets.

.. list-table::
   :header-rows: 1

   * - M7 straps
     - VDD
     - VSS
     - check_power_grid
   * - both in one gap
     - 140
     - 1
     - not reached
   * - neighbouring gaps
     - 140
     - 140
     - passes on VDD and VSS

Unchecked: the V6 cut spacing of the M6 to M7 vias (``-cut_pitch {0.34 0.08}``) is judged only by
the sign-off deck, which has not run.
