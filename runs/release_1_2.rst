Release 1.2: bank clock gates
=============================

Each partition's two banks took 12.32 of its 38.10 mW at the workload in release 1.1 (partition
run 29). The bank's view charges 1.345 pJ on every clock edge whether ``ce_in`` is high or not,
which is 3.03 mW a bank at 1.125 GHz, while a bank is enabled in 768 of every 8,192 cycles.
Release 1.2 gates each bank's clock by its enable, at the released outline, pins, pin orders, M7
reservation and port budgets.

The change
----------

``brc_bank`` clocks its macro through a ``brc_clock_gate`` (enable ``ce_in``, test enable
``scan_en``, a new wrapper input). The enables come from ``brc_capture`` in the cycle of each
access, so the macro sees exactly the edges at which it is enabled. The gate's enable is not
ORed with reset, as the other gates' are, because the macro has no state that a reset must
clear. The freeze is declared again at the commit of this change, ba49e68.

An ``ICGx2`` cannot drive the bank's 25 fF clock pin alone (about 90 ps of slew at TT). The
clock-tree step takes the gate's ``CLK`` off its net before the tree is built and puts it on
the leaf buffer's input net afterwards, where release 1.1's bank buffer took its input, and the
bank keeps its own buffer behind the gate (``flow/clock_pins.tcl``). The log of partition run
32::

   macro clocks: 2 pins detached
   macro clock: u_bank0\/u_ram/clk on its own BUFx8_ASAP7_75t_L behind u_bank0\/u_gate\/u_icg
     from clknet_4_2__leaf_clk_regs, beside leaf clknet_leaf_0_clk_regs, nearest register 8.6 um away

Bank clocks and pins
--------------------

``make bank-report`` on the final partition of release 1.1 (partition run 29) and release 1.2
(partition run 32), each corner in a session of its own, with sign-off's instance power:

.. list-table::
   :header-rows: 1

   * - Figure (bank 0 / bank 1)
     - Partition run 29
     - Partition run 32
   * - clock pin against the registers' mean, SS (ps)
     - +11.3 / +8.3
     - +28.3 / +25.8
   * - clock pin against the registers' mean, FF (ps)
     - +6.1 / +4.1
     - +15.8 / +14.3
   * - clock pin slew, SS (ps)
     - 36.5 / 36.0
     - 36.4 / 36.1
   * - worst hold slack into the bank, FF (ps)
     - 18.5 / 19.0
     - 15.5 / 15.1
   * - hold buffers ahead of the bank's inputs
     - 1 / 1
     - 5 / 5 (0.001 mW each bank)
   * - worst setup slack into the bank, SS (ps)
     - 92.0 / 98.9
     - 163.2 / 169.3
   * - worst setup slack of the read data, SS (ps)
     - 491.7 / 521.3
     - 469.7 / 506.7
   * - bank instance power at the workload (mW)
     - 3.159 / 3.160
     - 0.487 / 0.399

The gate puts the bank's clock about 17 ps later at SS and 10 ps later at FF. Its inputs gained
that much setup and lost it in hold, and hold repair met the loss with four more buffers a bank.
The read data into the correlator leaves later by the same amount and keeps over 460 ps. The
clock-pin slew of the partition at TT is 28.9 ps in sign-off (29.8 ps in release 1.1). Bank 0
is open in four windows of the workload and bank 1 in three, which the instance power follows:
leakage (0.129 mW) and 0.358 and 0.268 mW of clock power.

Partition
---------

Partition run 32 (``make signoff`` at 2401a76) gives SIGNOFF PASS, and partition run 33 of the
release build repeats it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition run 29 (release 1.1)
     - Partition run 32 (release 1.2)
   * - setup at SS (ps)
     - +10.6
     - +8.1
   * - hold at FF (ps)
     - +12.3
     - +11.6
   * - clock-pin slew at TT (ps)
     - 29.8
     - 28.9
   * - IR drop
     - 0.31%
     - 0.34%
   * - placed utilization
     - 46.6%
     - 46.6%
   * - synthesized cells
     - 31,275
     - 31,330
   * - power at the workload (mW)
     - 38.10
     - 32.65

The worst setup path is now a configuration input into the correlator behind four hold
buffers, which hold repair put on it at FF since the input's minimum delay is 0 ps::

   Startpoint: cfg_tone_lower[22] (input port clocked by clk)
   Endpoint: u_correlator/tone_lower_word[22]$_DFF_P_
     0.6399    0.8778 v input external delay
     ...  hold11940/Y, hold11646/Y, hold10555/Y, input9499/Y, hold10556/Y (BUFx2)
                                        0.0081   slack (MET)

