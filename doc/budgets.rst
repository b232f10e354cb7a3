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

With a reference pin the delay starts from that register's own arrival, late for setup and
early for hold, and the 5% derates put these 14 to 17 ps from the mean at SS. Flat
timing (``make flat-timing``) counts each level's share from the mean itself and credits the
common clock path, so on the same path the partition's own sign-off is stricter than flat
timing by about 19 ps at SS (top run 15, ``cfg_nco_freq[13]`` of ``u_band1``). For the top's
ports, flat timing takes the mean of the spine's registers alone, as the top's own sign-off and
the integration notes do, and not the mean over the partitions' registers as well.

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
uncertainty, with the drivers and loads below.

Band inputs
-----------

Band samples arrive at the block's north edge 400 ps after the clock edge. The north row's
partitions have their ``in_i``, ``in_q`` and ``in_valid`` pins right at that edge. The south
row's wires run south on M7 over the north row (124.2 um) and the channel (8.1 um), then drop
to their pins, so we allow 150 ps for that crossing. The partition's input delay on these
pins is 550 ps, which leaves it 311.9 ps after uncertainty. In top run 15 the south row's
wires came to 23.7 to 25.4 fF each, and the top's worst share of this crossing was 517.6 ps
(``in_i`` of ``u_band1``, SS, flat timing).

The partition's view lets a band input arrive well after the top's share, since the partition's
own path from the pin needs less than its 311.9 ps. In top run 44 a hold buffer between a south
band input's port buffer and its M7 wire took ``in_i`` of ``u_band3`` to 684.7 ps at SS, with
23.0 ps of slack against the view, and only flat timing saw it. Every top session that repairs
setup at the slow corner therefore gives each band input pin a maximum delay, so that its data
must reach the pin within 550 ps of the partition's clock pin arrival plus the insertion delay
of the partition's timing view. The spine-side inputs are bounded in the same way by their
639.9 ps. The ECO rounds that repair hold at the fast corner alone cannot see setup at SS, so
they keep hold repair off the nets that lead into the partition pins, back to the driving
register or the port net, except where a net also feeds a scan input. A band input's hold delay then goes in ahead of its port buffer.

Drivers, ramps and loads
------------------------

The time that a partition input takes from its pin to the register depends on the ramp that
the top delivers at the pin, and the time of an output on the load that the top puts on it.
Each level assumes one figure for each, and the other level is held to it.

- Spine-side inputs. The partition's SDC drives each of them with a ``BUFx4_ASAP7_75t_L`` and
  10 fF of wire beyond the pin, which gives 33 to 37 ps at the pin at SS. Setup is timed with
  the wire and hold with the driver alone, which is the faster case for hold.
- The partition's timing views carry the ramp that this model gives at each spine-side pin at SS
  as the pin's ``max_transition``, in every corner's view. The top's ``repair_design`` and its
  sign-off therefore keep every ramp at these pins within what the partition was timed with.
  The views themselves are timed with the driver on setup only, and without the wire, which the
  timing model would otherwise add to the pin's capacitance.
- Band inputs. The model's wire is the south row's M7 run, 25 fF, which gives about 64 ps at the
  pin. The wire's resistance makes the real ramp at its far end slower, up to 196 ps in top run
  15, and a limit near 64 ps would cost the top a repeater and about 27 ps of its share on the
  south row at SS (a trial of the top's placement step). The band inputs therefore have a ramp
  budget of 250 ps and no limit in the views. The driver's delay into the 25 fF, about 34 ps
  more than into the pin alone, covers what a 250 ps ramp costs a ``BUFx2`` input stage against
  a 64 ps one (30 ps at SS).
- Outputs. The partition's SDC loads ``out_data``, ``out_valid`` and the ``tone_*`` outputs
  with 5 fF and ``scan_out`` with 20 fF. The views carry these as each output's
  ``max_capacitance``. In top run 15 the top's nets on the functional outputs were at most
  3.9 fF (landing registers beside the pins) and those on ``scan_out`` at most 16.0 fF.
- Flat timing measures the ramp at the partition's first cells on every input and holds it to
  the figure in the port table below. On the spine side that figure, 40 ps, leaves a few
  picoseconds over the views' limits for the partition's own wire between pin and cell.

Top run 15 had no such figure. Its spine drove the partition's configuration and correction
inputs with the ``INVx1_ASAP7_75t_R`` that follows each shadow or correction register's ``QN``,
over up to 19 fF of wire on the worst paths, for ramps of up to 326 ps at the partition's first
cells, while the partition had been signed off with a ``BUFx4`` at the pin and a ramp of 14 ps.
In flat timing the partition's share of ``cfg_nco_freq``, ``cfg_nco_phase`` and ``phase_corr``
came to up to 234.4 ps against its 222 ps, although every crossing had positive slack. The worst
path, broken down against the partition's own sign-off on the same bit (SS):

.. list-table::
   :header-rows: 1

   * - ``u_band1``, ``cfg_nco_freq[13]`` rising, to ``u_nco/frequency[13]``
     - Flat (ps)
     - Partition sign-off (ps)
     - Difference (ps)
   * - ramp at the first cell (``hold3031``)
     - 303.1
     - 13.9
     -
   * - first two cells, with the wire between them
     - 125.5
     - 68.6
     - +56.9
   * - the other three cells to the register
     - 74.6
     - 74.5
     - +0.1
   * - driver's load delay at the pin (flat timing books the wire to the top)
     - 0
     - 3.1
     - -3.1
   * - library setup time
     - 22.7
     - 22.7
     - 0
   * - mean clock arrival less the capture register's (flat, with 11.2 ps of common path
       credit), or reference register's late arrival less the capture register's early one
       (partition)
     - 11.6
     - 30.8
     - -19.2
   * - partition's share
     - 234.4
     - 199.7
     - +34.7

