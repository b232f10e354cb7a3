Scan shift and flat timing on run 10
====================================

Both own checks ran on the placed databases of run 10 (``HB1_TAPS = 11``)::

   make CHECK_BAND=build/t11/brc_band CHECK_TOP=build/t11/brc_top CHECKS=build/t11/checks scan-shift flat-timing

Scan shift passed on all eight partition chains (528 or 529 flops) and all sixteen top chains,
each through its spine segment, its lockup latch and two partition chains. A first attempt read a
partition netlist written from the 15-tap database against the 11-tap stitching report, and the
check failed on every chain, as it must::

   FAIL netlist has 4958 flops in 8 chains, stitching reported 4230 in 8

Flat timing read both levels' netlists with placement estimates and ideal clocks, before any hold
repair. The slow corner passed with 0 failures in 76 rows. The fast corner failed six rows, the
north-row band inputs of ``u_band0`` and ``u_band2``, where the partition's own hold share is
negative::

   band input  in_q  u_band0 R0  430.4  400.8/550.0  30.7/311.9  -0.2  0.6  -0.9  FAIL hold, partition hold
   band input  in_q  u_band2 MY  430.4  400.8/550.0  30.7/311.9  -0.2  0.6  -0.9  FAIL hold, partition hold

.. list-table::
   :header-rows: 1

   * - Group (slow)
     - Setup slack (ps)
     - Partition budget slack (ps)
     - Hold slack (ps)
   * - band input
     - 312.8
     - 230.1
     - 11.2
   * - spine to partition
     - 366.5
     - 137.1
     - 82.7
   * - partition to spine
     - 648.5
     - 32.6
     - 76.3

The hold misses are the partition's input registers, which have no hold repair before the clock
tree. The partition's tree and hold repair, with the 4 to 6 ps margin that flat timing needs over
the partition alone, must clear them. Nothing here is on extracted parasitics.