Release 1.1's worst path, an HB3 carry row, is second at +10.3 ps. The worst hold path is the
scan input into the correlator's tone count (+11.6 ps), where release 1.1's was a path out of
HB1's ``odd_pipe[3]`` (+12.3 ps). The ECO round's mend below leaves the scan input at 12.0 ps on
its own estimate, since its setup slack at SS (30.2 ps) is less than the margin plus 30 ps. In partition run 30, the same flow
without the ECO round's last step, the hold repair stopped at 10.1 ps on ``band[1]`` from the
``band_id`` input (RSZ-0064) although the path had 45 ps of setup slack at SS, and sign-off
read 9.7 ps, below release 1.0's 10.6 ps. The ECO round now puts a buffer ahead of each
endpoint that hold repair leaves below the margin, while its setup slack at SS keeps 30 ps over
the margin. In partition run 32 it took 12 endpoints and inserted 10 buffers::

   hold leftovers: band[1]$_DFF_P_/D at 22.8 ps of hold (fast), 19.5 ps of setup (slow)
   hold leftovers: u_correlator/tone_count[7]$_SDFF_PN0_/SI at 12.0 ps of hold (fast), 30.2 ps of setup (slow)
   hold leftovers: 12 endpoints below the margin, 10 buffers inserted

Power by group
--------------

Power at the workload from sign-off's figures (mW). The macros are the banks in the partition
and the four partitions in the top:

.. list-table::
   :header-rows: 1

   * - Level and run
     - Clock tree
     - Registers and clock gates
     - Combinational
     - Macros
     - Total
   * - ``brc_band``, partition run 29 (release 1.1)
     - 2.85
     - 9.61
     - 13.32
     - 12.32
     - 38.10
   * - ``brc_band``, partition run 32 (release 1.2)
     - 2.87
     - 9.61
     - 13.29
     - 6.89
     - 32.65
   * - ``brc_top``, top run 36 (release 1.1)
     - 2.24
     - 2.67
     - 3.04
     - 152.41
     - 160.36
   * - ``brc_top``, top run 39 (release 1.2)
     - 2.16
     - 2.68
     - 3.03
     - 130.60
     - 138.46

The partition saves 5.45 mW, 5.43 mW of it in the banks, as expected, and the limits'
3 mW a bank for the IR analysis is part of the 6.89 mW that remains.

The top's macros fall from 152.41 to 130.60 mW (four partitions at 32.65 mW), and its own
cells take 7.86 mW against release 1.1's 7.95 mW.

Review findings
---------------

* W1, setup after the last ECO round. The top's fourth round repairs hold at FF alone, so
  ``flow/final.tcl`` now times the finished top at SS and fails below the flow's setup margin
  (``SETUP_FLOOR``, 10 ps), removing its database. On release 1.1's finished top with a floor
  of 20 ps it stopped at 12.8 ps (own checks on bad inputs). The floor then stopped the first
  build of this release at 2401a76 (top run 38)::

     final slow: setup WNS 8.5 TNS 0.0, hold WNS 19.3 TNS 0.0
     Error: final.tcl, 50 final: setup WNS 8.5 ps at the slow corner is below the floor of 10 ps

  The loss came from routing the third round's own repair, which had reached 10.4 ps on its
  estimates (the fourth round added three buffers). From 5dc16f3 the top's ECO rounds repair
  setup to 15 ps (``SETUP_MARGIN_ECO_TOP``), and the partition's stay at 10 ps.
* W2, the band inputs' hold share. ``flow/place.tcl`` no longer puts three ``BUFx2`` behind each
  north-row band input. Every top session that repairs hold bounds each band input pin by a
  ``set_min_delay`` whose required time is its partition's clock pin arrival plus the view's
  insertion delay, at the session's one corner (``bound_band_input_hold`` in
  ``flow/partition_share.tcl``)::

     band input hold share: 100 of 100 pins bounded to their partition's clock pin plus 196.6 ps (slow)
     band input hold share: 100 of 100 pins bounded to their partition's clock pin plus 122.8 ps (fast)

  On release 1.1's finished top at FF the bound lay 6.8 ps after flat timing's mean register
  clock of ``u_band0``. In top run 37 it lay 2.2 ps before it (229.8 against 232.0 ps), and
  flat timing gave the top's hold share at FF as 6.5 to 18.1 ps in the north row and 13.8 to
  16.1 ps in the south row (release 1.1: 13.2 to 13.9 and 12.6 to 16.9 ps), and 30.7 ps or more
  at SS. The hold repair inserted 551 buffers after the tree at SS and 1,499 at FF (404 and
  1,383 in top run 36), and the band inputs' setup share at SS came to 527.2 to 533.7 ps of
  550 ps in the north row (510.9 to 513.6 ps in release 1.1).
* W3, the spine's cells. ABC's result depends on the order of the netlist that it reads. The
  full-adder step writes the design out as JSON, and Yosys's JSON writer sorts every module's
  cells and wires by name, so release 1.1's synthesis fed ABC another order than release 1.0's,
  also in modules where no adder went onto the cell. The CORDIC, which has none, gives 8,859
  cells unsorted and 10,217 sorted, with the same logic going into ABC. From one order, flat
  synthesis of release 1.1's spine gives 20,764 cells without ``FAx1`` and 19,970 with it.
  ``make unit-cells`` now sorts the design once before both counts (2401a76); on partition run
  30's views it gives the spine's units 22,680 cells without ``FAx1`` and 20,809 with it (loop
  filter 4,280 and 3,168, CORDIC 10,217 and 9,504). The order is not a setting, so
  ``spine_cells`` stays open with this cause.

