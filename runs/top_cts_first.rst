First back end of the top
=========================

Top run 11 places the top again on partition run 11's final views (outline 256.440 x 238.092 um,
22,529 cells with 0.2% SLVT, placed WNS -9.3 ps and TNS -64.2 ps at the slow corner) and builds
its tree. The partitions' clock pins come off the clock net before the tree. Afterwards each gets
a BUFx8 of its own beside the pin, fed from the tree net that reaches its loads no later than the
spine registers' mean arrival less the partition's insertion delay and the buffer's 15 ps. The
insertion delay is the midpoint of the clock tree paths in the partition's slow view (164.7 and
258.7 ps, so 209.9 ps).

Delay chain ahead of the AXI divider
------------------------------------

The first tree put fifteen delay buffers (23.4 ps each at the slow corner) ahead of the divider's
clock gate, ``u_spine/u_clock_div/u_gate/u_icg``, and more after it, so the AXI registers were
clocked about 640 ps after the clock port, twice the spine registers' mean::

   23.4  601.5 ^ delaybuf_18_clk/Y (BUFx12_ASAP7_75t_L)
   39.0  640.6 ^ u_spine/u_clock_div/u_gate/u_icg/GCLK (ICGx2_ASAP7_75t_L)
   cts_tree fast: setup WNS -267.9 TNS -18337.2, hold WNS -594.8 TNS -206027.0

These are the builder's own delays for gated branches, so the top now builds its tree with
``-no_insertion_delay``. The next tree had no delay chain, but in a session with both corners the
fast corner's hold still read -318.0 ps into the AXI registers, with the capture clock's port
delay taken at the slow corner (108.7 ps against 73.9 ps for the launch). This is OpenSTA's
handling of a generated clock's source latency with several corners loaded, so the top now
repairs at the slow corner alone and its fast-corner hold is left to sign-off, which reads one
corner a session.

At the slow corner alone the AXI registers behind the divider's gate and a register-file lane
gate are still clocked about 335 ps after the spine's reset synchronizer (597.8 against 262.9 ps),
and hold repair needed 1,541 buffers, starting from the paths into those registers. Balancing the
divider's branch against the spine's registers is open.

Partition clock pins
--------------------

With no delay chain the target (99.8 ps) lay beyond every net of the tree but the root, so all four
buffers hang on the clock port's net. After repair, each partition's registers, counted at the pin
arrival plus the view's insertion delay, lie within 30 ps of the spine registers' mean::

   partition clock: u_band0 at slow, pin 132.3 ps + insertion 209.9 ps against register mean 368.9 ps: offset -26.7 ps
   partition clock: u_band1 at slow, pin 171.2 ps + insertion 209.9 ps against register mean 368.9 ps: offset +12.2 ps
   partition clock: u_band2 at slow, pin 135.4 ps + insertion 209.9 ps against register mean 368.9 ps: offset -23.5 ps
   partition clock: u_band3 at slow, pin 170.9 ps + insertion 209.9 ps against register mean 368.9 ps: offset +11.9 ps

The south row's pins are 39 ps later than the north row's, from their longer wires. The view's
midpoint is not the partition registers' mean, so these offsets are estimates until flat timing
reads both levels.

.. list-table::
   :header-rows: 1

   * - Tree
     - Setup WNS, slow (ps)
     - Hold WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Note
   * - builder's gated-branch delays, before repair
     - -372.4
     - -527.8
     - -594.8
     - delay chain ahead of the divider
   * - ``-no_insertion_delay``, both corners, before repair
     - -83.5
     - -288.4
     - -318.0
     - fast corner with the slow port delay
   * - ``-no_insertion_delay``, slow corner, before repair
     - -82.5
     - -264.0
     - not loaded
     -
   * - the same, repaired
     - -18.9
     - +6.9
     - not loaded
     - 1,541 hold buffers

Route and final timing
----------------------

Global routing on M2 to M7, with every third M7 track kept for the chip, ended without overflow
(M3 47%, M5 37%, M6 and M7 3%). Detailed routing stopped at three violations, all where a south
row band input drops to its partition pin beside a supply wire of the top's grid in the channel::

   violation type: Short
           srcs: net:band1_i[7] net:VSS
           bbox = (60.8160, 115.1160) - (60.8400, 115.1390) on Layer M5
   violation type: Metal Spacing
           srcs: net:band3_i[8] net:VSS
           bbox = (195.7650, 114.8480) - (195.8380, 114.8490) on Layer M6

The channel's M5 straps and M6 rails must leave the south row's north pin columns free. That is a
change of the top's grid, which is open.

After extraction the top misses setup at the slow corner::

   final slow: setup WNS -62.5 TNS -1209.5, hold WNS 1.2 TNS 0.0

.. list-table::
   :header-rows: 1

   * - Worst paths at the slow corner
     - Slack (ps)
   * - ``s_axi_araddr[5]`` to ``u_spine/u_axi_slave/s_axi_rdata[19]`` (890 ps outside, read mux)
     - -62.5
   * - ``u_spine/u_cordic/result_tag[1]`` to ``u_spine/u_phase_error/error_qualified``
     - -48.4
   * - ``u_band1_scan_lockup_0`` to ``u_band1`` (lockup latch to the partition's scan input)
     - -45.7
   * - CORDIC iterations (``y_start[0]`` to ``g_iteration[0].x_q[12]``)
     - -31.6

The clock port's net carries the root buffer and the four partition buffers, 44.8 fF with a slew
of 154 ps at the port, and the tree starts 110.9 ps after the port edge. The partitions' buffers
should hang on a buffer of their own at the root.

Unchecked: fast-corner hold at the top (the session holds the slow corner alone), flat timing
across both levels, and sign-off of the top, which was not run. The top's GDS was streamed with
the partition's GDS of run 11 before its ECO.

ECO round
---------

The ECO stage on the top's final database repaired setup from -53.7 ps (after its repair_design)
to -45.7 ps, with three endpoints left, all at a partition's scan input behind a lockup latch
(``u_band1/scan_in[0]``). These paths exist only in the flow's session, which leaves the scan enable
free, and sign-off's functional mode holds it at 0. Hold repair added 116 buffers. Detailed
routing then stopped::

   eco: 134 instances added, wires of 431 nets removed
   [ERROR DRT-1231] Pin u_spine\/u_regfile\/g_band\[0\].u_tone_upper\/g_lane\[3\].lane_q\[0\]$_DFF_P_/SE does not have access point

The pin belongs to a register that the round did not touch. The ECO stage does not yet remove the
wires of such a net and route again, so the top's ECO result was not written.
