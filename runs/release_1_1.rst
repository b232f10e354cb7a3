Release 1.1: full adders on FAx1
================================

Release 1.0 synthesized every full adder of the halfbands' and rotators' carry-save trees as one
``MAJx2`` and two ``XNOR2``/``XOR2`` cells, since ABC maps no cell with two outputs. Release 1.1
takes the adders out before ABC and places them on the library's full-adder cell, at the same
outline, pins and budgets, with the RTL unchanged.

Mapping
-------

``flow/synth.tcl`` runs Yosys's ``extract_fa -fa`` on the generic netlist after flip-flop mapping,
and ``flow/fa_map.py`` puts each adder on ``FAx1_ASAP7_75t_L``. The cell gives both outputs
inverted (``CON``, ``SN``). A full adder is self-dual, so each adder either takes its inputs as
they are and gives inverted outputs, or takes inverted inputs and gives true outputs. Its mode
starts from its depth in the tree, so that levels alternate, and single adders then change mode
wherever that removes inverters. The log of partition run 21::

   fa_map: 5905 full adders, 609 left to ABC outside trees of 8 or more, 0 for timing
   fa_map: 5296 full adders onto FAx1_ASAP7_75t_L: 2024 in mode P, 3272 in mode N, deepest level 9;
     estimated inverters 8582 from depth alone, 4232 after changing modes; 3231 inverters added
     between and into adders

``extract_fa`` also finds adders in groups of one or two inside carry-propagate adders. Those cut
ABC's view of the adder around them, so only trees of at least eight adders go onto the cell
(``SYNTH_ADDER_MIN_TREE``). The partition's cells by type (``synth_stat.txt``, partition runs 19
and 21, banks left out):

.. list-table::
   :header-rows: 1

   * - Cell
     - Release 1.0
     - Release 1.1
   * - ``FAx1``
     - 0
     - 5,296
   * - ``XNOR2x2`` and ``XNOR2x1``
     - 11,327
     - 3,117
   * - ``XOR2x2``
     - 3,649
     - 2,305
   * - ``MAJx2``
     - 6,849
     - 1,913
   * - ``INVx1``
     - 4,486
     - 4,526
   * - ``DFFHQNx1``
     - 4,230
     - 4,230
   * - all cells
     - 42,741
     - 31,275
   * - cell area (um2)
     - 5,895
     - 4,565

By unit, from ``make unit-cells``, which synthesizes again with each unit kept as a module (its
totals lie 2 to 9% above the flat netlist's, since optimization then stops at the units' ports):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells without ``FAx1``
     - Cells with ``FAx1``
     - ``FAx1``
   * - ``u_hb3``
     - 16,781
     - 12,060
     - 2,756
   * - ``u_hb2``
     - 10,397
     - 7,720
     - 1,372
   * - ``u_hb1``
     - 3,197
     - 2,558
     - 320
   * - ``u_correlator``
     - 7,091
     - 6,022
     - 425
   * - ``u_nco``
     - 5,614
     - 4,699
     - 425
   * - rest of the partition
     - 440
     - 440
     - 0
   * - ``u_spine/u_loop_filter``
     - 4,253
     - 3,145
     - 377
   * - ``u_spine/u_cordic``
     - 8,859
     - 9,504
     - 0
   * - ``u_spine/u_band_sum``
     - 3,136
     - 2,831
     - 0
   * - rest of the spine
     - 5,314
     - 5,306
     - 0

The spine's only trees are the loop filter's two products (377 adders). Its flat netlist has
19,966 cells against release 1.0's 19,707: ABC maps the logic around the trees into more cells
than the trees save, and the per-unit figures show the same in the CORDIC, which holds no adder
on the cell. Three mappings were tried on the spine: every adder that ``extract_fa`` finds on the
cell (20,557 cells), trees of eight adders or more (19,966, released), and that without the
trees' first level, whose inputs are partial products that ABC can merge into its gates
(20,399). Telling ABC that each output drives 1.5 fF instead of 3.9 fF left the difference as it
was (19,955 against 19,678 without adders). The spine's target therefore stays open.

