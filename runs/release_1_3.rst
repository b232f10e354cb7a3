Release 1.3: AXI reset at the pin
=================================

Release 1.3 clears the AXI slave's ready and response flops at the first ``axi_clk`` edge that
samples ``s_axi_aresetn`` low, as the AXI4 reset rule asks (record axi_reset_pin). The change is
in the spine alone, so the partition is rebuilt unchanged, and the top is built again at the
released outline, pins, pin orders, M7 reservation and port budgets.

The setup floor and the clock gate enables
------------------------------------------

Top run 40, the working copy's first build with the change, stopped at its setup floor::

   final slow: setup WNS 7.3 TNS 0.0, hold WNS 17.3 TNS 0.0
   Error: final.tcl, 50 final: setup WNS 7.3 ps at the slow corner is below the floor of 10 ps

The path is the shadow registers' load enable into a band's clock gate. One ``NAND2x2`` drives the
enables of five gates spread over the spine, so the gate sees a slow edge and a long setup time::

     1    3.5   48.6   72.7  938.3 v _32176_/Y (OR3x1_ASAP7_75t_R)
     5   22.4  141.0   64.8 1003.1 ^ _32177_/Y (NAND2x2_ASAP7_75t_SL)
               148.5   18.1 1021.3 ^ u_spine/u_shadow/g_band_gate[0].u_gate/u_icg/ENA (ICGx2_ASAP7_75t_L)
                      -59.6 1028.6   library setup time
                               7.3   slack (MET)

The enable was at 6.6 ps when the last slow ECO round began, and that round's setup repair
reported 15.07 ps after resizing three cells. Repair times the nets of the cells that it resizes
by wire load models, which left out the enable net's 22.4 fF, and routing gave 7.3 ps again. A
first change (bc0d7c3) buffered enables below the margin after repair, and in top run 42 it found
none, because repair's estimate already stood above the margin. Since de4072f each slow round at
the top puts a ``BUFx8`` beside the driver of such an enable before repair, while the session
still has the extracted wires. Top run 44, top run 42's first two rounds with the last two of
de4072f, timed the round's routed result at SS with its own extraction::

     1    1.1   37.5   15.9  774.8 ^ _32177_/Y (NAND2x2_ASAP7_75t_SL)
     5   23.1   40.6   38.4  813.2 ^ gate_enable11699/Y (BUFx8_ASAP7_75t_SL)
                51.1   11.3  824.5 ^ u_spine/u_shadow/g_band_gate[0].u_gate/u_icg/ENA (ICGx2_ASAP7_75t_L)
                             210.0   slack (MET)

Its finished top came to 14.5 ps at SS, and sign-off on it gave setup +14.5 ps and hold +13.3 ps.
The partition's rounds are unchanged.

Sign-off of top run 44
----------------------

``signoff run`` on top run 44 with partition run 34's views, without ``--record``, passed every
check but three: ``rebuilt`` and ``levels`` need the hand-off views and the partition's own run,
which this run did not have, and ``record`` compares with release 1.2's figures. The spine now
synthesizes to 19,522 cells (19,966 in release 1.2) and the reset exceptions cover four endpoints
(eight). Its power figure holds the spine alone, since the partitions' power comes from their own
run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 39 (release 1.2)
     - Top run 44
   * - setup at SS (ps)
     - +12.2
     - +14.5
   * - hold at FF, func and shift (ps)
     - +9.3
     - +13.3
   * - ``clk`` and ``axi_clk`` port skew at SS (ps)
     - 22.6 and 64.0
     - 18.4 and 35.7
   * - clock-pin slew at TT (ps)
     - 31.3
     - 41.6
   * - IR drop (VSS)
     - 0.89%
     - 0.58%

The worst setup path is again a landing register of the band sum into its pair adder
(``land_data_b0[65]`` to ``pair_low[82]``), and the worst hold path at FF a CORDIC register's
output into the scan input of a register two stages on. The worst clock-pin slew at TT is at a CORDIC register
(41.6 ps against 60 ps).

Flat timing and the top's shares
--------------------------------