The ramp alone cost 57 ps. The stricter reference of the partition's own sign-off hid a third
of it, and the rest went through. The top's 17 fF of wire (27.4 ps from the inverter to the
first cell) counts to the top's share in flat timing, so it did not enter the partition's.

Hold
----

Every minimum delay is 0 ps at both levels. A partition input must therefore hold on its own
path from the pin to its register, at least the register's hold time plus the 8 ps of hold
uncertainty at the fast corner. Outputs carry no minimum of their own. The top meets hold at
the spine's landing registers and at the partition pins against the partition's views, and
adds delay in the spine where the 30 ps clock offset needs it.

On a band input the top's own share is its path from the block's port to the partition pin,
which starts at the early arrival of the top's reference register and must reach the pin no
earlier than the partition's mean clock arrival. The early arrival lies about 15 ps (FF) and
25 ps (SS) before the mean, so that path needs about that much delay. The north row's pins lie
right under the port strip, and in top run 15 the path there was the port buffer alone
(``BUFx2_ASAP7_75t_L``, 10.3 ps at FF and 18.1 ps at SS), so the top's hold share came out at
-2.6 ps (FF) and -4.8 ps (SS). The south row's M7 wires gave it at least +4.7 ps (FF).

The partition's timing view allows a band input to arrive far earlier than this, so the top's
hold repair does not see the share by itself. Every top session that repairs hold therefore
gives each band input pin a minimum delay, so that its data must reach the pin no earlier than
the partition's clock pin arrival plus the insertion delay of the partition's timing view, and
hold repair adds the delay that each pin needs. The main sessions bound the pins at the slow
corner (after the clock tree, after routing, and in the first and third ECO rounds), and the
fast sessions at the fast corner (the hold repair after the clock tree, and the second and
fourth ECO rounds). In top run 47 every one of these sessions bounded all 100 band input pins,
with the view's insertion delay at 196.6 ps (SS) and 122.8 ps (FF).

Flat timing of top run 47 gives the top's shares of the band inputs below. The north row is
``u_band0`` and ``u_band2``, and the south row ``u_band1`` and ``u_band3``.

.. list-table::
   :header-rows: 1

   * - Row
     - Top's hold share, FF (ps)
     - Top's hold share, SS (ps)
     - Top's setup share used at SS, of 550 (ps)
   * - north
     - 23.4 to 25.3
     - 50.9 to 55.7
     - at most 532.3
   * - south
     - 12.5 to 22.6
     - 34.8 to 63.8
     - at most 526.0

The least hold share, 12.5 ps at FF, is on ``in_q`` of ``u_band3``, and the most setup share on
``in_i`` of ``u_band2``.

Orientation
-----------

Mirroring about the vertical axis keeps every pin's height. The spine-facing pins face the
spine in both orientations, and the spine's landing registers sit in regions beside each
partition's output pins, mirror images about the spine axis. The band input pins of the east
column are the mirror images of the west column's. Wire lengths and so the budgets are the
same for all four copies, and every figure below holds in R0 and in MY.

Budgets by port
---------------