The platform's don't-use list stays as shipped. It bars every cell below x1 strength, the
half-adder ``HAxp5`` among them, so half adders stay with ABC.

Timing of the trees
-------------------

``FAx1``'s sum is slower than the two XOR gates it replaces are from their later input, and the
RTL feeds each tree's latest row through the last XOR only. One placement of the partition with
the RVT cell (``FAx1_ASAP7_75t_R``, every adder mapped) started at -407 ps and ended at -31.2 ps
after placement's repair, with 3,914 gates swapped to a faster flavour (SLVT share 10.1%). The
worst path ran through nine adders::

   place11241/Y (BUFx6f_ASAP7_75t_L)     25.9   156.5
   _49797_/SN (FAx1_ASAP7_75t_R)         99.9   256.4
   _51730_/CON (FAx1_ASAP7_75t_R)        53.4   309.8
   ...
   _52388_/SN (FAx1_ASAP7_75t_R)         62.6   832.1
   slack (VIOLATED)                              -7.8    (before legalization's last step)

The LVT cell's sum is about 25% faster at SS, and its leakage (1.0 nW at TT) is small beside the
partition's 38 mW. With it, partition run 20 started at -96.7 ps and reached +0.1 ps after 877
resizes (SLVT 2.4%), and its tree repair reached the flow's +10 ps margin as before.

``fa_map.py`` can also leave to ABC the adders whose late input decides a path, from a coarse
timing of the generic netlist (``SYNTH_ADDER_REQUIRED_PS``). Its estimate of the worst slack was
-11 ps where placement saw -97 ps, and the number of adders that it leaves to ABC jumps from 42
to 580 between required times of 765 and 755 ps, since every tree has the same depth. It is not
used: every tree adder goes onto the cell, and placement's repair closes the paths.

Buffers of the timing-driven placement
--------------------------------------

Partition run 20 signed off at 38.95 mW, 7.8% below release 1.0's 42.25 mW, where the release asks
for 10% at the top. Its buffers named ``place*`` took 2.67 mW against 0.95 mW in release 1.0:
global placement's timing-driven mode kept its trial repair, 3,213 buffers (1,126 in release 1.0),
494 of them between two adders. From commit db2a4df the trial repair is not kept
(``-keep_resize_below_overflow 0``). Placement then starts at -213.6 ps and its repair closes the
trees with 2,161 resized gates and 33 buffers (partition run 22, SLVT 5.5%), and the tree's repair
again reaches +10.1 ps.

Partition run 20 also signed off with +6.6 ps of hold at FF: its ECO round repaired hold to
12.0 ps, and rerouting took 5.4 ps of it on a scan path. The partition repairs hold to 17 ps from
the same commit.

Review findings
---------------

* V1, SLVT share. ``make signoff`` now counts the final netlist of each level (``make
  vt-share``) and fails over 28%. Release 1.0's final netlists hold 109 SLVT cells of 43,884 in
  the partition (0.2%) and 421 of 24,948 in the top (1.7%).
* V2, clock gates. Before the top's tree is built, every clock gate but the divider's moves to
  the centre of its registers (112 gates, 12.4 um on average on release 1.0's placement). With
  the same placement otherwise, the tree's repair started at -77.5 ps instead of -106.2 ps (top
  run 26), and the loop filter's product no longer led the list.
* V3, partition clock slew. The 59.7 ps at TT came from a leaf net that also drove a bank's
  clock pin; the registers next to that pin saw the bank's load. Each bank's clock pin now has
  its own buffer, fed from the leaf buffer's input. Every leaf without a bank had at most 31 ps.
* V4, reference of the top's port delays. Flat timing now counts them from the spine's registers'
  mean clock arrival, as the top's sign-off and the integration notes do (21.9 ps earlier than the
  mean of all registers at SS, 18.2 ps at FF on top run 25). On release 1.0's build that took
  the top's hold share of the band inputs to -1.1 ps at FF in the north row and -0.9 ps in the
  south row. The north row's inputs now get four delay buffers, the south row's one.
