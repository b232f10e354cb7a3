Runs
====

Placed timing is at the slow corner (SS, 0.63 V, 100 C) with the scan flops, clock gates, 5% derates
and 27 ps of setup uncertainty, before the clock tree. Hold is the same session's, with ideal
clocks and no hold repair. The top's figures rest on the placed partition's abstract, so they are
estimates. Overflow and DRC come with routing, which has not run yet. Area is the design area of
the placed database, the partition's with its banks and the top's with its four partitions.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - brc_band 1
     - placed
     - -5.4
     - -18.9
     - -8.8
     - not routed
     - not run
     - 7,966
     - band_place_first
   * - brc_band 2
     - placed
     - -4.5
     - -9.2
     - -8.6
     - not routed
     - not run
     - 7,963
     - band_place_first
   * - brc_band 3
     - placed
     - -3.5
     - -11.1
     - -8.5
     - not routed
     - not run
     - 7,972
     -
   * - brc_band 4
     - placed
     - -35.4
     - -11,060.2
     - -8.2
     - not routed
     - not run
     - 8,592
     - band_synth_slvt
   * - brc_band 5
     - placed
     - -8.6
     - -188.1
     - -10.1
     - not routed
     - not run
     - 8,059
     -
   * - brc_band 6
     - placed
     - -6.7
     - -22.2
     - -9.0
     - not routed
     - not run
     - 8,029
     -
   * - brc_band 7
     - placed
     - -5.8
     - -7.4
     - -9.9
     - not routed
     - not run
     - 8,111
     -
   * - brc_band 8
     - placed
     - -5.3
     - -7.1
     - -9.5
     - not routed
     - not run
     - 8,096
     -
   * - brc_band 9
     - placed
     - -5.3
     - -7.2
     - +8.5
     - not routed
     - not run
     - 8,132
     - port_buffers
   * - brc_band 9
     - clock tree
     - -4.3
     - -9.2
     - +6.1
     - not routed
     - not run
     - 8,300
     - band_route_first
   * - brc_band 9
     - global route
     - -31.8
     - -686.3
     - +12.1
     - 0
     - not run
     - 8,304
     - band_route_first
   * - brc_band 9
     - detailed route stopped (upper bank off the M4 grid)
     -
     -
     -
     - 0
     - 87 to 98 (router)
     -
     - band_route_first
   * - brc_top 1
     - placed
     - -8.4
     - -9.2
     - -3.0
     - not routed
     - not run
     - 63,866
     - top_place_first
   * - brc_top 2
     - placed
     - -2.8
     - -2.8
     - -1.0
     - not routed
     - not run
     - 63,862
     - top_place_first
   * - brc_top 3a
     - detailed placement failed (DPL-0017)
     -
     -
     -
     - not routed
     - not run
     -
     - top_place_first
   * - brc_top 3
     - placed
     - -4.2
     - -9.8
     - +4.6
     - not routed
     - not run
     - 63,849
     - top_place_first
   * - brc_top 4
     - placed
     - -6.9
     - -53.9
     - -10.3
     - not routed
     - not run
     - 61,546
     -
   * - brc_top 5
     - placed
     - -3.1
     - -9.4
     - -10.8
     - not routed
     - not run
     - 62,663
     -
   * - brc_top 6
     - placed
     - -10.0
     - -48.7
     - +4.3
     - not routed
     - not run
     - 63,910
     - top_abstract_clock
   * - brc_top 7
     - placed
     - -3.1
     - -9.2
     - -10.2
     - not routed
     - not run
     - 64,820
     - top_abstract_clock
   * - brc_top 8
     - placed
     - -9.3
     - -43.7
     - -7.7
     - not routed
     - not run
     - 65,283
     - port_buffers
   * - brc_top 9a
     - detailed placement failed (DPL-0036)
     -
     -
     -
     - not routed
     - not run
     -
     - port_buffers
   * - brc_top 9
     - placed
     - -3.0
     - -7.6
     - +10.9
     - not routed
     - not run
     - 64,931
     - port_buffers
   * - brc_band 10
     - placed
     - +12.5
     - 0.0
     - +10.6
     - not routed
     - not run
     - 6,920
     - hb1_taps_11
   * - brc_top 10
     - placed
     - -11.8
     - -41.8
     - +8.4
     - not routed
     - not run
     - 56,169
     - hb1_taps_11
   * - brc_band 11
     - placed
     - +8.5
     - 0.0
     - +9.1
     - not routed
     - not run
     - 6,911
     - band_route_second
   * - brc_band 11
     - clock tree
     - +8.6
     - 0.0
     - +11.5
     - not routed
     - not run
     - 7,066
     - band_route_second
   * - brc_band 11
     - global route
     - -49.6
     - -260.4
     - +12.0
     - 0
     - not run
     - 7,068
     - band_route_second
   * - brc_band 11
     - final, extracted
     - -20.5
     - -35.5
     - +7.9
     - 0
     - 0 (router)
     - 7,068
     - band_route_second
   * - brc_band 11
     - ECO, extracted
     - +9.2
     - 0.0
     - +9.9
     - 0
     - 0 (router)
     - 7,072
     - band_eco_first
   * - brc_top 11
     - placed
     - -9.3
     - -64.2
     - +19.8
     - not routed
     - not run
     - 56,161
     - top_cts_first
   * - brc_top 11
     - clock tree (slow corner only)
     - -18.9
     - -29.8
     - +6.9 (slow)
     - not routed
     - not run
     - 56,455
     - top_cts_first
   * - brc_top 11
     - global route
     - -33.9
     - -717.2
     - +12.0 (slow)
     - 0
     - not run
     - 56,461
     - top_cts_first
   * - brc_top 11
     - final, extracted
     - -62.5
     - -1,209.5
     - +1.2 (slow)
     - 0
     - 3 (router)
     - 56,461
     - top_cts_first
   * - brc_top 11
     - ECO stopped in detailed route (DRT-1231)
     - -45.7 (before routing)
     -
     -
     -
     -
     -
     - top_cts_first
   * - brc_band 12
     - ECO, sign-off
     - +9.5
     - 0.0
     - +9.9
     - 0
     - 0 (sign-off)
     - 7,072
     - signoff_make_first
   * - brc_top 12
     - placed
     - 0.0
     - 0.0
     - not timed
     - not routed
     - not run
     - 56,137
     - top_flow_second
   * - brc_top 12
     - clock tree (slow corner)
     - -0.8
     - -0.8
     - -2.4 (slow)
     - not routed
     - not run
     - 56,331
     - top_flow_second
   * - brc_top 12
     - fast-corner hold
     - +237.3 (fast)
     - 0.0
     - +11.8 (fast)
     - not routed
     - not run
     - 56,442
     - top_flow_second
   * - brc_top 12
     - global route, repaired
     - +9.8
     - 0.0
     - +14.6 (slow)
     - 0
     - not run
     - 56,448
     - top_flow_second
   * - brc_top 12
     - final, extracted
     - -10.5
     - -37.6
     - +4.4 (slow)
     - 0
     - 0 (router)
     - 56,448
     - top_flow_second
   * - brc_top 13
     - final, extracted
     - -11.5
     - -43.0
     - +4.4 (slow)
     - 0
     - 0 (router)
     - 56,448
     - top_flow_second
   * - brc_top 13
     - ECO, sign-off
     - +8.6
     - 0.0
     - -5.8 (shift, FF)
     - 0
     - 0 (sign-off)
     - 56,463
     - signoff_make_first
   * - brc_top 14
     - global route, repaired
     - +10.2
     - 0.0
     - +12.6 (slow)
     - 0
     - not run
     - 56,466
     - top_signoff_fixes
   * - brc_top 14
     - final, extracted
     - -11.4
     - -18.0
     - -10.8 (slow)
     - 0
     - 0 (router)
     - 56,466
     - top_signoff_fixes
   * - brc_top 14
     - ECO, two rounds, sign-off
     - -0.4
     - -0.4
     - +12.0
     - 0
     - 0 (sign-off)
     - 56,476
     - top_signoff_fixes
   * - brc_top 14
     - ECO, third round, sign-off
     - +10.6
     - 0.0
     - +12.0
     - 0
     - 0 (sign-off)
     - 56,476
     - top_signoff_fixes
   * - brc_top 15
     - global route, repaired
     - +8.5
     - 0.0
     - +15.3 (slow)
     - 0
     - not run
     - 56,485
     - top_signoff_fixes
   * - brc_top 15
     - ECO, three rounds, sign-off
     - +11.2
     - 0.0
     - +8.0
     - 0
     - 0 (sign-off)
     - 56,485
     - top_signoff_fixes

   * - brc_band 14
     - ECO, sign-off
     - +10.6
     - 0.0
     - +9.9
     - 0
     - 0 (sign-off)
     - 7,072
     - signoff_make_second
   * - brc_top 16
     - ECO, three rounds, sign-off
     - +11.2
     - 0.0
     - +5.9
     - 0
     - 0 (sign-off)
     - 56,485
     - signoff_make_second
   * - brc_band 15
     - global route, repaired
     - -21.0
     - -200.2
     - +10.3
     - 0
     - not run
     - 7,115
     - signoff_make_third
   * - brc_band 15
     - ECO, sign-off
     - +5.9
     - 0.0
     - +10.0
     - 0
     - 0 (sign-off)
     - 7,116
     - signoff_make_third
   * - brc_top 17
     - global route, repaired
     - +10.1
     - 0.0
     - +13.6 (slow)
     - 0
     - not run
     - 56,531
     - signoff_make_third
   * - brc_top 17
     - ECO, three rounds, sign-off
     - +9.6
     - 0.0
     - +7.0
     - 0
     - 0 (sign-off)
     - 56,558
     - signoff_make_third
   * - brc_band 16
     - global route, repaired
     - -21.8
     - -231.1
     - +10.5
     - 0
     - not run
     - 7,116
     - signoff_make_third
   * - brc_band 16
     - ECO, sign-off
     - +5.8
     - 0.0
     - +10.6
     - 0
     - 0 (sign-off)
     - 7,116
     - signoff_make_third
   * - brc_top 19
     - global route, repaired
     - +10.1
     - 0.0
     - +16.4 (slow)
     - 0
     - not run
     - 56,567
     - signoff_make_third
   * - brc_top 19
     - ECO, three rounds, sign-off
     - +11.8
     - 0.0
     - +5.4
     - 0
     - 0 (sign-off)
     - 56,590
     - signoff_make_third
   * - brc_top 20
     - last ECO round again, sign-off
     - +11.8
     - 0.0
     - +5.8
     - 0
     - 0 (sign-off)
     - 56,590
     - signoff_make_third
   * - brc_top 21
     - ECO, three rounds, sign-off
     - +12.4
     - 0.0
     - +4.5
     - 0
     - 0 (sign-off)
     - 56,601
     - signoff_make_fourth
   * - brc_top 22
     - ECO, three rounds, sign-off
     - +5.8
     - 0.0
     - +7.6
     - 0
     - 0 (sign-off)
     - 56,641
     - signoff_make_fourth
   * - brc_band 17
     - ECO, sign-off
     - +5.8
     - 0.0
     - +10.6
     - 0
     - 0 (sign-off)
     - 7,116
     - signoff_make_fourth
   * - brc_top 23
     - ECO, three rounds, sign-off
     - +12.0
     - 0.0
     - +4.9
     - 0
     - 0 (sign-off)
     - 56,592
     - signoff_make_fourth
   * - brc_band 18
     - ECO, sign-off
     - +5.8
     - 0.0
     - +10.6
     - 0
     - 0 (sign-off)
     - 7,116
     - signoff_make_fourth
   * - brc_top 24
     - ECO, three rounds, sign-off
     - +12.4
     - 0.0
     - +4.5
     - 0
     - 0 (sign-off)
     - 56,601
     - signoff_make_fourth
   * - brc_band 19
     - ECO, sign-off
     - +5.8
     - 0.0
     - +10.6
     - 0
     - 0 (sign-off)
     - 7,116
     - signoff_make_fourth
   * - brc_top 25
     - ECO, three rounds, sign-off
     - +5.8
     - 0.0
     - +7.6
     - 0
     - 0 (sign-off)
     - 56,641
     - signoff_make_fourth
   * - brc_band 20
     - ECO, sign-off
     - +10.8
     - 0.0
     - +6.6
     - 0
     - 0 (sign-off)
     - 6,047
     - release_1_1
   * - brc_top 26
     - clock tree
     - +10.2
     - 0.0
     - +12.1
     - not routed
     - not run
     - 56,596
     - release_1_1
   * - brc_band 21
     - ECO, sign-off
     - +10.4
     - 0.0
     - +9.9
     - 0
     - 0 (sign-off)
     - 6,015
     - release_1_1
   * - brc_top 27
     - ECO, three rounds, sign-off
     - +13.1
     - 0.0
     - -4.9
     - 0
     - 0 (sign-off)
     - 56,672
     - release_1_1
   * - brc_band 22
     - clock tree
     - +10.1
     - 0.0
     - +12.0
     - not routed
     - not run
     - 5,864
     - release_1_1
   * - brc_band 23
     - ECO, sign-off
     - +7.3
     - 0.0
     - +14.9
     - 0
     - 0 (sign-off)
     - 5,970
     - release_1_1
   * - brc_band 25
     - ECO, sign-off
     - +10.6
     - 0.0
     - +12.3
     - 0
     - 0 (sign-off)
     - 5,928
     - release_1_1
   * - brc_band 26
     - ECO, sign-off
     - +10.6
     - 0.0
     - +12.3
     - 0
     - 0 (sign-off)
     - 5,928
     - release_1_1
   * - brc_top 30
     - ECO, three rounds, sign-off
     - +11.6
     - 0.0
     - +6.4
     - 0
     - 0 (sign-off)
     - 56,639
     - release_1_1
   * - brc_top 31
     - clock tree; stopped in detailed routing
     - +3.6
     - 0.0
     - +14.2
     - not judged
     - not run
     - 56,598
     - release_1_1
   * - brc_top 32
     - ECO, three rounds, sign-off (slack, clocks, electrical, power)
     - +12.4
     - 0.0
     - -0.2
     - 0
     - 0 (router)
     - 56,722
     - release_1_1
   * - brc_top 33
     - ECO, four rounds, sign-off (slack, clocks, electrical, power)
     - +12.4
     - 0.0
     - +13.4
     - 0
     - 0 (router)
     - 56,724
     - release_1_1
   * - brc_band 28
     - ECO, sign-off
     - +10.6
     - 0.0
     - +12.3
     - 0
     - 0 (sign-off)
     - 5,928
     - release_1_1
   * - brc_top 34
     - ECO, four rounds, sign-off
     - +12.4
     - 0.0
     - +13.4
     - 0
     - 0 (sign-off)
     - 56,724
     - release_1_1
   * - brc_top 35
     - ECO, four rounds, sign-off (slack, clocks, electrical, power)
     - +12.5
     - 0.0
     - +13.5
     - 0
     - 0 (router)
     - 56,724
     - release_1_1
   * - brc_band 29
     - ECO, sign-off
     - +10.6
     - 0.0
     - +12.3
     - 0
     - 0 (sign-off)
     - 5,928
     - release_1_1
   * - brc_top 36
     - ECO, four rounds, sign-off
     - +12.8
     - 0.0
     - +13.6
     - 0
     - 0 (sign-off)
     - 56,724
     - release_1_1
   * - brc_band 30
     - ECO, sign-off
     - +8.9
     - 0.0
     - +9.7
     - 0
     - 0 (sign-off)
     - 5,927
     - release_1_2
   * - brc_band 31
     - ECO, sign-off
     - +8.9
     - 0.0
     - +9.7
     - 0
     - 0 (sign-off)
     - 5,927
     - release_1_2
   * - brc_top 37
     - ECO, four rounds, sign-off
     - +12.9
     - 0.0
     - +10.1
     - 0
     - 0 (sign-off)
     - 56,732
     - release_1_2
   * - brc_band 32
     - ECO, sign-off
     - +8.1
     - 0.0
     - +11.6
     - 0
     - 0 (sign-off)
     - 5,928
     - release_1_2
   * - brc_top 38
     - ECO, four rounds, final (stopped below the setup floor)
     - +8.5
     - 0.0
     - +19.3 (SS)
     - 0
     - 0 (router)
     - 56,731
     - release_1_2
   * - brc_band 33
     - ECO, sign-off
     - +8.1
     - 0.0
     - +11.6
     - 0
     - 0 (sign-off)
     - 5,928
     - release_1_2
   * - brc_top 39
     - ECO, four rounds, sign-off
     - +12.2
     - 0.0
     - +9.3
     - 0
     - 0 (sign-off)
     - 56,732
     - release_1_2
   * - brc_top 40
     - ECO, four rounds, final (stopped below the setup floor)
     - +7.3
     - 0.0
     - +17.3 (SS)
     - 0
     - 0 (router)
     - 56,764
     - release_1_3
   * - brc_band 35
     - ECO, sign-off
     - +8.1
     - 0.0
     - +11.6
     - 0
     - 0 (sign-off)
     - 5,928
     - release_1_3
   * - brc_top 44
     - ECO, four rounds, sign-off of layout and timing
     - +14.5
     - 0.0
     - +13.3
     - 0
     - 0 (sign-off)
     - 56,764
     - release_1_3
   * - brc_top 45
     - ECO, four rounds, sign-off (flat timing failed)
     - +11.3
     - 0.0
     - +12.8
     - 0
     - 0 (sign-off)
     - 56,765
     - release_1_3
   * - brc_top 46
     - ECO, rounds two to four again, final, flat timing
     - +14.9
     - 0.0
     - +16.2 (SS)
     - 0
     - 0 (router)
     - 56,764
     - release_1_3
   * - brc_band 38
     - ECO, sign-off (release 1.3)
     - +8.1
     - 0.0
     - +11.6
     - 0
     - 0 (sign-off)
     - 5,928
     - release_1_3
   * - brc_top 47
     - ECO, four rounds, sign-off (release 1.3)
     - +14.9
     - 0.0
     - +13.2
     - 0
     - 0 (sign-off)
     - 56,764
     - release_1_3

