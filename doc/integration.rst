Gayageum-BRC integration notes
==============================

Gayageum-BRC is delivered to the chip as one hard block, ``brc_top``, of 255.672 x 241.602 um in
ASAP7. It holds four hardened band partitions (``brc_band``, placed as ``u_band0`` to
``u_band3``) and the spine between them. It runs on one clock at 1.125 GHz, takes four 12-bit
I/Q bands on its north edge, gives eight 14-bit samples per cycle on its south edge and is set up
over AXI4-Lite on its west edge. What the block does at its ports is in the Gayageum-BRC
interface, and the arithmetic and timing behind it in the Gayageum-BRC specification. These
notes give what the chip needs to place, clock, constrain, supply and test it.

Unless a figure names another run, the figures below come from partition run 38 and top run 47
of release 1.3, which ``make signoff`` built from a clean checkout of commit 5ea0415, and from
their sign-off runs. ``brc_band`` gives SIGNOFF PASS on partition run 38 (setup +8.1 ps at SS,
hold +11.6 ps at FF) and ``brc_top`` on top run 47 (setup +14.9 ps at SS, hold +13.2 ps at FF).
The own checks of the ``make signoff`` that built top run 47 (SLVT share, scan shift, flat
timing, floorplan, four-state simulation and images) passed as well. Release 1.3 changes the AXI
reset in the spine and keeps release 1.2's outline, pins, pin orders, M7 reservation and port
budgets. A few figures come from earlier builds (top run 15, and partition run 29 and top run 36
of release 1.1) and name their run.

Band plan
---------

The block puts each band's 0 Hz at the band's centre, and the centres are multiples of Fs/16
(Fs = 9 GS/s), 562.5 MHz apart. The front end must downconvert each band with its LO at that
centre. A small LO error is cancelled in the block with the band's ``NCO_FREQ`` register.

.. list-table::
   :header-rows: 1

   * - Band
     - LO and centre
     - Image-free passband
   * - 0
     - 0.5625 GHz
     - 262.5 to 862.5 MHz
   * - 1
     - 1.125 GHz
     - 825 to 1425 MHz
   * - 2
     - 1.6875 GHz
     - 1387.5 to 1987.5 MHz
   * - 3
     - 2.25 GHz
     - 1950 to 2550 MHz

Each passband is the centre ±300 MHz, so neighbouring bands overlap by 37.5 MHz around 843.75,
1406.25 and 1968.75 MHz, and the block covers 262.5 MHz to 2550 MHz without gaps. Nothing
above 2550 MHz is covered, and a 3.0 GHz tone, for example, is not reproduced. These figures
hold at the block's first halfband length of 11 taps, and the specification gives them for the
longer lengths.

The correction loop measures one reference tone in each overlap, in both bands of that overlap.
The chip must supply the three tones at these frequencies exactly, since each lies on a whole
number of the correlator's bins in every band:

.. list-table::
   :header-rows: 1

   * - Overlap
     - Bands
     - Reference tone
   * - 0
     - 0 and 1
     - 848.14453125 MHz
   * - 1
     - 1 and 2
     - 1415.0390625 MHz
   * - 2
     - 2 and 3
     - 1981.93359375 MHz

Input mask
~~~~~~~~~~

A band's input outside its passband leaves an image in the output that the block cannot
remove, so the front end must attenuate it (design review R3-1). The table gives, by offset
from the band's centre on either side, how far below the tone such content must be, where the
tone's level is its level in the band whose passband holds it. Between two listed offsets the
figure of the larger one applies. With every band's input inside this mask, no tone in the
covered span leaves an image above -44 dBc. The figures assume that the front end passes a tone
to neighbouring bands with one phase, because the two bands' images of it can fall on one
frequency.

.. list-table::
   :header-rows: 1

   * - Offset from the band centre
     - Content below the tone, at least
   * - up to 300 MHz
     - none
   * - 337.5 MHz
     - 12.6 dB
   * - 400 MHz
     - 24.6 dB
   * - 450 MHz
     - 31.5 dB
   * - 500 MHz
     - 37.4 dB
   * - 562.5 MHz
     - 44.0 dB
   * - beyond 562.5 MHz
     - 74 dB

