Worst paths of the last sign-off runs
=====================================

Excerpts of sign-off's own reports (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``),
times in ns, clock tree lines shortened to the leaf.

Top run 39 (make signoff at c0411a9, release 1.2)
-------------------------------------------------

Setup at SS, +12.2 ps. A landing register of band 0's samples into the band sum's low pair
adder, through its two wire repeaters and a carry chain of ``MAJx2`` cells::

   Startpoint: u_spine/u_band_sum/land_data_b0[65]$_DFF_P_
   Endpoint: u_spine/u_band_sum/pair_low[82]$_DFF_P_
                       0.0325    0.0027    0.4111 ^ u_spine/u_band_sum/land_data_b0[65]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
        2    6.4211    0.0342    0.0677    0.4787 v u_spine/u_band_sum/land_data_b0[65]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
        1   10.4856    0.0254    0.0359    0.5146 v wire7218/Y (BUFx6f_ASAP7_75t_L)
        2   12.8558    0.0280    0.0429    0.5574 v wire7217/Y (BUFx6f_ASAP7_75t_L)
        2    2.6079    0.0204    0.0439    0.6014 v _18868_/Y (OR2x2_ASAP7_75t_L)
        ...  ten MAJx2 of the carry chain
        1   10.4815    0.0643    0.0473    1.1579 ^ _31639_/Y (XNOR2x2_ASAP7_75t_SL)
                       0.0689    0.0097    1.1676 ^ u_spine/u_band_sum/pair_low[82]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                       0.0298    0.0024    1.2275 ^ u_spine/u_band_sum/pair_low[82]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0313    1.1798   library setup time
                                           0.0122   slack (MET)