Partition run 3 differs from run 2 only by a tie cell for each load. Runs 4 to 9 map to LVT and
RVT only (band_synth_slvt) and follow RTL updates of the halfband, rotator and correlator: run 4
has 3,724 flip-flops in the partition, run 5 4,906, run 6 4,960 and runs 7 to 9 4,958. Top run 1 is on
partition run 2, top runs 2 and 3 on partition run 3, and top runs 4 to 9 on partition runs 4 to 9.
Top runs 1 to 6 read partition outputs about 400 ps early (top_abstract_clock). Runs 7 and 9 passed the
early sign-off run (lock, placement, exceptions, constrained, sdc) and check_floorplan at both
levels. Run 9 puts a buffer at every port. Run 10 is the first at ``HB1_TAPS = 11`` (hb1_taps_11) and is
the current state of the flow.

From the clock tree on, both corners are in the session: WNS and TNS are at the slow corner and hold
at the fast one. The clock tree rows use placement parasitics, the global route rows the router's
estimate, and the final rows the extracted SPEF. DRC is the detailed router's own count. Partition
run 11 repeats run 10 with the upper bank on the M4 grid and is the first to reach the final views.
Top run 11 is placed on partition run 11's final views, and its session holds the slow corner alone
from the clock tree on (top_cts_first), so its hold figures are at the slow corner.

