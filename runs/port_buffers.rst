Port buffers
============

Top run 8 ended with its worst path on a scan output::

   0.0    0.0 ^ u_band1/clk (brc_band)
 351.3  351.3 ^ u_band1/scan_out[1] (brc_band)        46.8 fF, slew 591.0
 163.9  515.2 ^ scan_out[4] (out)                     slew 748.2
  -9.3   slack (VIOLATED)

Chain 4 leaves the south-west partition at its spine-facing edge and ends at the block's north
edge, about 195 um away. Nothing drove that net but the partition's output pin, whose view carries
no transition limit, so repair_design found nothing to mend, and the 0.89 ns functional clock
times the path against the output's 356 ps outside the block.

Fix: placement puts a buffer at every port (buffer_ports) before repair_design, so that the wire
to each port has a driver that repair can size or buffer. Sign-off also asks for a buffer at each
port that switches.

The first top run with it (9a) stopped in detailed placement::

   [INFO DPL-0034] Detailed placement failed on the following 100 instances:
   [INFO DPL-0035]  input2016
   [ERROR DPL-0036] Detailed placement failed.

The 100 are the input buffers of the band ports, which buffer_ports put at their pins on the north
edge, over the partitions, where there is no row within the legalizer's reach. The top's band
inputs now keep no buffer of their own: each drives its wire straight to a partition pin, behind
which the partition's own input buffer sits.

.. list-table::
   :header-rows: 1

   * - Top run
     - Worst path
     - WNS (ps)
     - TNS (ps)
   * - 8, no port buffers
     - ``u_band1`` to ``scan_out[4]``
     - -9.3
     - -43.7
   * - 9, port buffers
     - ``u_spine/u_cordic/g_iteration[0].g_y.y_q[21]`` to ``g_iteration[1].g_y.y_q[21]``
     - -3.0
     - -7.6

In the partition the port buffers also gave every input its hold margin: the worst hold slack at
the band inputs went from -8.0 ps (run 7) to +13.1 ps (run 9), before any hold repair. Hold and
timing at the fast corner are still unchecked.