Delays are outside the partition, against the partition's mean register clock arrival, in the
functional mode. The partition's share is its setup budget, and the outside minimum is the
top's hold budget. The load is the wire that the partition's SDC puts beyond the pin (on an
input, behind a ``BUFx4_ASAP7_75t_L``), and the ramp is the most that the top may deliver at
the partition's first cells at SS. In scan shift every port has 40% of the 10 ns period
outside, in and out, with the same drivers and loads.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Edge
     - Outside, max (ps)
     - Outside, min (ps)
     - Partition's share (ps)
     - Load outside (fF)
     - Ramp at the pin, max (ps)
   * - ``in_i[11:0]``
     - in
     - north
     - 550.0
     - 0
     - 311.9
     - 25
     - 250
   * - ``in_q[11:0]``
     - in
     - north
     - 550.0
     - 0
     - 311.9
     - 25
     - 250
   * - ``in_valid``
     - in
     - north
     - 550.0
     - 0
     - 311.9
     - 25
     - 250
   * - ``rst_n``
     - in
     - spine
     - 639.9
     - 0
     - 222.0
     - 10
     - 40
   * - ``band_id[1:0]``
     - in
     - spine
     - 639.9
     - 0
     - 222.0
     - 10
     - 40
   * - ``blk_sync``
     - in
     - spine
     - 639.9
     - 0
     - 222.0
     - 10
     - 40
   * - ``cfg_nco_freq[31:0]``
     - in
     - spine
     - 639.9
     - 0
     - 222.0
     - 10
     - 40
   * - ``cfg_nco_phase[15:0]``
     - in
     - spine
     - 639.9
     - 0
     - 222.0
     - 10
     - 40
   * - ``cfg_tone_lower[31:0]``
     - in
     - spine
     - 639.9
     - 0
     - 222.0
     - 10
     - 40
   * - ``cfg_tone_upper[31:0]``
     - in
     - spine
     - 639.9
     - 0
     - 222.0
     - 10
     - 40
   * - ``phase_corr[15:0]``
     - in
     - spine
     - 639.9
     - 0
     - 222.0
     - 10
     - 40
   * - ``phase_load``
     - in
     - spine
     - 639.9
     - 0
     - 222.0
     - 10
     - 40
   * - ``scan_en``
     - in
     - spine
     - 639.9
     - 0
     - 222.0
     - 10
     - 40
   * - ``scan_in[7:0]``
     - in
     - spine
     - 639.9
     - 0
     - 222.0
     - 10
     - 40
   * - ``out_data[103:0]``
     - out
     - spine
     - 639.9
     - 0
     - 222.0
     - 5
     -
   * - ``out_valid``
     - out
     - spine
     - 639.9
     - 0
     - 222.0
     - 5
     -
   * - ``tone_re[19:0]``
     - out
     - spine
     - 639.9
     - 0
     - 222.0
     - 5
     -
   * - ``tone_im[19:0]``
     - out
     - spine
     - 639.9
     - 0
     - 222.0
     - 5
     -
   * - ``tone_count[8:0]``
     - out
     - spine
     - 639.9
     - 0
     - 222.0
     - 5
     -
   * - ``tone_upper``
     - out
     - spine
     - 639.9
     - 0
     - 222.0
     - 5
     -
   * - ``tone_valid``
     - out
     - spine
     - 639.9
     - 0
     - 222.0
     - 5
     -
   * - ``scan_out[7:0]``
     - out
     - spine
     - 639.9
     - 0
     - 222.0
     - 20
     -
   * - ``clk``
     - in
     - spine
     - clock
     -
     -
     -
     -

The same delays stand in the partition's sign-off configuration as its port limits, and its
drivers and loads are no easier than the configuration's ``BUFx4_ASAP7_75t_L`` and 5 fF.
``band_id`` of every copy and ``phase_corr`` of ``u_band0`` are tied at the top and carry no
path there.

Flat timing of the final build
------------------------------

``make flat-timing`` on the final databases of top run 47 and of partition run 38, on which it
was built, with extracted parasitics and propagated clocks. Worst of each group over both
orientations and all four copies, as slack against each share:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Corner
     - Setup slack (ps)
     - Top's setup share, slack (ps)
     - Partition's setup share, slack (ps)
     - Hold slack (ps)
     - Top's hold share (ps)
     - Partition's hold share (ps)
     - Ramp against its budget, slack (ps)
   * - band inputs
     - SS
     - 126.6
     - 17.7
     - 92.7
     - 115.8
     - 34.8
     - 64.2
     - 51.2
   * - spine to partition
     - SS
     - 89.6
     - 8.5
     - 50.3
     - 134.4
     - 57.7
     - 66.0
     - 13.0
   * - partition to spine
     - SS
     - 588.0
     - 551.6
     - 23.7
     - 52.9
     - 52.9
     - 64.6
     - -
   * - band inputs
     - FF
     - 295.5
     - 88.1
     - 199.1
     - 40.0
     - 12.5
     - 16.3
     - 122.2
   * - spine to partition
     - FF
     - 443.8
     - 294.6
     - 136.4
     - 47.6
     - 21.7
     - 22.1
     - 23.9
   * - partition to spine
     - FF
     - 705.9
     - 582.0
     - 119.8
     - 26.5
     - 26.5
     - 30.0
     - -

