Partition routed at 11 taps
===========================

Partition run 11 is the first to reach the final views. It has the RTL and flow of run 10
(``HB1_TAPS`` = 11, 42,330 cells at synthesis, 0% SLVT, an outline of 114.936 x 115.020 um), synthesized
and placed again with the upper bank 43.2 um above the lower one (band_route_first). The router gave no DRT-0418 warning this
time and ended without a violation::

   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Global routing had no overflow (M2 52%, M3 38%, M4 14%, M5 2%), and detailed routing took about
ten minutes on four threads, against three minutes an iteration for run 9 while its upper bank's
shorts stood.

Timing
------

Setup is met after the tree and missed on global routes and after extraction. The worst path
is the same at all three stages: from the NCO's phase register through the sine table's decode to
the rotator's cosine register, 16 cells, where the phase bit drives 65 loads through one buffer
and then an AND2 of fanout 8 (152.7 ps)::

   u_nco/phase[22]$_DFF_P_/CLK  262.5
   _45031_/Y (AND2x2_ASAP7_75t_R)  152.7  567.1
   u_nco/u_rotator/cosine[6]$_DFF_P_/D  1100.0
   -20.5   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Setup TNS, slow (ps)
     - Hold WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Instances
   * - placed (ideal clock)
     - +8.5
     - 0.0
     - +9.1
     - not run
     - 43,480 cells
   * - clock tree, before repair
     - -16.1
     - -20.9
     - -36.8
     - -28.2
     - 43,876
   * - clock tree, repaired
     - +8.6
     - 0.0
     - +24.6
     - +11.5
     - 44,959
   * - global route, hold repaired
     - -49.6
     - -260.4
     - +29.2
     - +12.0
     - 44,988
   * - extracted (final)
     - -20.5
     - -35.5
     - +24.3
     - +7.9
     - 44,988 and 197,130 fillers

Placement and the tree use placement parasitics, global route its own estimate, and the final row
the extracted SPEF, read once for each corner. Hold repair inserted 1,083 buffers after the tree
and 29 more on global routes.

The final design area is 7,068 um2 (56%), 2.3% above the placed 6,911 um2.

Unchecked here: the ECO round on this database, and sign-off, which have their own records.
