ECO round on the routed partition
=================================

Partition run 11 missed setup after extraction by 20.5 ps at three endpoints, all behind the sine
table's decode in the NCO (band_route_second). The ECO stage reads the final database with its own
SPEF for each corner, takes the fillers out, locks every placed cell, repairs setup and then hold
with both corners loaded, legalizes only new and resized cells, and routes the changes again::

   eco_start slow: setup WNS -20.5 TNS -35.5, hold WNS 24.3 TNS 0.0
   final |       0 |      20 |        0 |      0 |     0 |    +0.0% |   10.045 |        0.0 |        0.0 |      0 | u_nco\/frequency\[9\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 20 instances: 1 up, 0 up match, 0 down, 19 VT
   [INFO RSZ-0032] Inserted 49 hold buffers.
   eco: 60 instances added, wires of 0 nets removed
   [INFO DRT-0199]   Number of violations = 0.

Setup was mended by swapping 19 cells to a faster threshold voltage and sizing one up. Hold
repair then added 49 buffers for the fast corner, whose margin of 12 ps had shrunk to 7.9 ps after
extraction (the worst endpoint a scan input, ``u_hb3/g_lane[3].g_filter[0].pairs[0][17]$_DFF_P_/SI``). The script found no routed wire left on any changed net, and
the incremental detailed route still ended without a violation after four iterations. The round
took ten minutes on four threads, fill and extraction included.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS, slow (ps)
     - Setup TNS, slow (ps)
     - Hold WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Router violations
   * - run 11, final
     - -20.5
     - -35.5
     - +24.3
     - +7.9
     - 0
   * - run 11, after the ECO
     - +9.2
     - 0.0
     - +29.0
     - +9.9
     - 0

All figures are from the flow's own session with both corners and the extracted SPEF. The
partition's timing views were written before the ECO, so the top's run on them does not include
it.