Top run 15, before the drivers and loads of the budget above were stated and before the top
bounded the band inputs' hold share, missed two shares: the partition's side of the spine inputs took 234.4 ps of
its 222 ps at SS (F1), and the top's hold share of the north row's band inputs was -4.8 ps at SS
and -2.6 ps at FF (F2). Each run record from then on gives the flat timing of its build.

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

Timing exceptions
-----------------

The table lists each exception in the sign-off constraints, with the endpoints it covers and
its reason. The sign-off command counts six at the top, on four endpoints (the two reset exceptions on one
endpoint in each mode), and two at the partition, on none. The generated clock is listed as
well, since it is defined on an inner pin.

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Exception
     - Covers
     - Reason
   * - top, ``func``
     - ``create_generated_clock axi_clk -edges {1 2 5}`` on
       ``u_spine/u_clock_div/u_gate/u_icg/GCLK``
     - the AXI slave and register file
     - ``axi_clk`` is every other ``clk`` pulse, passed by the divider's clock gate, so paths
       between the two clocks are timed as one synchronous pair (specification, "Clocks")
   * - top, ``func``
     - ``set_case_analysis 0 scan_en``
     - every scan multiplexer and clock gate test input
     - the functional mode holds the scan enable low, and shift paths are timed in ``shift``
   * - top, ``shift``
     - ``set_case_analysis 1 scan_en``
     - as above
     - the shift mode holds the scan enable high, so every flop shifts and every clock gate is
       open
   * - top, ``func`` and ``shift``
     - ``set_max_delay 888.9 -ignore_clock_latency -from rst_n``
     - ``u_spine/u_main_reset_sync/stage[0]``, pin ``D``
     - the main reset pin may change at any time and is read only by the first flop of a
       three-flop synchronizer without asynchronous clear (specification, "Resets"). A change
       must reach that flop within one ``clk`` period, which the bound keeps in place of a
       setup check against an edge that the reset has no relation to
   * - top, ``func`` and ``shift``
     - ``set_false_path -hold -from rst_n``
     - as above
     - a change that the first flop takes one edge early moves the synchronized reset by one
       cycle only, and both edges of the reset may fall in any cycle
   * - partition, ``func``
     - ``set_case_analysis 0 scan_en``
     - every scan multiplexer and clock gate test input
     - as at the top
   * - partition, ``shift``
     - ``set_case_analysis 1 scan_en``
     - as above
     - as at the top

The AXI reset pin has no exception. The AXI slave's ready and response flops sample it
directly, so that they clear at the first ``axi_clk`` edge that samples it low, and it is
therefore timed like every other AXI input, with 890 ps outside and a minimum of 0 ps, at those flops
and at its synchronizer's first flop alike.

The hold false path is the only exception inside one clock, since the main reset pin's delay is
set against its own domain's clock. A proof (``make formal``, SymbiYosys with smtbmc and z3,
run in CI) shows that ``brc_reset_sync`` passes its input to its output through exactly three
flops: from the third edge on, the output equals the pin's value three edges earlier, so a
capture one edge early moves the synchronized reset by one cycle and changes nothing else. The
same proof fails on a synchronizer of two flops. The testbench runs ``reset_both`` and ``axi_reset_sweep`` release ``rst_n`` on both parities and
apply the AXI reset at both ``clk`` offsets of an ``axi_clk`` period and at 22 offsets across a
transfer, so they take each reset one cycle earlier or later, as an early capture would. Their
checks (the same latency from the release in every epoch, the AXI reset window) passed on the
RTL and the netlists in the sign-off of top run 15, where the crossing check also passed on the
reset scheme. The other exceptions are no false or multicycle paths: the case analysis defines
the modes, the bound replaces a setup check on pins without a clock, and the generated clock
describes the divider.

The flow adds two settings of its own, which sign-off does not read: every stage leaves
``scan_en`` free and takes its paths out of setup repair (``set_false_path -setup -from
scan_en``), so that shift paths get the same repair as functional ones, and the timing views
are written with ``scan_en`` free. Sign-off times those paths at the shift period.