* V5, integration figures. ``make views-readback`` reads the views back in OpenSTA and measures
  the model figures that the integration notes give.

Clean builds
------------

``make signoff`` ran from clean checkouts of four commits, each with four threads for the flow
and eight for sign-off. Two were stopped once an earlier build had shown what they would miss.

* cfcb26e (partition run 21, top run 27): every adder tree on ``FAx1``, the placement's trial
  buffers kept, hold repaired to 12 ps. ``brc_band`` gave SIGNOFF PASS (setup +10.4 ps, hold
  +9.9 ps, clock slew 29.1 ps at TT, 38.51 mW). ``brc_top`` failed hold at FF alone::

     fail hold/func/FF: -0.00366 ns (at least 0), scan_in[7] to
       u_spine/u_regfile/g_band[1].u_tone_lower/g_lane[1].lane_q[1]$_DFF_P_/SI; 3 of 8435 endpoints miss
     fail hold/shift/FF: -0.004873 ns (at least 0), s_axi_wdata[1] to
       u_spine/u_regfile/g_band[0].u_tone_upper/g_lane[0].lane_q[1]$_DFF_P_/D; 20 of 8435 endpoints miss

  The register file's lane gates (eight registers each, on ``axi_clk``) had moved to their
  registers and got a tree of two levels below them, 30 ps of insertion that the AXI and scan
  inputs' hold did not have; the ``axi_clk`` port skew rose to 83.2 ps against 88.9 ps. From
  b7848d1 only gates of 16 registers or more move. Flat timing failed one share at SS: with four
  delay buffers in the north row and one in the south row, a south-row band input took 556.7 ps
  of the top's 550 ps, while the top's hold share at FF was +31.5 ps (north) and +27.4 ps (south).
  At SS the partitions' mean register clock now lies 2 to 8 ps before the spine's (top run 25:
  21 to 32 ps after it), so the shares moved by about 25 ps. From fa53058
  the north row keeps three buffers, as in release 1.0, and the south row none. The top gave
  161.6 mW, 8.4% below release 1.0.
* db2a4df (partition run 23): the placement's trial buffers not kept, hold repaired to 17 ps.
  SIGNOFF PASS for ``brc_band`` at 38.29 mW (setup +7.3 ps, hold +14.9 ps). Its repair had sized
  306 scan flops up (1.1 mW) and its hold margin left 2,643 hold buffers (0.55 mW). From 17afc68
  the partition keeps its scan flops at x1 and repairs hold to 14 ps. The build was stopped
  during the top's flow, and 17afc68's (partition run 24) during the partition's.
* fa53058 (partition run 26, top run 30) is release 1.1's build: the scan flops at x1, hold
  repaired to 14 ps in the partition, the lane gates in place and three delay buffers on the
  north row's band inputs only. Partition run 25 (b7848d1, with four and one delay buffers) gave
  the same partition to the digit and was stopped during the top's flow, since its top carried
  the delay buffers with which top run 27 had missed the south row's setup share.

Build at fa53058
----------------

``make signoff`` at fa53058 took 3 h 9 min and printed::

   PASS band-eco PASS signoff-brc_band PASS top-eco PASS views FAIL signoff-brc_top PASS vt-share
   PASS scan-shift PASS flat-timing PASS check-floorplan PASS xcheck PASS check-images

It gave SIGNOFF PASS for the partition (partition run 26, the same
figures as partition run 25): setup +10.6 ps, hold +12.3 ps, clock-pin slew 29.8 ps at TT,
IR drop 0.31%, 38.10 mW, 46.6% placed utilization and 1,781 SLVT cells after placement (5.3%).
``signoff run --release`` on it passed 29 items.