A 900 MHz tone, for example, reaches band 0 at +337.5 MHz, so band 0's input must hold it at
least 12.6 dB below its level in band 1.

Content beyond 562.5 MHz from the centre folds in the digitizer onto the band, where it adds to
a neighbour's image at the mask, so it needs 74 dB. These figures hold at 11 taps, and a longer
first halfband needs 1 dB more in every row of the specification's table for it.

Departure from a fixed quarter-rate shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's requirements describe a cascade of halfbands in which each adds a fixed
quarter-rate shift. In this design the shift of each halfband is fixed per band and is either a
quarter of its rate or none (design review R3-2). With a quarter-rate shift in every stage the
centres would fall 1.125 GHz apart, exactly a band's input rate, and neighbouring bands would
share no image-free region. A 1.1 GHz tone then left a spur at 2225 MHz at -4.8 dBc in the
model (design review R2-1). Four bands of 1.125 GS/s with 600 MHz image-free each cannot cover
more than 2.4 GHz without gaps, so the centres were moved closer and the span ends at 2.55 GHz.
We ask the chip team to confirm the LO frequencies and the span.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Registers
   * - ``clk``
     - port ``clk``
     - 888.9 ps in ``func``, 10 ns in ``shift``
     - every register but the AXI side
   * - ``axi_clk``
     - ``GCLK`` of the divider's clock gate (``u_spine/u_clock_div/u_gate/u_icg``)
     - 1777.8 ps, every other rising edge of ``clk``
     - AXI slave and register file

There is no other clock and no asynchronous clock domain. The AXI side runs at half
the rate of ``clk`` and is synchronous to it, so the chip must supply the phase:

* The chip drives ``axi_phase`` high in the ``clk`` cycle that starts at each rising edge of its
  AXI clock, so that it is sampled high at the ``clk`` edge before the next one. ``axi_phase`` is
  a ``clk``-timed input like a band input.
* The block registers ``axi_phase`` once and uses it as the enable of its clock gate, so
  ``axi_clk`` rises at the ``clk`` edge after the one that samples ``axi_phase`` high. Its rising
  edges then fall on those of the chip's AXI master.
* No reset touches the divider, so neither reset can stop, speed up or re-phase ``axi_clk``.
  ``axi_phase`` must keep toggling through both resets, because the AXI side keeps working
  during a main reset and the AXI reset acts only on ``axi_clk`` edges (see Resets).
* The chip's AXI master must run from the same source as ``clk`` and be clocked in step with the
  block's AXI registers, that is, with the block's insertion delay from the ``clk`` pin to those
  registers. Where the chip's tree cannot start the block's ``clk`` pin that much earlier, the
  chip adds that insertion delay to its own minimum AXI input delay and takes it from its output
  budget. The reasoning is in the Partition port budgets document, section AXI4-Lite timing at
  the block boundary.

Sign-off of top run 47 measured the mean clock arrival at the spine's registers, counted from
the ``clk`` pin:

.. list-table::
   :header-rows: 1

   * - Clock, mode
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``, ``func``
     - 364.9
     - 274.8
     - 223.7
   * - ``axi_clk``, ``func``
     - 336.7
     - 255.7
     - 210.1
   * - ``clk``, ``shift``
     - 360.4
     - 271.8
     - 221.6

Port timing
-----------

Every port delay of the block counts from the clock edge at the block's own registers, at the
mean arrival above, not from the edge at the ``clk`` pin. The constraints name, for each clock,
the register clock pin nearest the mean as the reference pin of their port delays. The chip's
clock tree should therefore start the block's ``clk`` pin earlier by the block's insertion delay,
so that the block's registers and the chip's are clocked together. Otherwise the chip counts
that insertion delay into its own budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, max
     - Outside the block, min
   * - ``band0_*`` to ``band3_*``
     - ``clk``
     - 400 ps input
     - 0 ps
   * - ``sum_data[111:0]``, ``sum_valid``
     - ``clk``
     - 355 ps output
     - 0 ps
   * - ``s_axi_*`` inputs, ``s_axi_aresetn`` included
     - ``axi_clk``
     - 890 ps input
     - 0 ps
   * - ``s_axi_*`` outputs
     - ``axi_clk``
     - 890 ps output
     - 0 ps
   * - ``axi_phase``, ``scan_en``, ``scan_in[15:0]``
     - ``clk``
     - 400 ps input
     - 0 ps
   * - ``scan_out[15:0]``
     - ``clk``
     - 356 ps output
     - 0 ps
   * - ``rst_n``
     - none
     - 888.9 ps from the pin to the first synchronizer stage
     - no hold check

