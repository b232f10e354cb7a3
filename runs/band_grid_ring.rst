Partition grid: straps over the banks
=====================================

The partition grid has M1 and M2 followpins, M5 straps that are also the supply pins, and vias
from the straps down to the banks' M4 supply stripes. On the first outline the flow was built on
(86.5 x 89.6 um, with the two banks stacked 85.1 um high), check_power_grid failed on both nets::

   [WARNING PSM-0038] Unconnected shape on net VSS at (12.120um, 1.057um) - (12.240um, 88.583um), layer: M5.
   ...
   [ERROR PSM-0069] Check connectivity failed on VDD.

Every core strap was reported, while the two straps over the banks were not. The straps over the
banks reach no followpin, since there are no rows above or below a stack that fills the height,
so the grid fell into separate parts that each carried pins. The check counts the part that the
bank straps belong to as the connected one.

Fix: an M4 and M5 ring in the core margin, which every strap reaches.

.. list-table::
   :header-rows: 1

   * - Grid
     - check_power_grid VDD
     - check_power_grid VSS
   * - straps only, outline 86.5 x 89.6 um
     - fails (PSM-0069)
     - fails (PSM-0069)
   * - straps and ring, outline 86.5 x 89.6 um
     - passes
     - passes
   * - straps only, full-size outline 123.0 x 123.1 um
     - passes
     - passes
   * - straps and ring, full-size outline 123.0 x 123.1 um
     - passes
     - passes

The full-size outline has rows above and below the banks and passes either way. The ring stays,
because the outline is fixed at RTL freeze and a smaller partition brings the case back.
