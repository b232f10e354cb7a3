Partition port budgets
======================

The band partition ``brc_band`` is hardened once and placed four times, twice as drawn (R0)
and twice mirrored (MY). Every partition input goes straight to a register and every output
comes straight from one, so each crossing splits into the partition's path between pin and
register and the top's path between pin and the spine's register. We set these budgets before
the partition is implemented, and one set holds for all four copies.

Reference point
---------------

Both levels count port delays from the mean clock arrival at their own registers. Each SDC
sets its delays with ``at_mean_arrival``, which before the clock tree names the clock alone and
after it adds the register clock pin nearest the mean as reference pin. A partition budget
therefore does not move with the partition's insertion delay.

The top's clock tree starts every partition's ``clk`` pin earlier by the partition's own
insertion delay, so that the registers at the two ends of a crossing are clocked within 30 ps
of each other. That offset is taken from the top's share below, and the top's timing sees it,
since it reads the partition's timing view with the real clock-to-output and setup arcs.

Spine crossings
---------------

A quarter of the period goes to the partition and the rest, less one clock uncertainty, to the
top.

.. list-table::
   :header-rows: 1

   * - Part of the period
     - ps
   * - clock period
     - 888.9
   * - partition: pin to register with setup, or register to pin with clock-to-output
     - 222.0
   * - top: register to partition pin, or partition pin to register with setup, with the 30 ps
       clock offset
     - 639.9
   * - setup uncertainty
     - 27.0

The partition's SDC therefore gives 639.9 ps of input and output delay on its spine side. The
partition has met its budget when it meets setup against that delay with its own 27 ps of
uncertainty.

Band inputs
-----------

Band samples arrive at the block's north edge 400 ps after the clock edge. The north row's
partitions have their ``in_i``, ``in_q`` and ``in_valid`` pins right at that edge. The south
row's wires run south on M7 over the north row (124.2 um) and the channel (8.1 um), then drop
to their pins, so we allow 150 ps for that crossing. The partition's input delay on these
pins is 550 ps, which leaves it 311.9 ps after uncertainty.

The placed top gives 74.3 ps from the port to the pins of ``u_band1`` and ``u_band3``, for an
unbuffered wire of 24.9 fF, and 1.4 ps to the north row's pins (placement estimate, slow corner).
Each partition's view asks 49.8 ps of its 311.9 ps for the path from these pins, through the
partition's input buffer, to the input register.

Hold
----

Every minimum delay is 0 ps at both levels. A partition input must therefore hold on its own
path from the pin to its register, at least the register's hold time plus the 8 ps of hold
uncertainty at the fast corner. Outputs carry no minimum of their own. The top meets hold at
the spine's landing registers and at the partition pins against the partition's views, and
adds delay in the spine where the 30 ps clock offset needs it.

Orientation
-----------

Mirroring about the vertical axis keeps every pin's height. The spine-facing pins face the
spine in both orientations, and the spine's landing registers sit in regions beside each
partition's output pins, mirror images about the spine axis. The band input pins of the east
column are the mirror images of the west column's. Wire lengths and so the budgets are the
same for all four copies.

Budgets by port
---------------

Delays are outside the partition, against the partition's mean register clock arrival, in the
functional mode. In scan shift every port has 40% of the 10 ns period outside, in and out.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Edge
     - Outside, max (ps)
     - Outside, min (ps)
     - Partition's share (ps)
   * - ``in_i[11:0]``, ``in_q[11:0]``, ``in_valid``
     - in
     - north
     - 550.0
     - 0
     - 311.9
   * - ``rst_n``, ``band_id[1:0]``, ``blk_sync``
     - in
     - spine
     - 639.9
     - 0
     - 222.0
   * - ``cfg_nco_freq[31:0]``, ``cfg_nco_phase[15:0]``, ``cfg_tone_lower[31:0]``,
       ``cfg_tone_upper[31:0]``
     - in
     - spine
     - 639.9
     - 0
     - 222.0
   * - ``phase_corr[15:0]``, ``phase_load``
     - in
     - spine
     - 639.9
     - 0
     - 222.0
   * - ``scan_en``, ``scan_in[7:0]``
     - in
     - spine
     - 639.9
     - 0
     - 222.0
   * - ``out_data[103:0]``, ``out_valid``
     - out
     - spine
     - 639.9
     - 0
     - 222.0
   * - ``tone_re[19:0]``, ``tone_im[19:0]``, ``tone_count[8:0]``, ``tone_upper``,
       ``tone_valid``
     - out
     - spine
     - 639.9
     - 0
     - 222.0
   * - ``scan_out[7:0]``
     - out
     - spine
     - 639.9
     - 0
     - 222.0
   * - ``clk``
     - in
     - spine
     - clock
     -
     -

The same figures stand in the partition's sign-off configuration as its port limits.

The placed partition (slow corner, ideal clock, placement parasitics, before hold repair) stands
against these budgets as follows. Its input buffers give every input its hold margin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Worst setup slack (ps)
     - Worst hold slack (ps)
   * - band inputs
     - +255.0
     - +13.1
   * - spine-side inputs
     - +121.9
     - +11.3
   * - ``out_data``, ``out_valid``
     - +45.4
     - +85.2
   * - ``tone_*``
     - +67.0
     - +86.7

The placed top, timed against the placed partition's view, gives the other side. These figures
leave out the clock offset between the levels, which comes with the clock trees.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Worst setup slack (ps)
     - Worst hold slack (ps)
   * - band inputs to the south row
     - +336.7
     - +72.2
   * - band inputs to the north row
     - +409.6
     - +10.9
   * - spine to partition inputs
     - +472.0
     - +79.1
   * - partition samples to the landing registers
     - +649.0
     - +90.8
   * - partition tone results to the landing registers
     - +672.8
     - +91.8

AXI4-Lite timing at the block boundary
--------------------------------------

``axi_clk`` is a generated clock at the ``GCLK`` pin of the divider's clock gate, and the
AXI ports are timed against it from the mean arrival of ``axi_clk`` at the AXI registers, not
against a virtual clock. We checked what this does on a small netlist in OpenROAD: a port
clock, 50 ps of buffers to the clock gate and 50 ps more to the AXI registers, at the fast
corner. With ``-clock axi_clk`` alone and a propagated clock, the input arrival counted from
the clock gate's output (48 ps), so a 0 ps minimum input delay needed about 50 ps of data path
for hold, and the output requirement also counted from the gate. With ``at_mean_arrival``
the reference pin is an AXI register's clock pin (98 ps), so both the 890 ps and the 0 ps
count from the edge at the AXI registers themselves: setup keeps 890 ps outside, and hold
needs only the register's own hold time. The chip must honour the same reference. Its AXI
master, which runs from the chip's divider, must be clocked in step with the block's AXI
registers, that is with the block's whole insertion delay from ``clk`` to those registers,
including the divider's clock gate. Where the chip's tree cannot start the block's ``clk`` pin
that much earlier, the chip must add that insertion delay to its own minimum AXI input delay
and take it from its output budget. That insertion delay is measured at each corner once the
block's clock tree is built.
