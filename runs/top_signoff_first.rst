First sign-off run of the top
=============================

The top's first routed database (top run 11, built on partition run 11's views from before its
ECO) was judged with the layout and timing checks, leaving out the decks, the function checks
and the netlist proofs::

   signoff run signoff/brc_top.toml -j 8 -D band=build/backend/band2 -D build=build/backend/top2 \
       -D layout=build/backend/top2 --only size,structure,crossings,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,power,ir,levels

It took about 3 minutes. Placement, macros, grid, antenna, corners, parasitics, sdc,
constrained, exceptions, power (172.4 mW with each partition at its own 41.5 mW) and size
passed. What failed::

   fail setup/func/SS: -0.062069 ns (at least 0), s_axi_araddr[5] to u_spine/u_axi_slave/s_axi_rdata[19]$_SDFFE_PN0P_/D; 59 of 8425 endpoints miss
   fail hold/func/FF: -0.036667 ns (at least 0), scan_in[0] to u_spine/u_regfile/u_target2/g_lane[1].lane_q[6]$_DFF_P_/SI; 427 of 8423 endpoints miss
   fail hold/shift/SS: -0.13069 ns (at least 0), s_axi_wdata[18] to u_spine/u_regfile/u_limit_mag/g_lane[2].lane_q[2]$_DFF_P_/D; 258 of 8423 endpoints miss
   fail port_skew/func/SS/clk: 0.071288 ns (at most 0.044445), u_spine/u_band_sum/sum_data[97]$_SDFF_PN0_/CLK at 0.3206, mean 0.3919
   fail slew/func/TT: 97.783 ps (at most 60), u_band0_scan_lockup_3/CLK; 24 of 3845 pins over
   fail drop/VDD: 2.1019 % (at most 1.5), 14.7 mV at u_band3 (200.704, 57.51)
   fail drop/VSS: 2.2757 % (at most 1.5), 15.9 mV at u_band3 (200.879, 57.51)
   fail shorts: 1 shorts: VSS to band1_i[7] on M5 at 60.828 115.122 um

Diagnosis and next steps:

* Setup: the AXI read path from ``s_axi_araddr`` to ``s_axi_rdata`` and the CORDIC iterations.
  The ECO round, which mended the partition, stopped here on DRT-1231 and must remove the
  reported nets' wires and route again.
* Hold: the top's flow repaired hold at the slow corner only, because a two-corner session gave
  ``axi_clk`` the slow port delay at the fast corner. The misses at FF and in shift are scan and
  AXI inputs, which a fast-corner hold round in a session of its own should mend.
* Port skew and clock slew: the ``sum_data`` output registers are clocked 71 ps early against
  the port registers' mean, and the lockup latches hang on a slow clock net. The tree needs the
  output registers balanced and a root buffer for the partition clock buffers.
* IR drop: 2.1% and 2.3% against the top's 1.5% share, worst over ``u_band3``, fed only from the
  M7 pins. The top grid needs more M6 and M7 straps over the partitions.
* Routing: the south-row band inputs meet the top's VSS where they drop to their pins at the
  channel, which is a keep-out for the top grid at those pins.
* Structure and crossings: two constant response bits, four unread address bits and the two
  reset pins were not listed. They are now listed with their reasons in the configuration.

Unchecked here: gate simulation, equivalence, the RTL check, DRC, LVS and flat timing on
extracted parasitics.