``make signoff`` of de4072f, resumed in its checkout, finished top run 45. Its final stage met
the floor and sign-off gave SIGNOFF PASS, with setup +11.3 ps at SS and hold +12.8 ps at FF, but
flat timing failed at both corners::

   band input         in_q           u_band1 R0      -45.7     686.7/550.0     231.0/311.9   ...   262.8/250.0  FAIL setup, top share, ramp
   band input         in_i           u_band3 MY      -35.7     685.8/550.0     230.0/311.9   ...   237.9/250.0  FAIL setup, top share
   spine to partition rst_n          u_band0 R0       66.0     655.0/639.9     140.9/222.0   ...    23.8/40.0  FAIL top share
   flat_timing: corner slow, 76 bus and copy rows, 8 failures
   band input         in_i           u_band3 MY      183.0     558.9/550.0     119.9/311.9   ...   193.8/250.0  FAIL top share
   flat_timing: corner fast, 76 bus and copy rows, 1 failures

Flat timing of top run 44 failed the same way (-37.7 ps at SS). Before its ECO rounds, top run
45 passed flat timing with the south row's band inputs at 510.8 ps at most. In top run 44 the
second ECO round, which repairs hold at the fast corner alone, had put a ``BUFx2_R`` between a
south band input's port buffer and its M7 wire, where it drives 23 fF (SS)::

     1    0.7   11.5    1.3  776.2 ^ band3_i[9] (in)
     1    0.6   10.8   24.9  801.1 ^ hold11382/Y (BUFx2_ASAP7_75t_R)
     1   20.7  139.3   58.2  859.3 ^ input5620/Y (BUFx2_ASAP7_75t_L)
     1   23.1  191.1  153.7 1012.9 ^ hold11383/Y (BUFx2_ASAP7_75t_R)
               207.8   31.3 1044.2 ^ u_band3/in_i[9] (brc_band)
                              23.0   slack (MET)

That session cannot see setup at SS, and the slow rounds time the pin against the partition's
view, which gave the path 23.0 ps of slack where flat timing gave -34.8 ps. Its fourth round put
a ``BUFx2_R`` behind the spine's reset register, ahead of the reset tree into the partitions
(35.9 ps at SS), which took ``rst_n`` of ``u_band0`` and ``u_band2`` over the top's share.

Since 5ea0415 every slow top session bounds each band input pin by the top's share of 550 ps
after the partition's clock pin arrival plus the view's insertion delay, as the spine-side
inputs were bounded by 639.9 ps. On top run 44's final database the bound reads -137.2 ps at
``u_band3``, where flat timing reads -134.7 ps. The fast ECO rounds mark the nets into the
partition inputs dont_touch for their hold repair, back to the driving register or the port
net, so a band input's hold delay goes in ahead of its port buffer. A net that also feeds a scan
input stays free: with it kept, the repair left a register file lane's scan input at -2.5 ps.

Top run 46 is top run 45's first ECO round with the last three rounds of 5ea0415, built in the
working copy on partition run 37. The second round met every hold endpoint with 74 buffers (53
before), the third started at 12.1 ps, on the north row's band input bound, and took setup to
15.0 ps by 13 threshold swaps, and the fourth added 8 hold buffers. Flat timing on partition
run 37 and top run 46:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 45
     - Top run 46
   * - final setup at SS (ps)
     - 11.3
     - 14.9
   * - band inputs, worst setup slack at SS (ps)
     - -45.7
     - +126.6
   * - band inputs, top's share at SS, of 550 ps (ps)
     - 689.6
     - 532.7
   * - ``rst_n``, top's share at SS, of 639.9 ps (ps)
     - 655.0
     - 631.4
   * - band inputs, top's share at FF, of 550 ps (ps)
     - 558.9
     - 462.2
   * - band inputs, top's hold share at FF (ps)
     - 12.4
     - 12.5
   * - band inputs, ramp at SS, of 250 ps (ps)
     - 262.8
     - 198.8
   * - flat timing
     - FAIL at SS (8) and FF (1)
     - PASS at both corners

Builds of the release
---------------------