In ``shift`` every synchronous port has 4 ns (40% of the 10 ns period) outside, in and out. The
block was closed with a ``BUFx4_ASAP7_75t_L`` driving each input and 5 fF on each output, and
with every minimum delay at 0 ps, so it meets hold with nothing added outside.

The AXI ports are timed against ``axi_clk``. The block's Liberty models cannot carry a clock
generated inside the block, so their AXI arcs are against ``clk`` (see Views). A chip that times
the block through its Liberty model must give the paths between its AXI master and the block's
``s_axi_*`` ports two ``clk`` periods for setup and none extra for hold (a multicycle of 2 for
setup and 1 for hold, at the end for inputs and at the start for outputs), because the registers
behind those arcs take and launch data only on ``axi_clk`` edges. A chip that times the block's
netlist with its parasitics and the block's own constraints needs no such exception.

Resets
------

Both resets are active low. Each pin passes three flops on its domain's clock (``clk`` for
``rst_n``, ``axi_clk`` for ``s_axi_aresetn``), which have no asynchronous clear, and both edges
of a reset take that path. A reset therefore acts only while its clock runs, which for the AXI
reset means while ``clk`` runs and ``axi_phase`` toggles, and a pulse that no edge samples is
lost. The synchronizer's output follows the pin at the third edge that samples the new level.
The chip may drive ``rst_n`` from any clock. The AXI slave's ready and response flops also
sample ``s_axi_aresetn`` itself, so the chip must drive it from its AXI clock within the AXI
input budget (see Port timing).

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Minimum length
   * - ``rst_n``
     - datapath, block timer, correction loop and NCOs
     - configuration, ``axi_clk`` and the AXI side
     - 128 ``clk`` cycles
   * - ``s_axi_aresetn``
     - AXI slave and register file. The configuration loads its defaults
     - datapath, loop and block timer
     - 16 ``axi_clk`` cycles (32 ``clk`` cycles)

The lengths cover the synchronizers, the reset registers in the spine and the partitions, and
the flush of every pipeline and filter delay line.

* Main reset. ``sum_valid`` is low from ``clk`` edge A0 + 4 (A0 the first edge that samples
  ``rst_n`` low) until step 0 comes out. Band samples taken at edges up to A0 - 16 still come
  out with ``sum_valid`` high, and later ones do not. After ``rst_n`` is first sampled high at
  ``clk`` edge E0, the first band sample that the block uses is the one at the pins between
  edges E4 and E5 (step 0 of the Gayageum-BRC specification).
* AXI reset. Let B0 be the first ``axi_clk`` edge that samples ``s_axi_aresetn`` low. The slave's
  ready outputs, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low from B0 until the slave leaves
  reset, and no handshake on any channel completes at an edge after B0 while the pin is low. A
  transfer accepted at or before B0 whose response has not completed by B0 gets no response,
  and a write accepted at or before B0 has reached its register, which the register file's
  reset at B0 + 4 then clears. After the edge R that first samples the pin high, the first
  handshake completes at R + 4 and none earlier.

Scan
----

Every flop is a scan flop (``SDFH``, which has ``QN`` only) and the block has sixteen chains,
``scan_in[j]`` to ``scan_out[j]``. Chain ``j`` runs through a segment of spine flops, a lockup
latch ``u_bandK_scan_lockup_M`` (``K = j div 4``, ``M = j mod 4``), and then partition
``u_bandK``'s chains ``2M`` and ``2M + 1``. The latch holds the bit for half a period where the
chain passes from the spine's clock tree into the partition's.

