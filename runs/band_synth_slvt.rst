SLVT share at synthesis
=======================

After an update of the correlator, rotator and halfband RTL, the partition's synthesis failed its
own SLVT gate::

   vt_share: build/brc_band/synth.v cells 49630, LVT 4975, RVT 30477, SLVT 14178 (28.6%, limit 28%)
   vt_share: FAIL

ABC mapped with LVT, RVT and SLVT libraries against an 889 ps target, and its speed script
upsized to SLVT wherever a cone ran near the target. The same flow had given 14.0% SLVT on the
previous netlist, so the share follows the RTL's logic depth and gives no margin.

Fix: synthesis maps to LVT and RVT only, and placement may still swap a gate to SLVT where
repair_timing needs it (its VTSwapSpeed move). The SLVT share is checked after synthesis and again
after placement.

.. list-table::
   :header-rows: 1

   * - Mapping
     - Cells
     - Area with banks (um2)
     - LVT
     - RVT
     - SLVT
   * - LVT, RVT and SLVT
     - 49,632
     - 7,373.9
     - 4,975
     - 30,477
     - 14,178 (28.6%)
   * - LVT and RVT
     - 48,364
     - 7,268.9
     - 14,699
     - 33,663
     - 0

The rotator's RTL changed once more between the two runs (3,709 and 3,724 flip-flops), so the
comparison is close but not exact.

Placed with the new mapping (run 4), the partition started repair at -224.1 ps with 1,057
violating endpoints, and repair_timing swapped 8,548 gates to a faster threshold voltage::

   0* | ... | -224.114 |  -110496.3 |  -108421.9 |   1057 | u_hb3\/g_lane\[2\].rounded\[15\]$_DFF_P_/D
   final | ... |  -28.218 |    -9665.2 |    -8543.9 |    579 | u_hb3\/g_lane\[3\].g_filter\[0\].cut\[105\]$_DFF_P_/D
   vt_share: build/brc_band/placed.odb cells 61756, LVT 23315, RVT 29960, SLVT 8481 (13.7%, limit 28%)

WNS was -35.4 ps after legalization, within the round's -44 ps, but TNS was -11,060 ps, against
-9.2 to -18.9 ps for the earlier netlists mapped with SLVT. On the next RTL update (run 5, 4,906
flip-flops) the same mapping placed at -8.6 ps WNS and -188.1 ps TNS with 0.5% SLVT, so most of
run 4's total came from that netlist's halfband and NCO paths rather than from the mapping alone.
Which of the two mappings closes better after the clock tree is not yet known.