``make signoff`` was run three times in one checkout, at b6c3e51, bc0d7c3 and de4072f. Each
partition build (runs 35, 36 and 37) repeated partition run 33 and passed sign-off. Top run 41
(b6c3e51) was stopped in its third ECO round, since it repeats top run 40, and top run 43
(bc0d7c3) in its first, once top run 42 had shown that change to act too late. Top run 45
(de4072f) put the enable's buffer in its first round, from 8.1 ps before the round. It was
stopped during its ECO rounds, resumed in the same checkout, and failed flat timing as above.

Build at 5ea0415: release 1.3
-----------------------------

``make signoff`` from a clean checkout of 5ea0415 took 3 h 22 min, beside other jobs on the machine, and
printed::

   PASS band-eco PASS signoff-brc_band PASS top-eco PASS views PASS signoff-brc_top PASS vt-share
   PASS scan-shift PASS flat-timing PASS check-floorplan PASS xcheck PASS check-images

Partition run 38 repeats partition run 33 and gives the same sign-off figures (setup +8.1 ps at
SS, hold +11.6 ps at FF, 32.65 mW). ``signoff run --release`` on it passed 29 items.

Top run 47's database before its ECO rounds is top run 45's, with the same netlist. Its first
round inserted the enable's buffer and 136 slew buffers and repaired setup to 15.0 ps, the
second put 74 hold buffers in with the nets into the partitions kept, the third repaired setup
to 15.1 ps with one swap, and the fourth added 8 hold buffers. The finished top met its floor::

   final slow: setup WNS 14.9 TNS 0.0, hold WNS 16.2 TNS 0.0
   final: setup WNS 14.9 ps at the slow corner, floor 10 ps

Sign-off gives SIGNOFF PASS with setup +14.9 ps at SS (a landing register of the band sum into
its pair adder), hold +13.3 ps at FF in ``func`` and +13.2 ps in ``shift``, ``clk`` port skew
18.4 ps and ``axi_clk`` 35.6 ps at SS, clock-pin slew 41.5 ps at TT, IR drop 0.89% (VSS) and
138.52 mW at the workload. The testbench's ``axi_reset_sweep`` passes on the final netlist
(sign-off ``gatesim``, four seeds). ``signoff run --release`` on it passed 31 items.

Flat timing passed at both corners: worst setup slack 89.6 ps at SS, worst hold slack 26.5 ps at
FF, and the least share slack 8.5 ps, the top's share of the reset into ``u_band0`` at SS
(631.4 ps of 639.9 ps). The band inputs take at most 532.3 ps of their 550 ps at SS, and their
top's hold share at FF is 12.5 ps at least.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 39 (release 1.2)
     - Top run 47 (release 1.3)
   * - setup at SS (ps)
     - +12.2
     - +14.9
   * - hold at FF, func and shift (ps)
     - +9.3 and +9.3
     - +13.3 and +13.2
   * - ``clk`` and ``axi_clk`` port skew at SS (ps)
     - 22.6 and 64.0
     - 18.4 and 35.6
   * - clock-pin slew at TT (ps)
     - 31.3
     - 41.5
   * - IR drop (VSS)
     - 0.89%
     - 0.89%
   * - power at the workload (mW)
     - 138.46
     - 138.52
   * - cells placed over both levels
     - 138,717
     - 138,316
   * - spine cells, synthesized
     - 19,966
     - 19,522
   * - reset exceptions, endpoints
     - 8
     - 4

``make views-readback`` on its views gave setup +14.9 ps and hold +17.9 ps at SS in ``func``, as
sign-off did. The integration notes and port budgets now give this build's figures.

Release 1.3 is commit 5ea0415, built here. The clock-pin slew at TT rose from 31.3 to 41.5 ps
(at a CORDIC register) against the limit of 54 ps.

Not run or not checked
----------------------

* Top run 44's first two ECO rounds came from bc0d7c3, whose enable buffer acted after repair
  and inserted nothing there, so top run 44 is not exactly the layout that de4072f builds.
* Top run 46 was built on top run 45's first round, whose band input bound it lacks; top run 47
  repeats its later rounds from a first round with the bound.
* The fast rounds' keep-outs were checked on the two builds above only; no build was made with
  the bound on the band inputs alone or with the keep-outs alone.