Its top (top run 30) passed its three ECO rounds and the views. Setup is +11.6 ps at SS (a
spine-side band sum path), and the loop filter's product into ``sum_ki_1``, release 1.0's worst
path at +5.8 ps, now has +24.2 ps with the shadow's and the loop filter's gates at their
registers. Flat timing passed at both corners with the top's shares counted from the spine's
registers: band inputs +21.2 ps of top setup share at SS and +10.1 ps of top hold share at FF,
and the spine's inputs to the partitions +3.2 ps of top setup share at SS. Scan shift passed on
all 24 chains, and the views read back at SS with setup +11.6 ps and hold +25.4 ps in ``func``.
Sign-off of the top failed two items::

   fail capacitance/func/SS: 1 pins over; worst u_band2/out_data[39] 5.801 fF (at most 5)
   fail port_skew/func/SS/axi_clk: 0.091464 ns (at most 0.08889),
     u_spine/u_axi_slave/s_axi_rdata[20]$_SDFFE_PN0P_/CLK at 0.318, mean 0.4095; 13 of 606 port registers over

Hold at FF is +7.9 ps in ``func`` and +6.4 ps in ``shift``, where release 1.0 had +7.6 ps in both, and the
clock-pin slew at TT rose from 30.4 to 50.7 ps with the gated branches' own trees. The SLVT share
of the final netlists is 6.3% in the partition (2,161 of 34,317) and 1.5% in the top (381 of
24,672).

Release 1.0 had at most 2.8 fF on a partition output pin and 78.2 ps of ``axi_clk`` port skew.
The top buffers every switching spine-side partition input at its pin but no output, so one
output net's load was left to repair. The AXI slave's ungated registers are clocked ahead of the
mean of ``axi_clk``'s port registers, most of which sit behind the register file's lane gates,
and nothing balances the two. Release 1.1 was not named on this build.
The top's own cells take 7.62 mW at the workload (sign-off's ``power/instances.tsv``), so with
four partitions at 38.10 mW sign-off gives the top 160.0 mW, 9.2% below release 1.0.

Power by group at the workload, from sign-off's figures (mW). The partition's macros are its two
banks, each at the 3 mW that the bank's power figure states beside its Liberty view, and the
top's are its four partitions:

.. list-table::
   :header-rows: 1

   * - Run
     - Clock tree
     - Registers
     - Combinational
     - Macros
     - Total
   * - partition run 19
     - 2.97
     - 10.37
     - 16.59
     - 12.32
     - 42.25
   * - partition run 21
     - 2.91
     - 9.85
     - 13.43
     - 12.32
     - 38.51
   * - partition run 23
     - 2.98
     - 9.99
     - 13.00
     - 12.32
     - 38.29
   * - partition run 26
     - 2.85
     - 9.61
     - 13.32
     - 12.32
     - 38.10
   * - top run 25
     - 2.19
     - 2.72
     - 2.37
     - 169.01
     - 176.28
   * - top run 27
     - 2.28
     - 2.73
     - 2.50
     - 154.05
     - 161.57
   * - top run 30
     - 2.17
     - 2.66
     - 2.79
     - 152.41
     - 160.03