* Scan shift runs at 100 MHz (10 ns) with ``scan_en`` high. ``scan_en`` opens every clock gate,
  the AXI divider's included, so every register shifts on ``clk``, and ``axi_phase`` need not
  toggle.
* ``scan_en`` must be held low in functional operation.
* A chain may invert, since ``SDFH`` has ``QN`` only. The test program must use the polarity
  below.

``scripts/scan_shift.py`` shifted a pattern through every chain of the final netlists of
partition run 38 and top run 47 (1,668 shift cycles), and every chain returned it:

.. list-table::
   :header-rows: 1

   * - Chains
     - Spine flops
     - Partition flops
     - Length
     - Polarity
   * - 0, 1, 2, 3
     - 179, 180, 180, 180
     - 1057, 1058, 1057, 1058
     - 1236, 1238, 1237, 1238
     - true, true, inverting, true
   * - 4, 5, 6, 7
     - 287, 288, 287, 288
     - 1057, 1058, 1057, 1058
     - 1344, 1346, 1344, 1346
     - true, true, true, true
   * - 8, 9, 10, 11
     - 202, 202, 202, 202
     - 1057, 1058, 1057, 1058
     - 1259, 1260, 1259, 1260
     - inverting, true, inverting, true
   * - 12, 13, 14, 15
     - 289, 290, 289, 290
     - 1057, 1058, 1057, 1058
     - 1346, 1348, 1346, 1348
     - true, true, true, true

The longest chain has 1,348 flops, 13.48 us of shift at 100 MHz.

Power
-----

The supply pins are ``VDD`` and ``VSS``, each 132 M7 straps 32 nm wide that run over the whole
block between the chip's tracks (below). The chip's grid connects to them from M8. Inside the
block, M6 straps join the M7 straps to the partitions' M5 supply pins and to the spine's M5
straps and followpins.

The 3% static drop per rail is the block's own, counted from its M7 supply pins. We share it
between the levels, since their drops add: 1.5% for the top grid down to the partitions' M5 pins
and 1.5% inside each partition from those pins. The partition's analysis counts every bank as
active at 3 mW, and the top's takes each partition at its power at the workload in partition
run 38's sign-off (32.65 mW).

.. list-table::
   :header-rows: 1

   * - Part
     - Share
     - Measured
     - Run
   * - top grid, M7 pins to the partitions' pins
     - 1.5%
     - 0.89% (6.25 mV)
     - sign-off of top run 47
   * - partition grid, M5 pins to the cells
     - 1.5%
     - 0.34% (2.40 mV)
     - sign-off of partition run 38
   * - block
     - 3%
     - 1.24%
     - sum of the two

The drop in the chip's own grid up to the block's M7 pins is not part of this share. Sign-off of
top run 47 gives 138.5 mW at the testbench workload, 130.6 mW of it in the four partitions.

Each bank's clock is gated by the bank's enable, so a bank's clock pin switches only in the
cycles in which the bank is accessed (768 of every 8,192 at the workload). This took the
partition from 38.10 mW (partition run 29, release 1.1) to 32.65 mW at the workload in the
sign-off of partition run 38, and the four partitions' part of the block's power from 152.4 mW
(top run 36) to 130.6 mW. The IR analysis still counts every bank as active at 3 mW.

Chip tracks on M7
-----------------

The chip takes one M7 track in three across the whole block for its own nets. On the block's M7
grid (pitch 0.064 um from x = 0.016 um, 3,995 tracks) the kept tracks are every third one from
the first, at x = 0.016 + 0.192 * k um from the block's west edge, k = 0 to 1331, over the full
height. The positions are for the block as drawn (R0). Mirrored about its vertical axis, the
block has them at x = 255.656 - 0.192 * k um from its west edge.

* The floorplan (``flow/top_floorplan.tcl``) puts a routing obstruction one track wide on each
  kept track, so the block's router leaves them free. The M7 supply straps sit in the gaps
  between them (``flow/top_pdn.tcl``), and the band input pins lie on free tracks.