Partition run 12 and top run 13 were built by ``make signoff`` from a clean checkout of f30a35d
(signoff_make_first); partition run 12 repeats run 11 and its ECO exactly. Top run 12 is the
working copy's first build with the second flow (top_flow_second), whose final timing lost the
parasitics of the clock delay nets to a naming fault; top run 13 is built again with that mended.
Top runs 14 and 15 are built in the working copy with the fixes that followed (top_signoff_fixes).
From top run 12 on, the top repairs hold at the fast corner in a session of its own, so its hold
figures name their corner. The sign-off rows give sign-off's own worst slacks over both modes.

Other records: top_signoff_first (the top's first sign-off run of layout and timing checks), flat_checks_placed (scan shift and flat timing on run 10), band_grid_ring (partition grid), top_m7_straps (top grid), axi_reference (AXI
port delays against a generated clock) and check_bad_inputs (the project's own checks on inputs
that must fail).

Partition run 13 is the working copy's first build of the revised band plan (band_plan_revision)
and is left out of the table, since part of its flow read constraints that were being changed.
Partition run 14 and top run 16 were built by ``make signoff`` at 5359a7e, the frozen RTL
(signoff_make_second). Partition run 15 and top run 17 were built by ``make signoff`` at 11f142d
and partition run 16 at d3acdde, both on the revised band plan (signoff_make_third). Top run 17's
die came out 0.192 um wider than the outline, so its figures are not the design's. Top run 19 was
built in the working copy from commit d699a1f on partition run 16, which that commit's own
``make signoff`` rebuilt with equal figures. Top run 20 repeats top run 19's last ECO round with
the repeaters of commit 51b9611.

