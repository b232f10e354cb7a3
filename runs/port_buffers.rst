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
     - see the table of runs
     -
     -
