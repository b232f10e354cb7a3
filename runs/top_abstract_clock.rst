Partition view before the partition's clock tree
================================================

The top is placed on a view of the placed partition, which has no clock tree yet. In top run 5 the
partition's outputs arrived before the clock edge that launched them::

   0.0    0.0 ^ u_band0/clk (brc_band)
 -195.5 -195.5 ^ u_band0/out_data[0] (brc_band)
   0.6 -195.0 ^ u_spine/u_band_sum/land_data_b0[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
 1019.2   slack (MET)

The view's clock-to-output arc for ``out_data[0]`` was 201.2 ps (report_dcalc), and the view also
gave ``clk`` a max_clock_tree_path of 406.7 ps. With ideal clocks the top took 211.2 ps (the arc with
the 5% late derate) less that clock tree path. The 406.7 ps is the slowest branch of the untreed
partition: with the partition's clock propagated, the latency was 0 ps at ``band[0]`` and 420.8 ps
at ``u_correlator/count[0]``, behind a clock gate that drives its registers unbuffered. Its
``out_data`` registers are not behind a gate, so nothing was early in fact.

Fix: while the view comes from the placed partition, it states a clock tree path of zero. With
that view the same path reads::

   211.2  211.2 ^ u_band0/out_data[0] (brc_band)
   612.5   slack (MET)

The partition's inputs were not affected (``u_band1/rst_n`` read 400.1 ps of slack either way).
Once the partition has its tree, the view comes from that database and keeps its clock tree path,
which the top's tree then balances against.

Top runs 1 to 6 timed the partition outputs with this error, so their crossings from the
partitions to the spine were optimistic by about 400 ps. Their worst paths were all inside the
spine. Top run 7 has the fixed view: its worst crossing from a partition to the landing
registers has +612.6 ps of setup slack, and its worst path is still in the CORDIC (-3.1 ps).