Top runs 21 and 22 were built in the working copy from commits 1f5e892 and 01d4a47 on partition
run 16, from top run 20's globally placed database (signoff_make_fourth). Partition run 17 and top
run 23 were built by ``make signoff`` at c15acb8, partition run 18 and top run 24 at 1f5e892, and
partition run 19 and top run 25 at 01d4a47. Partition runs 17 to 19 repeat partition run 16's
figures, top run 24 repeats top run 21's and top run 25 top run 22's.

Release 1.1 (release_1_1): partition run 20 was built in the working copy with every adder tree
on ``FAx1`` and the placement's trial buffers kept, and top run 26 in the working copy from the
floorplan to the clock tree with the clock gates moved, on partition run 19's views. Partition
run 21 and top run 27 were built by ``make signoff`` at cfcb26e. Partition run 22 is the working
copy's placement and clock tree without the trial buffers. Partition run 23 was built by
``make signoff`` at db2a4df and stopped during the top's flow, and partition run 24 (17afc68)
during its own. Partition run 25 was built by ``make signoff`` at b7848d1 and stopped during the top's flow.
Partition run 26 and top run 30 are those of ``make signoff`` at fa53058, and partition run 26
repeats run 25's figures. Sign-off of top run 30 failed two items (release_1_1). Top runs 31 to 33
were built in the working copy on partition run 26's views from top run 30's globally placed
database: top run 31 at 7fefecc without the divider's tolerance, top run 32 at 7fefecc, and top
run 33 is top run 32 with the fourth ECO round of 61a1209. Their sign-off runs judged slack,
clocks, electrical and power only. Partition run 27 was built by ``make signoff`` at 7fefecc; its
final timing before the ECO round equalled run 26's line for line and its sign-off step passed,
but the build was stopped during the top's flow and its folder was not kept, so it has no row. Partition
run 28 and top run 34 are those of ``make signoff`` at 2a33a54; they repeat partition run 26 and
top run 33, and flat timing failed the top's share of the reset into the south row
(release_1_1). Top run 35 is top run 34's database before its ECO rounds with the four
rounds of 4d5aca6, built in the working copy. Partition run 29 and top run 36 are those of ``make signoff``
at 6d9fd90, release 1.1: partition run 29 repeats partition run 28, and every step passed
(release_1_1).