* The block's abstract obstructs M7 only between the kept tracks, one spacing (32 nm) clear of a
  32 nm wire on each kept track. M1 to M6 are obstructed over the whole block, and M8 and above
  carry nothing of the block's.
* ``make check-m7-reservation`` (``scripts/check_m7_reservation.py``) reads the built abstract and
  GDS and fails if any M7 shape or obstruction reaches within 48 nm of a kept track's centre.
  On top run 47 it found 1,332 kept tracks, 1,696 M7 shapes in the abstract and 14,970 in the
  GDS, and none on a kept track. On top run 15 it failed, as it should, on a copy of the abstract
  with one M7 obstruction over the kept track at x = 100.048 um and on a copy of the GDS with one
  M7 wire on that track.

Pins and keep-outs
------------------

The pins lie on three edges:

* North: the band inputs on M7, above the column of the partition that takes them, and ``clk``,
  ``axi_phase``, ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out`` on M5 at the spine.
* South: ``sum_data`` and ``sum_valid`` on M5 within the spine.
* West: AXI4-Lite and ``s_axi_aresetn`` on M6, around the height of the channel between the
  partition rows.

The position of every pin is in the Gayageum-BRC pin orders, which ``make pin-orders`` generates
from the final top database. The committed tables come from top run 15, and top run 47's
``make views`` wrote the same tables. Sign-off of the top compares them with the tables that
``make views`` last wrote to ``build/views``.

The abstract states no halo. The block's cells and followpins stay inside a 1.08 um core margin,
while its pins sit on the edge, and the kept M7 track at x = 0.016 um runs along the west edge
(its wire spans x = 0 to 0.032 um). Inside the block, the partitions keep a 1.08 um halo and the
banks a 1.62 um halo free of cells.

Views
-----

``make views`` builds the hand-off views in ``build/views`` (make variable ``VIEWS``) from the
final databases of both levels after their ECO rounds: ``BAND_FINAL`` (``build/brc_band/eco``)
and ``TOP_FINAL`` (``build/brc_top/eco``). It fails if the M7 check fails. In the ``make signoff``
of top run 47 it took 1 min 55 s, one OpenROAD session at a time with four threads.

