Worst paths of the last sign-off runs
=====================================

Excerpts of sign-off's own reports (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``),
times in ns, clock tree lines shortened to the leaf.

Partition run 16 (make signoff at d3acdde)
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

Top run 19 (working copy of d699a1f)
------------------------------------

Setup at SS, +11.8 ps. A landing register of band 0's output into the first adder stage of
``brc_band_sum``, whose carry chain maps to eleven MAJ cells. The launch register sits behind
five clock delay buffers that balance the free leaves against the gated ones::

   Startpoint: u_spine/u_band_sum/land_data_b0[80]$_DFF_P_
        1    0.6750    0.0100    0.0263    0.2991 ^ clock_delay4869/Y (BUFx2_ASAP7_75t_L)
       24   14.9717    0.0332    0.0362    0.4296 ^ clkbuf_leaf_7_clk/Y (BUFx8_ASAP7_75t_L)
        2   10.5572    0.1146    0.1131    0.5466 v u_spine/u_band_sum/land_data_b0[80]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        2   20.3317    0.0758    0.0659    0.6124 v place3903/Y (BUFx3_ASAP7_75t_L)
        2    2.2018    0.0260    0.1022    0.7146 v _25695_/Y (MAJx2_ASAP7_75t_R)
        ...  nine more MAJx2 stages, 31 to 52 ps each
        1    0.6561    0.0150    0.0445    1.1880 v _25705_/Y (MAJx2_ASAP7_75t_R)
                                           1.1881   data arrival time
                                           0.0118   slack (MET)

Hold at FF, +5.4 ps in shift and +5.8 ps in ``func``, from ``scan_in[10]`` to the scan input of a
CORDIC register (``u_spine/u_cordic/g_iteration[5].g_y.y_q[6]``), the head of a top chain.