The saving is in the partition's combinational cells, 16.59 to 13.32 mW: its adder cells
(``XNOR2``, ``XOR2``, ``MAJ``, ``FAx1``) took 12.65 mW in partition run 19 and 8.28 mW in run 26
(sign-off's ``power/instances.tsv`` summed by cell type), and buffers took part of it back. The
registers fell by 0.76 mW, since no scan flop is sized up, and the clock tree stayed. The banks
and the registers take 21.9 mW, 58% of the partition's power, and with the RTL frozen synthesis
does not change them.

The worst paths of the partition are in final_paths.

Top fixes after top run 30
--------------------------

Three changes of the top's flow answer the two failed items and the hold target; the partition's
flow is unchanged. Each was tried in the working copy from top run 30's globally placed database
on partition run 26's views, so that the partition and the top's placement inputs were those of
the fa53058 build.

* Partition outputs (7fefecc). Each partition output with a load drives a ``BUFx2_ASAP7_75t_L``
  of its own, placed 1 um outside the partition at the pin, as each spine-side input already has
  a ``BUFx4_ASAP7_75t_L``. Top run 30's ECO round had sized the spine register behind
  ``u_band2/out_data[39]`` up to ``SDFHx4`` after the round's load repair. The top places 656
  output buffers, and the largest load on a partition output is now 2.67 fF at SS against 5 fF.
* ``axi_clk`` skew (7fefecc). The free leaves below the divider's gate are balanced against the
  lane-gated registers' mean, as ``clk``'s free leaves are: 40 delay buffers on 11 leaves, which
  clock the AXI slave's registers with the register file's. The divider's gate may now pass its
  target by the balance tolerance (10 ps). Top run 31, without that, moved the gate to a net
  31.6 ps early where one 5.5 ps late was at hand; the register file then fed the shadow's
  registers early, and hold repair after the tree took 889 and 1,872 buffers at SS and FF against
  355 and 1,084 in top run 30. Top run 31 was stopped during routing. Top run 32 takes the late
  net: 404 and 1,383 hold buffers, with the top's hold margin at 14 ps instead of 12 ps, since
  top run 30 had signed off 5.6 ps below its margin in ``shift``.
* Fourth ECO round (61a1209). Sign-off of top run 32 (slack, clocks, electrical and power only)
  passed the output load (2.67 fF) and the ``axi_clk`` port skew (60.8 ps against 88.9 ps), and
  failed hold at FF by 0.2 ps::

     fail hold/func/FF: -0.000166 ns (at least 0), u_spine/u_shadow/cfg_tone_upper_b0[20]$_SDFF_PN0_/QN
       to u_spine/u_regfile/g_band[0].u_tone_lower/g_lane[0].lane_q[3]$_DFF_P_/SI; 1 of 8435 endpoints miss

  After the second (fast) round this path had +49.1 ps. The third round, at the slow corner,
  sized the shadow register up to ``SDFHx2`` and buffered its functional loads for setup, and its
  scan output's delay fell from 70.8 to 39.8 ps at FF, which that round cannot see. A fourth round
  repairs hold at the fast corner alone after it. On top run 32's database (top run 33) it found
  5 endpoints under 14 ps, inserted one buffer, and sign-off of the same four checks passed:
  setup +12.4 ps at SS, hold +13.4 ps at FF in both modes, ``clk`` port skew 11.2 ps,
  ``axi_clk`` 60.8 ps, clock-pin slew 50.8 ps at TT, and the top's own cells at 7.95 mW against
  top run 30's 7.62 mW. Summed from sign-off's ``power/instances.tsv`` by instance name, the 656
  output buffers take 0.23 mW, and the hold buffers (2,023 against 1,598), the clock delay
  buffers (228 against 197) and the tree's buffers 0.10 mW more.

Build at 2a33a54
----------------

``make signoff`` from a clean checkout of 2a33a54 took 2 h 43 min and printed::

   PASS band-eco PASS signoff-brc_band PASS top-eco PASS views PASS signoff-brc_top PASS vt-share
   PASS scan-shift FAIL flat-timing PASS check-floorplan PASS xcheck PASS check-images

Partition run 28 repeats partition run 26: its final timing and views equal run 26's line for
line, and sign-off gives the same figures (SIGNOFF PASS, setup +10.6 ps, hold +12.3 ps, 38.10 mW).
``signoff run --release`` on it passed 29 items.

Top run 34 repeats top run 33: SIGNOFF PASS with setup +12.4 ps at SS, hold +13.4 ps at FF in
``func`` and ``shift``, ``clk`` port skew 11.2 ps and ``axi_clk`` 60.8 ps at SS, clock-pin slew
50.8 ps at TT, IR drop 1.04% (VSS), the largest partition output load 2.67 fF, and 160.36 mW at
the workload, 9.0% below release 1.0. ``signoff run --release`` on it passed 31 items. Scan shift passed on all 24 chains, the
SLVT share of the final netlists is 6.3% in the partition and 1.6% in the top (406 of 25,828),
and the views read back at SS with setup +12.4 ps and hold +32.4 ps in ``func``.

Flat timing failed at SS on the top's share of one crossing::

   spine to partition rst_n  u_band1 R0  52.9  649.8/639.9  159.2/222.0 ... FAIL top share
   spine to partition rst_n  u_band3 MY  56.1  646.6/639.9  159.2/222.0 ... FAIL top share

The reset from ``u_spine/main_reset_n`` reaches the south row's ``rst_n`` at 1,028.5 ps at SS,
as in top run 30 (1,030.3 ps), while the spine registers' mean clock, from which the share counts,
moved from 397.3 to 385.1 ps. The top's flow timed the pin against the partition's view, which
left it 61.6 ps of slack, and not against the share, so no repair saw the 13.2 ps that the share
lost. Release 1.1 was not named on this build.

The fix, from 4d5aca6: ``flow/partition_share.tcl`` bounds each spine-side partition input
in the top's slow sessions (after the tree, on global routes and in each ECO round at SS) by a
``set_max_delay`` whose required time is the ``clk`` registers' mean plus the 639.9 ps share,
where that is tighter than the view. On top run 34's database before its ECO rounds it bounded
508 pins, and the reset into ``u_band1`` read -48.8 ps against the share there. Top run 35 runs
the four ECO rounds of 4d5aca6 on that database in the working copy; ``make flat-timing`` on it
with partition run 28 passed at both corners, the reset taking 629.9 ps (``u_band1``) and
626.7 ps (``u_band3``) of the 639.9 ps share at SS, with the least top setup share slack of any
crossing at +10.0 ps. Sign-off's slack, clocks, electrical and power checks on it passed: setup +12.5 ps at SS,
hold +13.5 ps at FF in both modes, ``axi_clk`` port skew 61.0 ps, the largest partition output
load 2.67 fF, and the top's own cells at 7.95 mW. A full build of 4d5aca6, where the bound also acts after the tree
and on global routes, has not run.

Build at 6d9fd90: release 1.1
-----------------------------

``make signoff`` from a clean checkout of 6d9fd90 took 2 h 46 min and printed::

   PASS band-eco PASS signoff-brc_band PASS top-eco PASS views PASS signoff-brc_top PASS vt-share
   PASS scan-shift PASS flat-timing PASS check-floorplan PASS xcheck PASS check-images

Partition run 29 repeats partition run 28: its final timing reports and views equal run 28's byte
for byte, and sign-off gives the same figures (SIGNOFF PASS, setup +10.6 ps, hold +12.3 ps,
clock-pin slew 29.8 ps at TT, IR drop 0.31%, 38.10 mW). ``signoff run --release`` on it passed 29
items.

Top run 36 is the first full build with the share bound of 4d5aca6. The bound held 508
spine-side partition pins after the tree (the ``clk`` registers' mean at 380.3 ps), on global
routes (378.6 ps) and in the slow ECO rounds (387.2 and 386.1 ps). The four ECO rounds inserted
158 buffers (load and slew repair at SS, no setup repair needed), 187 hold buffers at FF, 19
buffers at SS and 2 hold buffers at FF. Sign-off gives SIGNOFF PASS with setup +12.8 ps at SS,
hold +13.6 ps at FF in ``func`` and ``shift``, ``clk`` port skew 11.3 ps and ``axi_clk`` 60.6 ps
at SS, clock-pin slew 50.7 ps at TT, IR drop 1.04% (VSS), the largest partition output load
2.61 fF at SS, and 160.36 mW at the workload, 9.0% below release 1.0's 176.28 mW.
``signoff run --release`` on it passed 31 items.

Flat timing passed at both corners (``build/checks/flat``)::

   spine to partition rst_n          u_band1 R0       79.8     622.9/639.9     159.2/222.0 ... ok
   spine to partition rst_n          u_band3 MY       83.1     619.6/639.9     159.2/222.0 ... ok

The reset into the south row's partitions now takes 622.9 and 619.6 ps of the top's 639.9 ps
share at SS (649.8 and 646.6 ps in top run 34). The worst setup slack of a crossing is 79.8 ps
at SS, the worst hold slack 20.4 ps at FF, and the least share slack 11.1 ps, on the partition's
side of its outputs at SS. Scan shift passed on all 24 chains, the SLVT share of the final
netlists is 6.3% in the partition (2,161 of 34,317) and 1.6% in the top (406 of 25,834), and the
views read back at SS with setup +12.8 ps and hold +32.2 ps in ``func``. ``make views`` took
2 min 12 s.

Power by group at the workload, from sign-off's figures (mW):

.. list-table::
   :header-rows: 1

   * - Level and run
     - Clock tree
     - Registers and clock gates
     - Combinational
     - Macros
     - Total
   * - ``brc_band``, partition run 19 (release 1.0)
     - 2.97
     - 10.37
     - 16.59
     - 12.32
     - 42.25
   * - ``brc_band``, partition run 29
     - 2.85
     - 9.61
     - 13.32
     - 12.32
     - 38.10
   * - ``brc_top``, top run 25 (release 1.0)
     - 2.19
     - 2.72
     - 2.37
     - 169.01
     - 176.28
   * - ``brc_top``, top run 36
     - 2.24
     - 2.67
     - 3.04
     - 152.41
     - 160.36

The macros are the banks in the partition and the four partitions in the top. Of the 15.9 mW
saved at the top, 16.6 mW comes from the partitions (4.15 mW each: 3.27 mW of combinational
power from the adder trees on ``FAx1``, 0.76 mW of registers and 0.12 mW of clock tree), while
the top's own cells take 0.68 mW more (the partition output buffers, the hold buffers and the
clock delay buffers, as under Top fixes after top run 30).

Release 1.1 is commit 6d9fd90, built here.

Power recovery probe
--------------------

A fourth attempt at the power target added ``repair_timing -recover_power 100`` after the setup
repair of the partition's ECO round, and ran that round on partition run 28's database before its
ECO round. The tool's lines, with ``report_power`` at SS before and after the recovery::

   Total                  1.05e-01   8.48e-02   5.29e-04   1.91e-01 100.0%
       final |     -0.1% |     2918 |    5.204 | u_nco/frequency[2]$_DFF_P_/D
   [INFO RSZ-0141] Resized 2918 instances.
   Total                  1.04e-01   8.46e-02   5.09e-04   1.89e-01 100.0%

The tool's power estimate at SS, with its default activity, fell by 1%, and the session's setup
slack from +10.4 to +5.2 ps, below release 1.0's +5.8 ps. At 1% of the partition's 13.3 mW of
combinational power the four partitions would save about 0.5 mW, a third of the 1.7 mW that the
target lacks, so the probe was stopped after its edits and not routed.

Not run or not checked
----------------------

* Equivalence, the bench on the netlists, scan and mutants ran only as sign-off's own checks and
  ``make scan-shift`` at both levels; no other gate-level simulation was run.
* The coarse timing in ``fa_map.py`` was not calibrated against placement, and is off.
* Half adders stay with ABC, since ``HAxp5`` is below x1; their pin access was not tried.
