First clock tree and route of the partition
===========================================

The partition's back end runs the clock tree, global route, detailed route, fill and the final views
on partition run 9, placed from the netlist before ``HB1_TAPS`` went to 11 (53,453 instances after the
tree). Repair sees the slow and the fast corner in one session, with the bank's view in both.

Clock tree
----------

The banks' clock pins were taken off the clock net before the tree was built and joined the leaf
net of the register tree nearest to them afterwards, and the builder sized the tree from M5's
resistance. After the tree the SDC was read again, so that the port delays count from the
registers' mean arrival::

   macro clock: u_bank0\/u_ram/clk on clknet_leaf_31_clk_regs, nearest register 7.7 um away
   macro clock: u_bank1\/u_ram/clk on clknet_leaf_39_clk_regs, nearest register 2.9 um away
   cts_tree slow: setup WNS -52.4 TNS -867.3, hold WNS -50.8 TNS -5267.5
   cts_tree fast: setup WNS 111.3 TNS 0.0, hold WNS -37.9 TNS -4879.7
   cts slow: setup WNS -4.3 TNS -9.2, hold WNS 18.3 TNS 0.0
   cts fast: setup WNS 110.1 TNS 0.0, hold WNS 6.1 TNS 0.0

Hold repair inserted 1,156 buffers at 631 endpoints. The worst endpoint before repair was a scan
input (``u_hb3/g_lane[0].g_filter[0].sum_row[2]$_DFF_P_/SI``, -50.8 ps at the slow corner): the
chains are timed in the flow with the scan enable free, and a chain link is a bare wire between
neighbouring flops on different leaf nets. ``report_clock_latency`` over both corners reads
110 to 344 ps, but that pairs the fast corner's earliest register with the slow corner's latest.
At the slow corner alone the gated groups lie within 20 ps of the ungated registers' mean of
295 ps, so the builder's own balancing was kept.

Global route
------------

Global routing with adjustments of 0.45, 0.3, 0.15 and 0.15 on M2 to M5 ended without overflow
(M2 at 54%, M3 40%, M4 16%, M5 3%). Setup read worse on global routes than after the tree::

   global_route slow: setup WNS -31.8 TNS -678.6, hold WNS 17.7 TNS 0.0

In the first attempt (a netlist of the same RTL, -46.5 ps on global routes), ``repair_timing
-setup`` on global-route parasitics was still in its first iteration after ten minutes, so the
stage now repairs only hold there and leaves setup to the ECO on the routed database.

Detailed route: upper bank off the track grid
---------------------------------------------

Detailed routing stopped improving at 87 to 98 violations after its tenth iteration, and from the
fifteenth on each iteration took three minutes. We stopped the run in its sixteenth iteration. All shorts
were at the pins of the upper bank, and the router warned about every one of them before it
started::

   [WARNING DRT-0418] Term u_bank1\/u_ram/rd_out[0] has no pins on routing grid
   violation type: Short
           srcs: inst:u_bank1\/u_ram net:bank1_read\[19\]
           bbox = (8.3410, 72.7680) - (8.3600, 72.7920) on Layer M4

The bank's M4 pins sit on the 48 nm M4 grid only if the bank's origin is a multiple of 48 nm.
The lower bank's origin is a multiple of 2.16 um, but the upper bank stood 42.0 + 1.08 um above
it, which is 897.5 M4 pitches. Each pin was then reached from half a track off, into the bank's
obstruction. Fix: the pitch between the banks is rounded up to a multiple of 2.16 um (43.2 um,
a gap of 1.2 um), which keeps both banks' pins on track and their edges on rows.

.. list-table::
   :header-rows: 1

   * - Run
     - Bank pitch (um)
     - DRT-0418 warnings
     - Violations after detailed route
   * - brc_band 9
     - 43.08
     - 75 (all on ``u_bank1``)
     - 87 to 98 (66 shorts and 20 spacing at ``u_bank1``)

The same run gave the figures below. It was not finished, since its netlist was already out of
date (``HB1_TAPS`` of 15, before the partition's timing fixes), and the next run starts from a new
synthesis with the fixed bank pitch.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Setup TNS, slow (ps)
     - Hold WNS, fast (ps)
     - Instances
   * - placed (ideal clock)
     - -5.3
     - -7.2
     - not run
     - 50,059 (legalized)
   * - clock tree, before repair
     - -52.4
     - -867.3
     - -37.9
     - 52,296
   * - clock tree, repaired
     - -4.3
     - -9.2
     - +6.1
     - 53,453
   * - global route, hold repaired
     - -31.8
     - -686.3
     - +12.1
     - 53,505

Unchecked: detailed-route timing, extraction and everything after it on this netlist.
