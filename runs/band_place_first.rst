First placement of the partition
================================

The partition's first netlist at full size has 49,034 cells, 5,053 flip-flops, seven clock
gates and the two banks, 7,503.4 um2 with the banks (synthesis at the slow corner, LVT flops,
14.0% SLVT). With the scan flops swapped in, cells and banks take 7,886.0 um2, and 54% of that
gives an outline of 123.048 x 123.120 um.

Run 1 placed it with timing-driven global placement, repair_design, repair_timing and detailed
placement. Before repair_timing the worst endpoint was a scan output::

   0* | ... |  -77.815 |     -218.8 |     -698.8 |     46 | scan_out[0]

Each chain ran from its scan input through its strip of the partition, east to west, and ended
at the strip's west end, so the last flop drove ``scan_out[0]`` across the whole partition.
The output budget leaves 195 ps after uncertainty for the register and wire to the pin.
repair_timing also gave flops on the worst paths an SLVT master (``SDFHx1_ASAP7_75t_SL`` at the
start of the worst path).

Fixes for run 2:

- Each chain runs west through the upper half of its strip and back east through the lower
  half, so both ends lie near the scan pins on the east edge.
- The scan flops stay LVT: placement may size them but not swap their threshold voltage.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst endpoint before repair
     - WNS before repair (ps)
     - WNS placed (ps)
     - TNS placed (ps)
     - Hold WNS, ideal clock (ps)
   * - 1
     - ``scan_out[0]``
     - -77.8
     - -5.4
     - -18.9
     - -8.8
   * - 2
     - ``u_nco/u_rotator/rising[1]``
     - -21.3
     - -4.5
     - -9.2
     - -8.6

Both are at the slow corner with scan flops, clock gates, 5% derates and 27 ps of setup
uncertainty, and ideal clocks. repair_timing met setup in both runs (+0.5 ps), and detailed
placement lost the last 5 ps. The worst path of run 2 runs from ``u_correlator/step[1]`` to
``u_correlator/u_rotator/rising[2]`` through 24 gates, most of them SLVT already.

While the flow was built, repair_design crashed (``Signal 11`` in
``rsz::RepairDesign::repairDriver``) when the scan stitching had removed the RTL's tie cells on the
scan outputs in the same session after timing-driven placement. Stitching now ends the global
placement session, and repair starts from that checkpoint.

The early sign-off run on run 2's database passed lock, placement (taps), exceptions, constrained
and sdc. Not checked yet: hold (the clock tree and hold repair come later) and routing
congestion.