Release 1.2 (release_1_2): partition run 30 was built in the working copy with the bank clock
gates of ba49e68 and the tree step of 09d12a4, and its sign-off run passed every check but the
record. Partition run 31 and top run 37 were built by ``make signoff`` at dc0e3ee, and every step
passed; partition run 31 gives run 30's sign-off figures. Partition run 32 and top run 38 were built by ``make
signoff`` at 2401a76, with the partition ECO round's hold mend; the top's setup floor stopped top
run 38 at 8.5 ps. Partition run 33 and top run 39 are those of ``make signoff``
at c0411a9, release 1.2: partition run 33 repeats partition run 32, and every step passed
(release_1_2).

Release 1.3 (release_1_3, axi_reset_pin): partition run 34 and top run 40 were built in the
working copy at b6c3e51, with the AXI slave's reset at the pin. Partition run 34 repeats partition
run 33, and top run 40 stopped at its setup floor with 7.3 ps at SS on a clock gate enable.
Partition run 35 and top run 41 were built by ``make signoff`` at b6c3e51; partition run 35 passed
sign-off with run 33's figures, and top run 41 was stopped in its third ECO round, since it repeats
top run 40. Top run 42 is top run 40's final database with the ECO rounds of bc0d7c3, stopped in
its third round, where the enable's buffer came after setup repair and found nothing. Partition
run 36 and top run 43 are ``make signoff`` at bc0d7c3 in the same checkout, which redid the
partition's ECO round and views (sign-off passed with the same figures) and was stopped in the
top's first ECO round. Top run 44 is top run 42's first two rounds with the last two rounds of
de4072f; its sign-off run judged everything but the views, the partition's own run and the record.
Partition run 37 and top run 45 are ``make signoff`` at de4072f in the same checkout. Partition
run 37 redid the ECO round and views and passed sign-off with run 33's figures. The build was
stopped during the top's ECO rounds and resumed in the same checkout. Top run 45 then passed
sign-off, and flat timing failed the band inputs of the south row and the reset into the north
row at SS. Top run 46 is top run 45's first ECO round with the last three rounds of 5ea0415,
built in the working copy on partition run 37, and flat timing passed on it. Partition run 38 and top
run 47 are those of ``make signoff`` from a clean checkout of 5ea0415, release 1.3: partition run
38 repeats partition run 33, and every step passed (release_1_3).