Build at c0411a9: release 1.2
--------------------------------

``make signoff`` from a clean checkout of c0411a9 took 2 h 42 min and printed::

   PASS band-eco PASS signoff-brc_band PASS top-eco PASS views PASS signoff-brc_top PASS vt-share
   PASS scan-shift PASS flat-timing PASS check-floorplan PASS xcheck PASS check-images

Partition run 33 repeats partition run 32: its final netlist is the same file, and sign-off
gives the same figures. ``signoff run --release`` on it passed 29 items.

Top run 39 met its setup floor::

   final slow: setup WNS 12.2 TNS 0.0, hold WNS 19.3 TNS 0.0
   final: setup WNS 12.2 ps at the slow corner, floor 10 ps

Its four ECO rounds added 163, 205, 15 and 5 instances, and the third round, now repairing to
15 ps, took setup from 6.2 ps on its estimates. Sign-off gives SIGNOFF PASS with setup +12.2 ps at
SS (a landing register of the band sum into its pair adder), hold +9.3 ps at FF in ``func`` and
``shift``, ``clk`` port skew 22.6 ps and ``axi_clk`` 64.0 ps at SS, clock-pin slew 31.3 ps at TT,
IR drop 0.89% (VSS), the largest partition output load 2.75 fF at SS, and 138.46 mW at the
workload, 21.5% below release 1.0's 176.28 mW. ``signoff run --release`` on it passed
31 items.

The worst hold path is a shadow register's scan output into a lane register of the register
file, from ``clk`` to ``axi_clk`` behind one hold buffer::

   Startpoint: u_spine/u_shadow/cfg_tone_upper_b0[6]$_SDFF_PN0_ (clk)
   Endpoint: u_spine/u_regfile/g_band[0].u_tone_lower/g_lane[1].lane_q[5]$_DFF_P_ (axi_clk)
        2    7.6308    0.0454    0.0447    0.2525 v u_spine/u_shadow/cfg_tone_upper_b0[6]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
        1    0.9382    0.0072    0.0222    0.2747 v hold8840/Y (BUFx2_ASAP7_75t_R)
                       0.0075    0.0003    0.2640 ^ u_spine/u_regfile/g_band[0].u_tone_lower/g_lane[1].lane_q[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0108    0.2612   clock reconvergence pessimism
                                           0.0093   slack (MET)

Release 1.1's worst hold path was a shadow scan path into the CORDIC at +13.6 ps. The top's fast
rounds repair hold to a margin of 14 ps on their own parasitics, where sign-off reads this path
at 9.3 ps, above release 1.0's +7.6 ps.

Flat timing passed at both corners. The worst setup slack of a crossing is 100.7 ps at SS (the
reset into ``u_band1``, 620.1 ps of the top's 639.9 ps share), the worst hold slack 18.3 ps at FF,
and the least share slack 7.6 ps, the top's hold share of the north row's band inputs at FF. The
top's hold share of the band inputs is 7.6 to 18.1 ps at FF in the north row and 14.4 to 16.7 ps
in the south row, and 30.0 ps or more at SS, and their setup share at SS at most 532.8 ps of
550 ps. Scan shift passed on all 24 chains, the SLVT share of the final netlists is 6.4% in the
partition (2,180 of 34,249) and 1.3% in the top (345 of 25,934), and the views read back at SS
with setup +12.2 ps and hold +27.5 ps in ``func``. ``make views`` took 2 min 8 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 36 (release 1.1)
     - Top run 39 (release 1.2)
   * - setup at SS (ps)
     - +12.8
     - +12.2
   * - hold at FF, func and shift (ps)
     - +13.6
     - +9.3
   * - ``clk`` and ``axi_clk`` port skew at SS (ps)
     - 11.3 and 60.6
     - 22.6 and 64.0
   * - clock-pin slew at TT (ps)
     - 50.7
     - 31.3
   * - IR drop (VSS)
     - 1.04%
     - 0.89%
   * - power at the workload (mW)
     - 160.36
     - 138.46
   * - cells placed over both levels
     - 138,553
     - 138,717

Release 1.2 is commit c0411a9, built here.

Not run or not checked
----------------------

* Equivalence, the bench on the netlists, scan and mutants ran only as sign-off's own checks and
  ``make scan-shift`` at both levels; no other gate-level simulation was run.
* The bank's view has one corner (typical) with derates, so the bank clock's arrival, the bank
  pins' slack and the banks' power are estimates.
* The spine figures of W3 with and without ``FAx1`` come from one synthesis each; the order
  effect was measured only on the CORDIC and the whole spine.