.. list-table::
   :header-rows: 1

   * - Target
     - Files
     - Made from
     - Corners and modes
   * - ``make views-gds``
     - ``brc_top.gds``
     - the top's final GDS from ``flow/gds.sh``: the top's final DEF with the kit's cells and the
       partition's final GDS merged in. The banks are ``fakeram7_256x32`` models with no layout,
       so their cells are empty
     -
   * - ``make views-lef``
     - ``brc_top.lef``
     - ``scripts/handoff_views.tcl`` on the top's final database: the abstract with every occupied
       layer obstructed, and M7 obstructed only between the kept tracks
     -
   * - ``make views-lef``
     - ``brc_band.lef``
     - the partition's final abstract from ``flow/views.tcl`` (M1 to M5 obstructed), which the
       top was built on
     -
   * - ``make views-lib``
     - ``brc_top_slow.lib``, ``brc_top_fast.lib``
     - ``scripts/handoff_views.tcl``: ``write_timing_model`` on the top's final database with its
       extracted SPEF and the partitions' slow or fast models, one session a corner, from
       ``constraints/brc_top_func.sdc`` without the driving cell, with ``scan_en`` free and
       ``axi_clk`` dropped
     - SS 0.63 V 100 C, FF 0.77 V 0 C; ``func``, with the scan ports' arcs
   * - ``make views-lib``
     - ``brc_band_slow.lib``, ``brc_band_fast.lib``
     - the partition's final models from ``flow/views.tcl``: ``write_timing_model`` on the
       partition's final database with its extracted SPEF, one session a corner, from
       ``constraints/brc_band_func.sdc`` without the driving cell and with ``scan_en`` free. The
       top was built and signed off on them
     - SS, FF; ``func``, with the scan ports' arcs
   * - ``make views-netlist``
     - ``brc_top.v``, ``brc_band.v``
     - the final netlists from ``flow/final.tcl``, without filler and tap cells. The top's holds
       the spine flat and the four partitions as ``brc_band`` cells
     -
   * - ``make views-spef``
     - ``brc_top_slow.spef``, ``brc_top_fast.spef``, ``brc_band_slow.spef``,
       ``brc_band_fast.spef``
     - OpenRCX extraction of each final database in ``flow/final.tcl``. ASAP7 has one set of
       extraction rules, so the corners' files are equal
     - SS, FF
   * - ``make views-sdc``
     - ``brc_top_func.sdc``, ``brc_top_shift.sdc``, ``brc_band_func.sdc``, ``brc_band_shift.sdc``
     - ``scripts/handoff_views.tcl``: ``write_sdc`` after reading ``constraints/*.sdc`` on the final
       database with its slow SPEF. Each port delay names its reference pin, so the files read
       without the ``at_mean_arrival`` procedure that the constraints call
     - ``func``, ``shift``
   * - ``make pin-orders``
     - ``pin_orders.rst``, copied to ``doc/pin_orders.rst``
     - ``scripts/pin_orders.tcl`` on the top's final database
     -
   * - ``make check-m7-reservation``
     - ``m7_reservation.log``
     - ``scripts/check_m7_reservation.py`` on ``brc_top.lef`` and ``brc_top.gds``, with the track
       grid from the top's final DEF
     -

Notes on the models:

* The top's model drops ``axi_clk`` because ``write_timing_model`` gives no arcs to ports whose
  clock is generated inside the block. ``clk`` then reaches the AXI registers through the
  divider's clock gate, and the AXI arcs count from ``clk`` with the full insertion delay. The
  exception that this needs at the chip is under Port timing.
* The top's models hold path delays without the constraints' 5% derate, so the chip applies its
  own. On ``sum_data[0]`` at SS, top run 47's model gives 466.9 ps into 5.76 fF, where the
  views' own timing with the derate gives 490.6 ps (1.051 times the arc). This one pin is
  checked (``make views-readback``).
* The partition's models were written with the port delays' reference pins in place. On
  ``out_data[0]`` into 5.76 fF at SS, partition run 38's model gives 357.3 ps, and models written
  again from its views with and without the reference pins give 357.3 ps both. Written after the
  session had been timed, the model gave arcs 14.5 ps longer (partition run 19), so
  ``flow/views.tcl`` writes it first.
* The corners' SPEF files are equal, so the slow and fast views differ by the cell libraries
  alone.

``make views-readback`` reads the views back in OpenSTA (the kit's SS libraries,
``fakeram7_256x32``, ``brc_band_slow.lib``, ``brc_top.v``, each mode's SDC and
``brc_top_slow.spef``). On top run 47's views it gave setup +14.9 ps and hold +17.9 ps at SS in
``func``, as sign-off of top run 47 did, and setup +343.8 ps and hold +20.6 ps in ``shift``
(sign-off: +351.8 ps and +13.9 ps, from a reference register elsewhere).

Abstract and flat figures
-------------------------

Figures of the top rest on the partitions' abstract and timing models wherever the top was timed
or analysed alone, and are estimates for the partitions' part.

* On the partition's models: the top's sign-off timing (setup +14.9 ps, hold +13.2 ps), the top's
  own IR drop (0.89%, with each partition's current fed in at its centre line) and the top's
  Liberty models, whose arcs into and out of a partition come from the partition's model.
* On the flat database: the flat timing across both levels (``make flat-timing`` on both final
  netlists with their extracted SPEF, every crossing within its budget shares, worst setup slack
  89.6 ps at SS and worst hold slack 26.5 ps at FF, least share slack 8.5 ps on the top's setup
  share of ``rst_n`` of ``u_band0`` at SS), the scan shift through every chain, and the GDS
  with its M7 check.
* On the top's own cells alone: the clock arrivals at the spine's registers and the M7 abstract.
* On the partition's own database: the partition's sign-off figures and its IR drop (0.34%). Its
  banks have a typical view alone, derated by 10% either way, so its bank paths are estimates as
  well.
