First placement of the top
==========================

The top's netlist has the spine flat (20,176 cells, 3,829 flip-flops and 113 clock gates,
2,877.5 um2, 19.6% SLVT at synthesis) and the four partitions as the placed partition's
abstract. The outline is 271.080 x 254.256 um: two 123.048 x 123.120 um partitions a column, an
8.016 um channel and a 24.984 um spine column at 50% of the spine's cell area.

Run 1 placed it with the same steps as the partition. Placed timing was close, but two flops
of the CORDIC's start register showed a slew of 1,036 ps against the library's 320::

   u_spine/u_cordic/x_start[20]$_SDFF_PN0_/D  320.00 1036.53 -716.53 (VIOLATED)

Synthesis leaves one tie cell of each kind for the whole level. The TIELO cell drove 25 pins,
among them the ``band_id`` pins of all four partitions, from x = 2.5 um at the west edge, and
repair_design does not buffer tie nets. Fix for run 2: repair_tie_fanout gives every load its
own tie cell before global placement. The slew violators were gone in run 2.

Run 3 added the spine's tone landing registers (``u_spine/u_phase_error/land_tone_*``) to the
landing regions, which then reached over the partition's tone pins as well. With the regions
inclusive at 50% density, detailed placement stopped::

   [ERROR DPL-0017] cannot place instance u_spine\/u_band_sum\/land_data_b0\[44\]$_DFF_P_.

Other cells had filled the region, so no site was left for a landing register. The regions are
now exclusive and sized at 40% density (4.46 x 31.90 um, 156 registers each).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS before repair (ps)
     - WNS placed (ps)
     - TNS placed (ps)
     - Hold WNS, ideal clock (ps)
     - Slew violators
   * - 1
     - first
     - -164.0
     - -8.4
     - -9.2
     - -3.0
     - 14
   * - 2
     - tie cells per load
     - -43.6
     - -2.8
     - -2.8
     - -1.0
     - 0
   * - 3
     - tone landing registers, exclusive regions
     - -156.1
     - -4.2
     - -9.8
     - +4.6
     - 0

All at the slow corner with scan flops, clock gates, 5% derates, 27 ps of setup uncertainty and
ideal clocks, on the partition's placed abstract (an estimate: the abstract has no clock tree).
The worst path of run 3 runs from ``u_spine/u_cordic/g_iteration[0].g_y.y_q[1]`` to
``g_iteration[1].x_q[21]``: 16 gates, an AND4 select tree with fanouts of 7 to 11 and a ripple of
MAJ cells, almost all SLVT already. The CORDIC's iterations hold all of the top's violators.
The early sign-off run on run 3's database passed lock, placement (taps), exceptions,
constrained and sdc, and check_floorplan passed.

Not checked yet: hold with a clock tree, routing congestion, and the crossing paths against the
partition's real clock insertion.