Hold at FF, +9.3 ps in ``func`` and in ``shift``. A shadow register's scan output into a lane
register of the register file, from ``clk`` to ``axi_clk``, behind one hold buffer::

   Startpoint: u_spine/u_shadow/cfg_tone_upper_b0[6]$_SDFF_PN0_
   Endpoint: u_spine/u_regfile/g_band[0].u_tone_lower/g_lane[1].lane_q[5]$_DFF_P_
        2    7.6308    0.0454    0.0447    0.2525 v u_spine/u_shadow/cfg_tone_upper_b0[6]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
        1    0.9382    0.0072    0.0222    0.2747 v hold8840/Y (BUFx2_ASAP7_75t_R)
                       0.0072    0.0001    0.2748 v u_spine/u_regfile/g_band[0].u_tone_lower/g_lane[1].lane_q[5]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
        1    1.7003    0.0074    0.0135    0.2312 ^ u_spine/u_regfile/g_band[0].u_tone_lower/g_lane[1].u_gate/u_icg/GCLK (ICGx2_ASAP7_75t_L)
                       0.0075    0.0003    0.2640 ^ u_spine/u_regfile/g_band[0].u_tone_lower/g_lane[1].lane_q[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0043    0.2655   library hold time
                                           0.0093   slack (MET)

Partition run 33 (make signoff at c0411a9, release 1.2)
-------------------------------------------------------

Partition run 33 repeats partition run 32 of 2401a76: its final netlist is the same file.

Setup at SS, +8.1 ps. A configuration input into the correlator's tone word, behind four hold
buffers that the repair at FF put on it, since the input's minimum delay is 0 ps::

   Startpoint: cfg_tone_lower[22] (input port clocked by clk)
   Endpoint: u_correlator/tone_lower_word[22]$_DFF_P_
                                 0.6399    0.8778 v input external delay
        1   11.9412    0.0352    0.0175    0.8954 v cfg_tone_lower[22] (in)
        1    1.6368    0.0163    0.0408    0.9362 v hold11940/Y (BUFx2_ASAP7_75t_R)
        1    0.5182    0.0104    0.0304    0.9666 v hold11646/Y (BUFx2_ASAP7_75t_R)
        1    1.5243    0.0154    0.0312    0.9978 v hold10555/Y (BUFx2_ASAP7_75t_R)
        1    0.9537    0.0103    0.0244    1.0221 v input9499/Y (BUFx2_ASAP7_75t_L)
        1    1.0117    0.0126    0.0296    1.0517 v hold10556/Y (BUFx2_ASAP7_75t_R)
                       0.0126    0.0001    1.0518 v u_correlator/tone_lower_word[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
        1    1.0875    0.0112    0.0204    1.0521 ^ u_correlator/u_config_gate/u_icg/GCLK (ICGx2_ASAP7_75t_L)
                       0.0148    0.0001    1.1059 ^ u_correlator/tone_lower_word[22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0190    1.0600   library setup time
                                           0.0081   slack (MET)

Hold at FF, +11.6 ps in ``func`` and in ``shift``. A scan input into the correlator's tone count,
whose register sits behind the result gate::

   Startpoint: scan_in[5] (input port clocked by clk)
   Endpoint: u_correlator/tone_count[7]$_SDFF_PN0_
                                 0.0000    0.1236 v input external delay
        1    0.8773    0.0056    0.0124    0.1368 v hold11599/Y (BUFx2_ASAP7_75t_R)
        1    0.8204    0.0054    0.0121    0.1489 v hold10545/Y (BUFx2_ASAP7_75t_R)
        1    0.6424    0.0050    0.0118    0.1607 v hold11600/Y (BUFx2_ASAP7_75t_R)
        1    2.1603    0.0084    0.0115    0.1722 v input9598/Y (BUFx2_ASAP7_75t_L)
        1    2.4115    0.0100    0.0156    0.1877 v hold10546/Y (BUFx2_ASAP7_75t_R)
                       0.0103    0.0008    0.1886 v u_correlator/tone_count[7]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)
        1    1.5471    0.0070    0.0166    0.1300 ^ u_correlator/u_result_gate/u_icg/GCLK (ICGx2_ASAP7_75t_L)
                       0.0106    0.0005    0.1641 ^ u_correlator/tone_count[7]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0049    0.1770   library hold time
                                           0.0115   slack (MET)

Top run 36 (make signoff at 6d9fd90, release 1.1)
-------------------------------------------------

Partition run 29 of the same build repeats partition run 26 below.

Setup at SS, +12.8 ps. The loop filter's integral product, from the integral gain's shadow
register behind the shadow's loop gate through five ``FAx1`` of the product's carry-save tree,
four of them swapped to SLVT by repair::

   Startpoint: u_spine/u_shadow/shadow_gain_ki[2]$_SDFF_PN0_
   Endpoint: u_spine/u_loop_filter/sum_ki_1[10]$_DFF_P_
        1    1.4890    0.0146    0.0280    0.3493 ^ u_spine/u_shadow/u_loop_gate/u_icg/GCLK (ICGx2_ASAP7_75t_L)
       16   30.2923    0.0437    0.0373    0.3866 ^ clkbuf_0_u_spine/u_shadow/loop_clk/Y (BUFx12_ASAP7_75t_L)
        9    7.7253    0.0185    0.0485    0.4351 ^ clkbuf_4_2_0_u_spine/u_shadow/loop_clk/Y (BUFx12_ASAP7_75t_L)
                       0.0188    0.0012    0.4363 ^ u_spine/u_shadow/shadow_gain_ki[2]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.6440    0.0340    0.0673    0.5037 ^ u_spine/u_shadow/shadow_gain_ki[2]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
        ...
        1    6.3313    0.1868    0.1446    1.0846 v _34253_/SN (FAx1_ASAP7_75t_SL)
        ...
                       0.0221    0.0001    1.2020 v u_spine/u_loop_filter/sum_ki_1[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.2020   data arrival time
        1    1.1223    0.0115    0.0197    1.1723 ^ u_spine/u_loop_filter/g_stage_gate[1].u_gate/u_icg/GCLK (ICGx2_ASAP7_75t_L)
                       0.0197    0.0020    1.2363 ^ u_spine/u_loop_filter/sum_ki_1[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0270    1.2093   clock uncertainty
                                 0.0246    1.2339   clock reconvergence pessimism
                                -0.0192    1.2148   library setup time
                                           0.0128   slack (MET)

The launch register is clocked 87 ps after the shadow's loop gate's ``GCLK``, through two levels
of the tree that the builder drove below the gate. In top run 25 a relay buffer on the gate's long
output wire clocked it 140 ps after ``GCLK`` (review finding V2).

Hold at FF, +13.6 ps in ``func`` and in ``shift``. The same scan path from the shadow into the
CORDIC as in top run 34, with one hold buffer::

   Startpoint: u_spine/u_shadow/cfg_tone_upper_b3[17]$_SDFF_PN0_
   Endpoint: u_spine/u_cordic/result_angle[14]$_DFF_P_
                       0.0129    0.0018    0.2170 ^ u_spine/u_shadow/cfg_tone_upper_b3[17]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
        2    3.0645    0.0234    0.0345    0.2515 v u_spine/u_shadow/cfg_tone_upper_b3[17]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
        1    0.9277    0.0062    0.0174    0.2689 v hold10131/Y (BUFx2_ASAP7_75t_R)
                       0.0062    0.0001    0.2690 v u_spine/u_cordic/result_angle[14]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                       0.0146    0.0031    0.2500 ^ u_spine/u_cordic/result_angle[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.2580   clock uncertainty
                                -0.0083    0.2497   clock reconvergence pessimism
                                 0.0058    0.2554   library hold time
                                           0.0136   slack (MET)

Top run 34 (make signoff at 2a33a54)
------------------------------------

Partition run 28 of the same build repeats partition run 26 below.

Setup at SS, +12.4 ps. The loop filter's integral product, from the phase error register through
five ``FAx1`` of the product's carry-save tree, four of them swapped to SLVT by repair::

   Startpoint: u_spine/u_phase_error/error_value[0]$_DFF_P_
   Endpoint: u_spine/u_loop_filter/sum_ki_1[10]$_DFF_P_
                       0.0156    0.0006    0.4027 ^ u_spine/u_phase_error/error_value[0]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
        8    8.1997    0.0706    0.0896    0.4923 ^ u_spine/u_phase_error/error_value[0]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
       10   18.2468    0.0737    0.0484    0.5407 ^ _30073_/Y (BUFx3_ASAP7_75t_SL)
        ...
        1    6.4681    0.1906    0.1466    1.0834 v _34253_/SN (FAx1_ASAP7_75t_SL)
        ...
                       0.0224    0.0001    1.2020 v u_spine/u_loop_filter/sum_ki_1[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.2020   data arrival time
                       0.0197    0.0020    1.2360 ^ u_spine/u_loop_filter/sum_ki_1[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0270    1.2090   clock uncertainty
                                 0.0246    1.2336   clock reconvergence pessimism
                                -0.0192    1.2144   library setup time
                                           0.0124   slack (MET)

Hold at FF, +13.4 ps in ``func`` and in ``shift``. A scan path from the shadow into the CORDIC,
between two gated branches, with one hold buffer::

   Startpoint: u_spine/u_shadow/cfg_tone_upper_b3[17]$_SDFF_PN0_
   Endpoint: u_spine/u_cordic/result_angle[14]$_DFF_P_
                       0.0129    0.0018    0.2168 ^ u_spine/u_shadow/cfg_tone_upper_b3[17]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
        2    3.0645    0.0234    0.0345    0.2513 v u_spine/u_shadow/cfg_tone_upper_b3[17]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
        1    0.9277    0.0062    0.0174    0.2687 v hold10132/Y (BUFx2_ASAP7_75t_R)
                       0.0062    0.0001    0.2688 v u_spine/u_cordic/result_angle[14]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                       0.0146    0.0031    0.2500 ^ u_spine/u_cordic/result_angle[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.2580   clock uncertainty
                                -0.0083    0.2497   clock reconvergence pessimism
                                 0.0058    0.2555   library hold time
                                           0.0134   slack (MET)

Partition run 26 (make signoff at fa53058)
------------------------------------------

Setup at SS, +10.6 ps. A tree of the third halfband from a pair register to the carry row,
through eight ``FAx1`` levels and one inverter where two adders' modes meet. Placement's repair
had swapped six of the eight adders to SLVT::

   Startpoint: u_hb3/g_lane[3].g_filter[0].pairs[1][26]$_DFF_P_
   Endpoint: u_hb3/g_lane[3].g_filter[0].carry_row[12]$_DFF_P_
                       0.0320    0.0027    0.2336 ^ u_hb3/g_lane[3].g_filter[0].pairs[1][26]$_DFF_P_/CLK
        3    4.2802    0.0574    0.0863    0.3199 v u_hb3/g_lane[3].g_filter[0].pairs[1][26]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        3    6.9535    0.0543    0.0385    0.3584 ^ _45035_/Y (INVx2_ASAP7_75t_L)
        1    2.2059    0.0691    0.0709    0.4293 v _49941_/SN (FAx1_ASAP7_75t_SL)
        1    4.5086    0.1339    0.1171    0.5464 v _50925_/SN (FAx1_ASAP7_75t_SL)
        1    2.1121    0.0878    0.0820    0.6285 v _52361_/SN (FAx1_ASAP7_75t_SL)
        ...  four more adders and one inverter
        1    0.7322    0.0451    0.0561    1.0102 v _54383_/SN (FAx1_ASAP7_75t_L)
        1    0.7115    0.0238    0.0220    1.0322 ^ _49133_/Y (INVx1_ASAP7_75t_R)
                                           1.0322   data arrival time
                       0.0254    0.0007    1.0842 ^ u_hb3/g_lane[3].g_filter[0].carry_row[12]$_DFF_P_/CLK
                                -0.0270    1.0572   clock uncertainty
                                 0.0103    1.0675   clock reconvergence pessimism
                                -0.0248    1.0428   library setup time
                                           0.0106   slack (MET)

Hold at FF, +12.3 ps. A scan shift path between neighbouring registers of two leaves::

   Startpoint: u_hb1/odd_pipe[3]$_SDFF_PN0_
   Endpoint: u_hb2/g_lane[1].g_filter[0].sum_row[29]$_DFF_P_
                       0.0162    0.0016    0.1189 ^ u_hb1/odd_pipe[3]$_SDFF_PN0_/CLK
        4    6.7890    0.0420    0.0428    0.1617 v u_hb1/odd_pipe[3]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
                       0.0420    0.0002    0.1619 v u_hb2/g_lane[1].g_filter[0].sum_row[29]$_DFF_P_/SI
                                           0.1619   data arrival time
                       0.0218    0.0039    0.1411 ^ u_hb2/g_lane[1].g_filter[0].sum_row[29]$_DFF_P_/CLK
                                 0.0080    0.1491   clock uncertainty
                                -0.0058    0.1434   clock reconvergence pessimism
                                 0.0062    0.1495   library hold time
                                           0.0123   slack (MET)

Top run 30 (make signoff at fa53058)
------------------------------------

Setup at SS, +11.6 ps. A path of the output adder between two ungated registers of the spine,
whose leaves carry clock delay buffers. The loop filter's product into ``sum_ki_1``, top run 25's
worst path, has +24.2 ps in this build (``timing/func/SS/sta.tsv``)::

   Startpoint: u_spine/u_band_sum/land_data_b2[0]$_DFF_P_
   Endpoint: u_spine/u_band_sum/pair_high[12]$_DFF_P_
                       0.0334    0.0032    0.4356 ^ u_spine/u_band_sum/land_data_b2[0]$_DFF_P_/CLK
        2    6.5858    0.0771    0.0973    0.5330 v u_spine/u_band_sum/land_data_b2[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        ...
                       0.0175    0.0005    1.1988 ^ u_spine/u_band_sum/pair_high[12]$_DFF_P_/D
                                           1.1988   data arrival time
                       0.0239    0.0019    1.2464 ^ u_spine/u_band_sum/pair_high[12]$_DFF_P_/CLK
                                -0.0270    1.2194   clock uncertainty
                                 0.0145    1.2339   clock reconvergence pessimism
                                -0.0235    1.2104   library setup time
                                           0.0116   slack (MET)

Hold is +7.9 ps at FF in ``func`` and +6.4 ps in ``shift``, where release 1.0 had +7.6 ps in both, and
sign-off failed one partition output pin's load and ``axi_clk``'s port skew (release_1_1).

Partition run 19 (make signoff at 01d4a47)
------------------------------------------

Setup at SS, +5.8 ps. A configuration input into the correlator's tone word register, whose
gated clock arrives 13 ps before the reference register's. The four ``hold*`` buffers are the
hold repair's, which the same input needs at FF (below)::

   Startpoint: cfg_tone_lower[20] (input port clocked by clk)
   Endpoint: u_correlator/tone_lower_word[20]$_DFF_P_
                       0.0323    0.0020    0.2592 ^ u_hb1/g_line[1].taps[5][3]$_DFF_P_/CLK (reference)
                                 0.6399    0.8991 v input external delay
        1   11.5076    0.0343    0.0170    0.9161 v cfg_tone_lower[20] (in)
        1    1.3220    0.0146    0.0394    0.9556 v hold3147/Y (BUFx2_ASAP7_75t_R)
        1    2.4028    0.0203    0.0358    0.9913 v hold2323/Y (BUFx2_ASAP7_75t_R)
        1    1.4860    0.0152    0.0357    1.0271 v hold3148/Y (BUFx2_ASAP7_75t_R)
        1    1.4242    0.0123    0.0256    1.0526 v input2005/Y (BUFx2_ASAP7_75t_L)
        1    1.0009    0.0126    0.0304    1.0830 v hold2324/Y (BUFx2_ASAP7_75t_R)
                                           1.0832   data arrival time
        1    1.0082    0.0107    0.0175    1.0816 ^ u_correlator/u_config_gate/u_icg/GCLK (ICGx2_ASAP7_75t_L)
                       0.0145    0.0005    1.1350 ^ u_correlator/tone_lower_word[20]$_DFF_P_/CLK
                                -0.0270    1.1080   clock uncertainty
                                -0.0190    1.0890   library setup time
                                           0.0058   slack (MET)

Hold at FF, +10.6 ps. The same kind of path, at the minimum input delay of 0, where the gated
clock arrives 34 ps after the reference register's::

   Startpoint: cfg_tone_upper[0] (input port clocked by clk)
   Endpoint: u_correlator/tone_upper_word[0]$_DFF_P_
                                 0.0000    0.1351 v input external delay
        1    0.5477    0.0048    0.0119    0.1479 v hold3149/Y (BUFx2_ASAP7_75t_R)
        1    0.5636    0.0048    0.0114    0.1593 v hold2327/Y (BUFx2_ASAP7_75t_R)
        1    0.6661    0.0051    0.0116    0.1709 v hold3150/Y (BUFx2_ASAP7_75t_R)
        1    0.5423    0.0044    0.0097    0.1806 v input2025/Y (BUFx2_ASAP7_75t_L)
        1    0.8142    0.0054    0.0117    0.1922 v hold2328/Y (BUFx2_ASAP7_75t_R)
                                           0.1923   data arrival time
                       0.0105    0.0015    0.1688 ^ u_correlator/tone_upper_word[0]$_DFF_P_/CLK
                                 0.0080    0.1768   clock uncertainty
                                 0.0048    0.1817   library hold time
                                           0.0106   slack (MET)

The configuration inputs thus set both ends of the partition's window: the gated register's
clock moves against the reference in opposite directions at SS and FF, and the hold buffers
that FF needs are paid for at SS.

Top run 25 (make signoff at 01d4a47)
------------------------------------

Setup at SS, +5.8 ps. The integral gain's shadow register into the first carry-save stage of
the loop filter (``sum_ki_1``), through one NOR and eleven XOR and XNOR cells of the product
rows. The launch register is clocked through the shadow's loop gate, 146.5 ps after the capture
register behind the loop filter's stage gate::

   Startpoint: u_spine/u_shadow/shadow_gain_ki[11]$_SDFF_PN0_
   Endpoint: u_spine/u_loop_filter/sum_ki_1[19]$_DFF_P_
        1    1.5381    0.0142    0.0231    0.3336 ^ u_spine/u_shadow/u_loop_gate/u_icg/GCLK (ICGx2_ASAP7_75t_L)
        8    9.7101    0.0244    0.0425    0.4731 ^ clock_relay5245/Y (BUFx8_ASAP7_75t_L)
        6   27.5899    0.1035    0.0750    0.5488 ^ u_spine/u_shadow/shadow_gain_ki[11]$_SDFF_PN0_/QN (SDFHx4_ASAP7_75t_L)
        2    2.0938    0.0728    0.0966    0.6453 v _32184_/Y (NOR2x1_ASAP7_75t_SL)
        ...  ten more XNOR2 and XOR2 stages, 36 to 60 ps each
        1    1.4379    0.0162    0.0362    1.1712 ^ _32496_/Y (XNOR2x2_ASAP7_75t_L)
                                           1.1716   data arrival time
        1    1.0655    0.0112    0.0189    1.1515 ^ u_spine/u_loop_filter/g_stage_gate[1].u_gate/u_icg/GCLK (ICGx2_ASAP7_75t_L)
                       0.0214    0.0022    1.2161 ^ u_spine/u_loop_filter/sum_ki_1[19]$_DFF_P_/CLK
                                -0.0270    1.1891   clock uncertainty
                                 0.0118    1.2009   clock reconvergence pessimism
                                -0.0234    1.1775   library setup time
                                           0.0058   slack (MET)

Hold at FF, +7.6 ps in ``func`` and in ``shift``, from ``scan_in[1]`` at the minimum input delay
of 0 to the scan input of the AXI divider's phase register, the head of top chain 1. That
register's clock passes four delay buffers and arrives 33 ps after the reference register's, and
two hold buffers cover the difference::

   Startpoint: scan_in[1] (input port clocked by clk)
   Endpoint: u_spine/u_clock_div/phase_q$_DFF_P_
                       0.0148    0.0021    0.2090 ^ u_spine/u_cordic/stage_valid[1]$_SDFF_PN0_/CLK (reference)
                                 0.0000    0.2090 v input external delay
        1    0.6234    0.0063    0.0005    0.2095 v scan_in[1] (in)
        1    0.5123    0.0047    0.0118    0.2212 v hold5697/Y (BUFx2_ASAP7_75t_R)
        1    4.5031    0.0149    0.0132    0.2344 v input4290/Y (BUFx2_ASAP7_75t_L)
        1    5.4837    0.0192    0.0227    0.2571 v hold5698/Y (BUFx2_ASAP7_75t_R)
                                           0.2608   data arrival time
        1    1.4188    0.0061    0.0142    0.2413 ^ clknet_leaf_9_clk_registers5360/Y (BUFx12_ASAP7_75t_L)
                       0.0061    0.0002    0.2416 ^ u_spine/u_clock_div/phase_q$_DFF_P_/CLK
                                 0.0080    0.2496   clock uncertainty
                                 0.0037    0.2533   library hold time
                                           0.0076   slack (MET)
