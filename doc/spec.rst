Gayageum-BRC specification
==========================

Gayageum-BRC recombines four frequency bands of one oscilloscope slice. The analog front end
splits the input into four bands, downconverts each with its own LO and digitizes it as 12-bit
I/Q at 1.125 GS/s. The block moves each band back to its place in frequency, interpolates it to
9 GS/s and sums the four into eight real 14-bit samples per clock cycle. A correction loop
measures a reference tone where neighbouring bands meet and turns the measured phase steps into
corrections for each band's NCO, once every block of 4,096 cycles.

The block is built in ASAP7 at 1.125 GHz as two levels. The band partition ``brc_band`` is
hardened once and placed four times. The top level ``brc_top`` holds the spine and the four
partition instances.

.. contents::
   :local:

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Band
     - Place
     - Orientation
   * - ``u_band0``
     - ``brc_band``
     - 0 (lowest)
     - north-west
     - R0
   * - ``u_band1``
     - ``brc_band``
     - 1
     - south-west
     - R0
   * - ``u_band2``
     - ``brc_band``
     - 2
     - north-east
     - MY
   * - ``u_band3``
     - ``brc_band``
     - 3 (highest)
     - south-east
     - MY
   * - ``u_spine``
     - ``brc_spine``
     - all
     - middle column
     - not hardened

Units of the band partition, in data-flow order: ``brc_band_input``, ``brc_nco``, three
``brc_halfband`` instances (``u_hb1``, ``u_hb2``, ``u_hb3``), ``brc_band_output``,
``brc_capture``, two ``brc_bank`` instances (``u_bank0``, ``u_bank1``, each a wrapper of
``fakeram7_256x32`` and its clock gate) and ``brc_correlator``. Units of the spine: ``brc_clock_div``,
two ``brc_reset_sync`` instances, ``brc_axi_slave``, ``brc_regfile``, ``brc_block_timer``,
``brc_band_sum``, ``brc_cordic``, ``brc_phase_error`` and ``brc_loop_filter``. Clock gates are
``brc_clock_gate`` instances, each a wrapper of one ICG cell (instance ``u_icg``).

Numbers and notation
~~~~~~~~~~~~~~~~~~~~

* All samples are two's complement. ``x >>> k`` is an arithmetic shift right (floor division
  by 2^k).
* ``round_k(v)`` is ``(v + 2^(k-1)) >>> k``, rounding half up.
* ``sat_W(v)`` clamps ``v`` to the symmetric range [-(2^(W-1)-1), 2^(W-1)-1]. The most
  negative code is never produced, so a later negation cannot overflow.
* Phases are unsigned fractions of a turn. A 32-bit phase counts 2^32 per turn and a 16-bit
  phase 2^16 per turn. Phase arithmetic wraps.
* A frequency word ``F`` is a 32-bit phase step per input sample (1.125 GS/s), so the
  frequency is ``F / 2^32 * 1.125 GHz``, read as signed where it exceeds 2^31.

Data flow and timing reference
------------------------------

Every unit runs every cycle and never stalls. A band sample whose ``in_valid`` is low enters
as zero, and its valid bit travels beside it, so the four bands stay aligned and every
position count in this document counts cycles, not valid samples.

All timing of the band datapath is referred to the band partition's pins. The sample at a
partition's ``in_i``/``in_q``/``in_valid`` pins in the same cycle as ``blk_sync`` is high at
that partition's pins has block cycle 0. The samples of the following cycles have block cycles
1 to 4,095, and the next ``blk_sync`` starts the next block. Band inputs enter the partitions
straight from the top-level pins, so a top-level band sample and the partition sample are in
the same cycle.

A step ``s`` is one input sample time of every band. Step 0 is block cycle 0 of block 0, the
first block after the main reset. Step ``s = 4096*m + c`` is block cycle ``c`` of block ``m``.

The outputs of step ``s`` are at a partition's ``out_data`` and ``out_valid`` pins 17 cycles
after the cycle in which the step's sample is at that partition's input pins, and at
``sum_data`` and ``sum_valid`` 20 cycles after it. The latency is the same at every
``HB1_TAPS``.

The configuration of the partitions (``cfg_*``) changes only in block cycle 0, and a value
present at the pins in the cycle of step ``s`` applies to step ``s``. ``phase_corr`` applies to
step ``s`` if ``phase_load`` was high at the pins in the cycle of step ``s`` or earlier.

Band partition datapath
-----------------------

Input register
~~~~~~~~~~~~~~

``brc_band_input`` registers ``in_i``, ``in_q`` and ``in_valid`` with no logic ahead of the
flops. While the partition is in reset, or when ``in_valid`` is low, the registered sample is
``(0, 0)`` and its valid bit is 0. We call this sample ``x(s) = i(s) + j*q(s)``. The partition's
``rst_n`` pin rises one cycle before block 0 starts. The sample of that cycle is also taken as
``(0, 0)`` and invalid, and ``A`` stays 0 until step 0.

NCO
~~~

``brc_nco`` keeps a 32-bit phase accumulator ``A``. ``A(0) = 0`` and
``A(s+1) = A(s) + F(s)`` with ``F(s)`` the ``cfg_nco_freq`` value of step ``s``. The phase of
step ``s`` is

``PHI(s) = A(s) + P(s) * 2^16 + C(s) * 2^16  (mod 2^32)``

where ``P`` is ``cfg_nco_phase`` and ``C`` the loop correction in force (16-bit phases). The
first step that uses a new correction is the one whose sample is at the pins in the cycle of
``phase_load``. The phase register after the three-operand adder holds ``PHI(s)`` in the cycle
after the input register holds ``x(s)``, so a load at the pins in block cycle 806 reaches the
phase register in block cycle 808. The phase register is the point at which a new correction is
in use.

The sine table has 1,024 points per turn and is stored as a quarter wave of 256 unsigned
12-bit entries:

``T[r] = round(4095 * sin(2*pi*(r + 0.5) / 1024)),  r = 0 .. 255``

The half-step offset makes the quarter wave symmetric, so no entry is 4096. For a 10-bit index
``n`` with quadrant ``q = n[9:8]`` and ``r = n[7:0]``:

.. list-table::
   :header-rows: 1

   * - ``q``
     - ``SIN(n)``
   * - 0
     - ``+T[r]``
   * - 1
     - ``+T[255 - r]``
   * - 2
     - ``-T[r]``
   * - 3
     - ``-T[255 - r]``

and ``COS(n) = SIN((n + 256) mod 1024)``. Both are 13-bit signed in [-4095, 4095]. The table
index of a 32-bit phase is its top ten bits, ``n = PHI[31:22]`` (truncated).

The NCO rotates the sample by ``exp(+j*2*pi*PHI/2^32)``. With ``c = COS(n)`` and
``s = SIN(n)``:

``u_re(s) = round_12(i*c - q*s)``, ``u_im(s) = round_12(i*s + q*c)``

``u`` is 13-bit signed. No saturation is needed, because ``|x| <= 2048*sqrt(2)`` and
``c^2 + s^2 <= 4095^2``.

Halfband cascade
~~~~~~~~~~~~~~~~

Three ``brc_halfband`` stages each interpolate by two and then shift their output by a quarter
of their output rate, up or down, or not at all. Stage ``k`` has ``L_k`` taps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Taps
     - Input per cycle
     - Output per cycle
     - Output width
   * - HB1
     - ``HB1_TAPS``
     - 1 complex
     - 2 complex
     - 14
   * - HB2
     - ``2*HB1_TAPS + 1``
     - 2 complex
     - 4 complex
     - 14
   * - HB3
     - ``4*HB1_TAPS + 3``
     - 4 complex
     - 8 real
     - 13

``HB1_TAPS`` is 11, 15, 19 or 23. Every length has the form ``L = 4*M + 3``. A stage's
``K = (L + 1)/2`` nonzero outer coefficients ``G[0..K-1]`` are symmetric
(``G[i] = G[K-1-i]``) and are 16-bit integers in units of 2^-15. For an input sequence
``v(t)``, where ``t`` counts the stage's input samples, the stage produces two outputs:

``w(2t)   = sat_W(round_15(sum_{i=0}^{K-1} G[i] * v(t - i)))``

``w(2t+1) = sat_W(v(t - M))``

The even output is the filtered branch and the odd output the delayed centre tap. Both are
produced when ``v(t)`` arrives. Samples before step 0 are zero.

The shift multiplies output ``n`` by ``d^n``, where ``d`` is ``+j`` or ``-j``. A shift of none
passes the outputs unchanged. The shift only swaps and negates, and ``sat_W`` keeps the result
in range. Each stage selects its shift from the static ``band_id`` with a multiplexer inside
``brc_halfband``, so all four bands run through one pipeline with one latency.

.. list-table::
   :header-rows: 1

   * - ``band_id``
     - HB1 ``d``
     - HB2 ``d``
     - HB3 ``d``
     - Band centre and LO
   * - 0
     - ``-j``
     - ``-j``
     - ``+j``
     - Fs/16 (0.5625 GHz)
   * - 1
     - none
     - ``-j``
     - ``+j``
     - 2Fs/16 (1.125 GHz)
   * - 2
     - ``+j``
     - ``-j``
     - ``+j``
     - 3Fs/16 (1.6875 GHz)
   * - 3
     - none
     - none
     - ``+j``
     - 4Fs/16 (2.25 GHz)

Fs is 9 GS/s. Band ``k`` is centred at ``(k+1)*Fs/16``, the sum of its three shifts (for band
1, 0 - 1.125 + 2.25 GHz). The block places a band's 0 Hz at its centre, so the front end's LO
for each band must be at that centre. A small LO error is cancelled with ``cfg_nco_freq``.

The output index counts from step 0: HB1's outputs for step ``s`` are ``n = 2s`` and
``2s + 1``, HB2's are ``n = 4s .. 4s + 3`` and HB3's ``n = 8s .. 8s + 7``. Because a block has
an even number of steps, ``s mod 2`` equals the block cycle's parity. HB1's factor depends on
it in bands 0 and 2, where HB1 shifts by ``-j`` or ``+j``. In bands 1 and 3 HB1 applies no
factor. HB2 applies a fixed factor per output lane in bands 0 to 2 and no factor in band 3.

HB3 shifts by ``+j`` in every band and produces only the real part of each shifted output. In
every band, lane ``l`` of step ``s`` (``n = 8s + l``) is:

.. list-table::
   :header-rows: 1

   * - ``l mod 4``
     - Output
   * - 0
     - ``+Re`` of the filtered branch
   * - 1
     - ``-Im`` of the centre tap
   * - 2
     - ``-Re`` of the filtered branch
   * - 3
     - ``+Im`` of the centre tap

so the filtered branches of HB3 are computed on real parts alone and the centre taps on
imaginary parts alone.

``brc_band_output`` registers the eight 13-bit samples as ``out_data[103:0]`` (lane ``l`` in
bits ``13*l + 12 .. 13*l``) with ``out_valid``, the valid bit of the step.

Band plan
~~~~~~~~~

The band centres are 562.5 MHz apart, half a band's input rate, so the image-free passbands of
neighbouring bands overlap and the four bands cover one span without gaps.

A stage's shift is fixed per band, and it is either a quarter of the stage's output rate or
none. This departs from a cascade in which every halfband adds a fixed quarter-rate shift. With
a quarter-rate shift in every stage the centres fall at odd multiples of Fs/16, 1.125 GHz
apart, which is exactly a band's input rate, and neighbouring bands share no image-free region.
In the design review's case R2-1 a 1.1 GHz tone, which band 0 sees at +537.5 MHz and band 1
aliased to the same offset, left a spur at 2225 MHz at -4.8 dBc (``model/check_images.py``,
overlap check, on that band plan). Four bands of 1.125 GS/s with 600 MHz image-free each cannot
cover more than 2.4 GHz without gaps, so spreading them further only leaves holes between them.

Two other ways keep a quarter-rate shift in every stage and give the same centres and images:

* a rotation of each band to its final centre after HB3, which needs a complex HB3 and eight
  complex rotations per cycle
* an eighth-rate rotation ahead of HB3, which needs ``1/sqrt(2)`` on two lanes, about 1,500 to
  2,000 cells per partition by the design review's estimate, and six more fraction bits

Either would grow the partition inside the outline fixed at RTL freeze. A shift of none adds no
unit and leaves the pipeline, the latency and the loop timing as they were.

A band whose HB1 shift is none (bands 1 and 3) enters HB2 at zero frequency instead of against
the stage's passband edge, where HB2 and HB3 reject its images more easily. HB2 keeps
``2*HB1_TAPS + 1`` taps and HB3 ``4*HB1_TAPS + 3``.

Each band's image-free passband is its centre ±300 MHz, the passband for which the halfbands
are designed. Neighbours overlap by 2 x 300 - 562.5 = 37.5 MHz around the overlap centres
``(2k + 3)*Fs/32`` (843.75, 1406.25 and 1968.75 MHz), and the covered span runs from 262.5 MHz
to 2550 MHz. A tone outside the span, such as one at 3.0 GHz, lies outside every band's
passband, and the input mask below applies to it in every band.

The coefficients of every length are designed for the same ±300 MHz, so a longer HB1 spends its
extra taps on rejection, and the passband in which images stay below -44 dBc widens only a
little. The figures below are derived from the coefficient tables in the Appendix, over all
three stages and all four bands, and rounded down to 1 MHz. At 11 taps the -44 dBc edge is at
302 MHz, and the specification keeps the design passband.

.. list-table::
   :header-rows: 1

   * - ``HB1_TAPS``
     - Image-free passband
     - Overlap
     - Covered span
   * - 11
     - ±300 MHz
     - 37.5 MHz
     - 262.5 to 2550 MHz
   * - 15
     - ±316 MHz
     - 69.5 MHz
     - 246.5 to 2566 MHz
   * - 19
     - ±335 MHz
     - 107.5 MHz
     - 227.5 to 2585 MHz
   * - 23
     - ±353 MHz
     - 143.5 MHz
     - 209.5 to 2603 MHz

``HB1_TAPS`` stays at 11, the length that the size rule set (see Size).

Coefficients and image limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each halfband is a Kaiser-windowed ideal halfband, ``h[k] = 0.5 * sinc(k/2) * w[k]`` for
``k = -(L-1)/2 .. (L-1)/2``, with the window's beta chosen for the stage's length. The outer
coefficients are ``G[i] = round(2 * h[2i - (L-1)/2] * 2^15)`` and the centre tap is exactly 1
after the interpolation gain of two. Every stage centres its transition band on its input's
band edge and makes it 525 MHz wide, the same in hertz at every stage, so its passband ends
262.5 MHz short of that edge. The shifts ahead of a stage keep each band's ±300 MHz inside that
passband (band 0 reaches its edge in every stage), and each stage rejects the image of that
±300 MHz.

**Input mask.** A band's input content beyond ±300 MHz from its centre lies in HB1's transition
band and leaves an HB1 image that no later stage removes. The front end must hold such content
below the tone by the figure in the table, where the tone's level is its level in the band
whose passband holds it. The offset is counted from the band's centre on either side. Each
figure is 44 dB less HB1's image rejection at that offset, rounded up to 0.1 dB. At 11 taps HB1
rejects 31.4 dB at 337.5 MHz, 19.4 dB at 400 MHz and 12.5 dB at 450 MHz. The rejection falls
steadily with the offset, so between two listed offsets the figure of the larger one applies.
HB2 and HB3 leave smaller images of the same content.

.. list-table::
   :header-rows: 1

   * - Offset from the band centre
     - ``HB1_TAPS`` = 11
     - 15
     - 19
     - 23
   * - up to 300 MHz
     - none
     - none
     - none
     - none
   * - 337.5 MHz
     - 12.6 dB
     - 7.7 dB
     - 0.6 dB
     - none
   * - 400 MHz
     - 24.6 dB
     - 22.0 dB
     - 18.4 dB
     - 14.7 dB
   * - 450 MHz
     - 31.5 dB
     - 29.9 dB
     - 27.9 dB
     - 25.8 dB
   * - 500 MHz
     - 37.4 dB
     - 36.6 dB
     - 35.5 dB
     - 34.5 dB
   * - 562.5 MHz
     - 44.0 dB
     - 44.0 dB
     - 44.0 dB
     - 44.0 dB
   * - beyond 562.5 MHz
     - 74 dB
     - 74 dB
     - 74 dB
     - 74 dB

Content beyond 562.5 MHz, half the band's sample rate, folds in the digitizer onto an offset
inside the band, on the frequency where a neighbour's image at the mask lands, and the two add.
The model holds the limit with such content 74 dB below the tone and misses it at 72 dB, so the
mask asks for 74 dB there, and ``model/check_images.py`` runs at 80 dB.

A 900 MHz tone, for example, reaches band 0 at +337.5 MHz, so band 0's input must hold it at
least 12.6 dB below its level in band 1. The RTL's ``HB1_TAPS`` is 11, so the first column is
the mask. A longer HB1 relaxes it as the other columns show, by several decibels near the
passband and by less than 3 dB near the band edge. HB2 and HB3 grow with HB1 by the size rule.

**Image limit.** For a tone anywhere in the covered span, overlaps included, with every band's
input inside the mask, no image in the block's output is above -44 dBc. A tone within ±300 MHz
of one band's centre with no input to the other bands is one such case. At 11 taps the model's
sweep meets the limit with the mask as listed (worst -44.5 dBc). At 15 taps a neighbour's image
at the mask adds to the band's own and the sweep reaches -43.7 dBc, so a longer HB1 needs 1 dB
more attenuation in every row of its column, with which all four lengths meet the limit.

Note that content at a mask offset can leave its HB1 image on the same frequency as the band
that holds the tone leaves its own (1125 MHz from the tone), and the two images then add with
the phase between the two bands' inputs. The limit is stated for the phase of one tone seen by
both bands, which the loop sets at the reference tones and the model's front end keeps at every
frequency. A front end whose band filters turn the phase of masked content against the
neighbouring band needs a tighter mask.

The coefficient tables, the betas and the computed image rejection of each length are
generated by ``model/coefficients.py`` into ``rtl/brc_coeff_pkg.sv`` and listed in the
Appendix.

Capture and banks
~~~~~~~~~~~~~~~~~

``brc_capture`` writes the input register's sample of block cycles 0 to 255 into bank
``m mod 2`` of block ``m`` at address ``c``. The word is ``{7'b0, valid, q[11:0], i[11:0]}``,
so an invalid sample is stored as zero with its valid bit clear. The write of block cycle
``c`` happens at the clock edge that ends block cycle ``c + 1``. The banks are single-port
``fakeram7_256x32`` macros behind the ``brc_bank`` wrapper, with read data one cycle after the
address. The window is written and read twice within its own block, so each bank is idle
in every other block and keeps the previous window until then.

A bank's clock runs only in the cycles in which its ``ce_in`` is high: block cycles 0 to 255
and 257 to 768 of the blocks that use it, 768 of every 8,192 cycles in steady operation. Its
clock gate takes ``bank0_enable`` or ``bank1_enable`` from ``brc_capture`` in the cycle of each
access, so the macro sees exactly the edges at which it is enabled, as it would with a free
clock.

Correlator
~~~~~~~~~~

``brc_correlator`` reads the bank of the current block twice. The first pass measures the
lower tone and the second the upper tone. Pass 1 presents addresses 0 to 255 in block cycles
257 to 512 and pass 2 in block cycles 513 to 768.

For a pass with tone frequency ``F_t`` (``cfg_tone_lower`` or ``cfg_tone_upper``), the
reference oscillator starts at the NCO phase of step ``c = 0`` of the block and steps by the
NCO frequency minus the tone frequency:

``theta(c) = PHI(4096*m) + c * (F - F_t)  (mod 2^32),  c = 0 .. 255``

With ``n = theta(c)[31:22]``, ``co = COS(n)`` and ``si = SIN(n)``, and the stored sample
``i + j*q`` of address ``c``:

``acc_re = sum over valid c of (i*co - q*si)``

``acc_im = sum over valid c of (i*si + q*co)``

computed exactly (34 bits is enough). Samples stored as invalid add nothing and are not
counted. The pass result is

``tone_re = round_13(acc_re)``, ``tone_im = round_13(acc_im)`` (20-bit signed)

``tone_count`` = number of valid samples (0 to 256, 9 bits), and ``tone_upper`` is 0 for
pass 1 and 1 for pass 2. Each result is one transfer qualified by ``tone_valid``, high for one
cycle at the partition's pins: pass 1 in block cycle 522 and pass 2 in block cycle 778.

The main reset clears ``tone_re``, ``tone_im``, ``tone_count`` and ``tone_upper``, which
otherwise hold their values between transfers.

Because ``theta`` starts at the NCO's own phase, the correlation measures the band after the
correction, and a change of ``phase_corr`` by ``D`` moves the measured angle by ``D``.

Reference tones
~~~~~~~~~~~~~~~

Overlap ``k``'s reference tone lies ``k + 1`` bins of 1.125 GHz / 256 = 4.39453125 MHz above the
overlap centre ``(2k + 3)*Fs/32``, so it is a whole number of bins from both neighbouring
centres. A tone word is the frequency at which the band sees the tone, relative to the band's
centre, as a 32-bit word of the 1.125 GHz rate, so one bin is 2^24.

.. list-table::
   :header-rows: 1

   * - Overlap
     - Tone
     - ``cfg_tone_upper`` of band ``k``
     - ``cfg_tone_lower`` of band ``k+1``
   * - 0
     - 848.14453125 MHz
     - ``0x41000000`` (+65 bins, +285.64453125 MHz)
     - ``0xC1000000`` (-63 bins, -276.85546875 MHz)
   * - 1
     - 1415.0390625 MHz
     - ``0x42000000`` (+66 bins, +290.0390625 MHz)
     - ``0xC2000000`` (-62 bins, -272.4609375 MHz)
   * - 2
     - 1981.93359375 MHz
     - ``0x43000000`` (+67 bins, +294.43359375 MHz)
     - ``0xC3000000`` (-61 bins, -268.06640625 MHz)

The words do not depend on ``cfg_nco_freq``, because the correlator measures the band after the
NCO has cancelled its LO error. The spine does not use the lower result of band 0 or the upper
result of band 3.

The band centres are multiples of 128 bins and the overlap centres odd multiples of 64 bins, so
every band sees tone ``k`` on a bin that is ``k + 1`` modulo 64, in the band that holds it and
in any band into which it leaks, aliased or not. The three tones therefore lie on three
different bins of every band's window, and a tone on another bin adds nothing to the 256-sample
correlation of the measured one. Tones on the overlap centres would lie at 64 or 192 bins in
every band, so a leaking tone would fall on the bin at which a neighbour measures another
(design review R3-4). Because each tone lies on a whole number of bins, its phase in the NCO's
output is the same at the start of every window.

Spine
-----

Band sum
~~~~~~~~

``brc_band_sum`` lands each partition's ``out_data`` and ``out_valid`` in registers beside that
partition's pins, adds the four bands in two stages (bands 0+1 and 2+3, then the two sums) and
registers the result at the south pins:

``sum_data lane l = sat_14(band0 lane l + band1 lane l + band2 lane l + band3 lane l)``

``sum_valid`` is the AND of the four ``out_valid`` bits of the step, and ``sum_data`` carries
the sum whatever the valid bits are. Lane ``l`` of the output is ``sum_data[14*l + 13 : 14*l]``,
sample 0 (the earliest) in the low bits.

``sum_valid`` is low from ``clk`` edge A0 + 4 (A0 the first edge that samples ``rst_n`` low)
until step 0 comes out. Band samples taken at edges up to A0 - 16 still come out with
``sum_valid`` high, and later ones do not.

Block timer
~~~~~~~~~~~

``brc_block_timer`` counts the block cycle 0 to 4,095 and drives ``blk_sync`` to all four
partitions from one register, high in block cycle 0. After the main reset, ``blk_sync`` is
first high at the partitions' pins one cycle after their ``rst_n`` pins go high, which starts
block 0.

Tone results and CORDIC
~~~~~~~~~~~~~~~~~~~~~~~

The spine lands each partition's tone result. Overlap ``k`` (``k = 0, 1, 2``) lies between
band ``k`` and band ``k+1`` and uses the upper result of band ``k`` and the lower result of
band ``k+1``. The lower results of bands 1 to 3 pass through the CORDIC during the second
pass, and the upper results of bands 0 to 2 after it, one operand per cycle.

``brc_cordic`` is a pipelined vectoring CORDIC on ``(x, y) = (tone_re, tone_im)``:

1. If ``x < 0``, then ``(x, y) := (-x, -y)`` and ``z := 2^19`` (half a turn in units of 2^-20
   turn), else ``z := 0``. ``x`` and ``y`` are 24-bit signed from here on.
2. For ``i = 0 .. 15``: if ``y >= 0``, then ``x := x + (y >>> i)``, ``y := y - (x >>> i)``,
   ``z := z + A[i]``, else ``x := x - (y >>> i)``, ``y := y + (x >>> i)``, ``z := z - A[i]``.
   Both right-hand sides use the values from before the step.
   ``A[i] = round(atan(2^-i) / (2*pi) * 2^20)``. ``z`` wraps at 20 bits.
3. The angle is ``round_4(z)`` as a 16-bit phase and the magnitude is the final ``x``
   (unsigned, 24 bits, about 1.6468 times the correlation's magnitude).

The CORDIC takes 18 cycles from operand to result.

Phase error
~~~~~~~~~~~

For overlap ``k``, ``brc_phase_error`` computes

``e_k = angle(upper, band k) - angle(lower, band k+1) - TARGET_k  (mod 2^16)``

read as signed 16-bit. The overlap is **qualified** when both tone counts are at least
``LIMIT_COUNT`` and both magnitudes are at least ``LIMIT_MAG``. An unqualified overlap gets no
update that block and its flag is set in ``STATUS``.

The targets remove the fixed phase steps that the halfband cascade puts between neighbouring
bands, so that the bands add in phase at the output. Each stage's delay turns its shift into a
fixed phase. Taking a stage's input sample ``t`` at its output position ``2t``, a stage of
``L`` taps delays its output by ``D = (L - 1)/2`` of its output samples (the centre tap
``w(2t+1) = v(t - M)`` with ``L = 4*M + 3``). Counted from the NCO's output, the delays up to
the outputs of HB1, HB2 and HB3 are

``N1 = D1``, ``N2 = 2*D1 + D2``, ``N3 = 4*D1 + 2*D2 + D3``

samples of each stage's output rate (5, 21 and 65 at ``HB1_TAPS = 11``). A tone that leaves
stage ``i`` as ``exp(j*2*pi*f*(n - N_i)/r)``, with ``r`` the stage's output rate, and is
multiplied by ``d^n = exp(j*pi*g*n/2)`` (``g`` is +1 for ``+j``, -1 for ``-j`` and 0 for none)
becomes

``exp(j*2*pi*(f + g*r/4)*(n - N_i)/r) * exp(j*2*pi*g*N_i/4)``

so each shift moves the tone by a quarter of the stage's rate and adds a fixed phase of
``g*N_i/4`` turn. A tone of phase ``phi`` at step 0 in band ``k``'s NCO output, at output
frequency ``F``, leaves HB3 as

``Re(exp(j*2*pi*F*(n - N3)/Fs) * exp(j*phi) * exp(j*2*pi*P_k))``, with
``P_k = (g1*N1 + g2*N2 + g3*N3)/4`` turn

``N3`` is the same in every band, so the phase that depends on the tone's frequency is common
to both bands of an overlap, and the targets hold for any tone frequency, the reference tones
included. The two bands of overlap ``k`` add in phase when
``phi_k + P_k = phi_(k+1) + P_(k+1)``. The correlator measures ``phi`` of each band in every
block (see Reference tones), and the loop drives ``angle_k - angle_(k+1)`` to ``TARGET_k``, so

``TARGET_k = P_(k+1) - P_k``

With ``HB1_TAPS = 4*M + 3``, ``N2 = 8*M + 5`` and ``N3 = 24*M + 17`` are 1 modulo 4, so
``N2/4`` and ``N3/4`` are a quarter turn, modulo a whole turn, at every length.
``a = N1/4 = (HB1_TAPS - 1)/8`` turn is a quarter turn at 11 and 19 taps and three quarters at
15 and 23. From the shift table, ``P_0 = -a``, ``P_1 = 0``, ``P_2 = a`` and ``P_3`` is a
quarter turn, which gives:

.. list-table::
   :header-rows: 1

   * - ``HB1_TAPS``
     - ``TARGET0`` (``a``)
     - ``TARGET1`` (``a``)
     - ``TARGET2`` (quarter turn less ``a``)
   * - 11, 19
     - ``0x4000``
     - ``0x4000``
     - ``0x0000``
   * - 15, 23
     - ``0xC000``
     - ``0xC000``
     - ``0x8000``

The RTL's length of 11 takes ``0x4000``, ``0x4000`` and ``0x0000``.

Loop filter
~~~~~~~~~~~

``brc_loop_filter`` keeps a 24-bit integrator ``I_k`` (16 integer and 8 fraction bits of a
16-bit phase) and an output ``u_k`` (16-bit phase) per overlap. ``KP`` and ``KI`` are unsigned
16-bit gains in units of 2^-15. For each qualified overlap, in this order:

``I_k := I_k + round_7(e_k * KI)  (mod 2^24)``

``u_k := round_15(e_k * KP) + I_k[23:8]  (mod 2^16)``

An unqualified overlap keeps ``I_k`` and ``u_k``. Band 0 is the phase reference, and the
corrections are the running sums

``C_0 = 0``, ``C_1 = u_0``, ``C_2 = u_0 + u_1``, ``C_3 = u_0 + u_1 + u_2``  (mod 2^16)

so that a correction of band ``k+1`` does not disturb overlap ``k+1``. The spine writes
``phase_corr`` to every partition with a one-cycle ``phase_load`` in block cycle 806 of every
block, whether or not any overlap was qualified. ``UPDATE_COUNT`` counts these loads.

With the correction in place one block later, the loop is ``e(m) = E - u(m-1)`` for a
constant phase step ``E``. With ``KP`` and ``KI`` read as fractions (the register value over
2^15), the error follows ``e(m+1) = (1 - KP - KI) * e(m) + KP * e(m-1)``, which settles at zero
when ``KI > 0``, ``KP < 1`` and ``2*KP + KI < 2``, and ``u`` then settles at ``E``. With
``KI = 0`` the error settles at ``E / (1 + KP)`` instead. The default gains are zero. After the
main reset they hold every correction at zero, and after an AXI reset alone they hold each
``u_k`` at ``I_k[23:8]``.

Loop latency
~~~~~~~~~~~~

The limit is 560 cycles from the last window sample at the partition pins (block cycle 255)
to the new phase in use at the NCO's phase register. Each row is counted at the cycle in
which its result is first present.

.. list-table::
   :header-rows: 1

   * - Step
     - Block cycle
     - Cycles
   * - last window sample at the partition pins
     - 255
     -
   * - in the input register, bank written at the end of this cycle
     - 256
     - 1
   * - pass 1 (addresses in cycles 257 to 512) and pass 2 (513 to 768)
     - 768
     - 512
   * - bank read, rotation and accumulation of the last address, upper result at the pins
     - 778
     - 10
   * - landing register in the spine
     - 779
     - 1
   * - CORDIC, three operands issued in cycles 779 to 781, last result in 799
     - 799
     - 20
   * - phase error, qualification, loop filter and running sums
     - 805
     - 6
   * - ``phase_load`` and ``phase_corr`` at the partition pins
     - 806
     - 1
   * - correction register in the NCO
     - 807
     - 1
   * - phase register, new phase in use (step 806 is the first to use it)
     - 808
     - 1
   * - total against the 560-cycle limit
     -
     - 553

The margin is 7 cycles. ``UPDATE_CYCLE`` reads 808.

Configuration and commit
~~~~~~~~~~~~~~~~~~~~~~~~

Every configuration register written over AXI4-Lite reaches the logic through a shadow
register. Writing 1 to ``CTRL.COMMIT`` toggles a request bit ``req`` on ``axi_clk``. On
``clk``, an acknowledge bit ``ack`` is compared with ``req`` at the load point, the clock edge
that ends block cycle 4,095. If they differ, every shadow register loads its software register
at that edge and ``ack`` takes the value of ``req``. ``STATUS.PENDING`` is ``req XOR ack``. Each
commit therefore causes exactly one load, and a commit whose write completes at or after the
load edge waits for the next block.

The shadow registers drive the partitions' ``cfg_*`` pins and the spine's loop directly, so
the loaded values are in force from block cycle 0 of the next block. The block, its window,
both passes and its update all use one set of values.

The AXI reset is the one exception. It clears ``req`` and ``ack``, and the shadow registers
load the defaults (all zero) at every ``clk`` edge while the synchronized AXI reset is high,
starting with the first ``clk`` edge after the synchronizer's output rises. This keeps the
datapath's configuration known from power-up, at the cost of a change in mid-block.

A block in which the defaults arrive can mix the two sets, in the partitions' configuration and
in its update. The lower result of overlap ``k`` takes its target and is qualified with the
values in force when it leaves the CORDIC (block cycle 541 + ``k``). The upper result of overlap
``k`` is qualified with the values in force in block cycle 797 + ``k``, and its update uses the
gains in force in block cycle 798 + ``k``. An overlap can therefore be judged against the old
limits on one side and the defaults on the other. From the next block on, every block again
uses one set of values (the defaults until a commit loads).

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
     - 0.8889 ns (``func``), 10 ns (``shift``)
     - all but the AXI side
   * - ``axi_clk``
     - ``GCLK`` of the clock gate in ``brc_clock_div``
     - 1.7778 ns, generated with ``-edges {1 2 5}``
     - ``brc_axi_slave``, ``brc_regfile``

``brc_clock_div`` registers the input ``axi_phase`` on ``clk`` and feeds it to the enable of its
clock gate. ``axi_clk`` rises at the ``clk`` edge after the edge that samples ``axi_phase``
high. The chip drives ``axi_phase`` high in the ``clk`` cycle that starts at each rising edge
of its AXI master's clock, so the rising edges of ``axi_clk`` coincide with the master's. No
reset touches the divider, so neither reset can stop, speed up or re-phase ``axi_clk``. Paths
between ``clk`` and ``axi_clk`` are timed as one synchronous pair with no synchronizer.

In ``shift`` mode ``scan_en`` opens every clock gate, the divider's included, so every register
shifts on ``clk`` and the ``shift`` constraints define ``clk`` alone.

Clock gating
~~~~~~~~~~~~

Clock gates sit on the capture address, correlator, CORDIC, phase error, loop filter, shadow
and register-file registers, which idle most of each block, and on each bank's macro. Each
gate's enable is the logic's own enable ORed with its domain's reset, so a synchronous reset
always reaches the registers behind it. The shadow registers are one exception: their gate
opens for a load or for the AXI reset, never for the main reset. The banks are the other: a
bank's gate opens only for an access, since the macro has no reset and no state that a reset
must clear, and an edge during reset would only cost power.

Resets
------

Each reset pin goes through ``brc_reset_sync``, three flops in series on the domain's clock with
no asynchronous clear, and both edges of the reset take that path. The synchronizer's output
follows the pin at the third edge that samples the new level. The synchronized resets are
distributed as synchronous resets and registered again at every partition's ``rst_n`` pin. The
AXI slave's ready and response flops also sample ``s_axi_aresetn`` itself, so that pin is timed
against ``axi_clk`` like the other AXI inputs. No register has an asynchronous reset, since
ASAP7's scan flops have none.

.. list-table::
   :header-rows: 1

   * - Reset
     - Port
     - Domain
     - Clears
     - Keeps
     - Minimum length
   * - main
     - ``rst_n``
     - ``clk``
     - datapath, capture, correlator, block timer, CORDIC, loop filter and integrators, NCO
       accumulators and corrections, ``UPDATE_COUNT``
     - shadow registers, ``ack``, ``axi_clk`` and the AXI side
     - 128 ``clk`` cycles
   * - AXI
     - ``s_axi_aresetn``
     - ``axi_clk``
     - AXI slave, register file, ``req`` and ``ack``. Shadow registers load the defaults
     - datapath, loop, block timer and the status registers other than ``STATUS.PENDING``
     - 16 ``axi_clk`` cycles (32 ``clk`` cycles)

The main reset's length covers the three synchronizer flops, the spine and partition reset
registers, and the flush of every datapath pipeline and filter delay line. During reset the
input registers hold zero, so zeros flush the delay lines and no data register needs a reset of
its own.

Let A0 be the first ``clk`` edge that samples ``rst_n`` low. The spine's logic resets at edge
A0 + 4 and the partitions' at A0 + 5. During a main reset alone, AXI transfers complete as usual
and every configuration register and shadow register keeps its value. A load point up to
``clk`` edge A0 + 4 still loads. A commit still pending after that loads at the first load
point after the release.

Let B0 be the first ``axi_clk`` edge that samples ``s_axi_aresetn`` low. The slave's ready flops
(``AWREADY``, ``WREADY``, ``ARREADY``), ``BVALID``, ``RVALID``, ``BRESP``, ``RRESP`` and
``RDATA`` clear at every edge that samples the pin low and stay clear until the synchronizer's
output releases them. The register file resets one edge after the synchronizer's output, from
B0 + 4. No handshake on any channel therefore completes at an edge after B0 while the pin is
low. A transfer accepted at or before B0 whose response has not completed by B0 gets no
response. A write whose address and data handshake was at or before B0 has reached the register
file, which the reset then clears. After the edge R that first samples the pin high, the first
handshake completes at edge R + 4 and none earlier. During an AXI reset alone the datapath and
the loop run on with the shadow registers' defaults.

Timing after the main reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let E0 be the first ``clk`` rising edge at which ``rst_n`` is sampled high. The synchronizer
releases its output after E2, the spine's reset register after E3 and the partitions'
``rst_n`` pins are high from E3 on. Block 0 starts at the partitions' pins in the cycle after
E4. Step 0 is therefore the band sample at the top-level pins between E4 and E5, captured by
the input registers at E5.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``clk`` 0.8889 ns, ``axi_clk`` 1.7778 ns
     - ``scan_en = 0``
   * - ``shift``
     - ``clk`` 10 ns
     - ``scan_en = 1``

Scan
~~~~

Every flop is a scan flop (``SDFH``, which has ``QN`` only) swapped in after synthesis, and the
chains are stitched by placement. A partition has eight chains, ``scan_in[l]`` to
``scan_out[l]``. The top has sixteen. Top chain ``j`` runs from ``scan_in[j]`` through a spine
segment and partition ``u_band(j div 4)``'s chains ``2*(j mod 4)`` and ``2*(j mod 4) + 1`` to
``scan_out[j]``. A lockup latch sits wherever a chain passes from one clock tree to another.
The RTL declares the scan ports and ties the scan outputs low.

Size
----

The first halfband's length sets the partition's size, and the throughput does not depend on
it. The plan estimated 27,000 cells per partition and 16,000 in the spine at ``HB1_TAPS = 15``.
The first synthesis of the full RTL (``flow/synth.tcl``, ASAP7 LVT at SS, before scan and the
clock tree) counted:

.. list-table::
   :header-rows: 1

   * - ``HB1_TAPS``
     - Partition cells
     - Partition cell area (um2)
     - Flops
   * - 11
     - 42,375
     - 6,529
     - 4,230
   * - 15
     - 49,812
     - 7,619
     - 4,958
   * - 19
     - 54,168
     - 8,320
     - 5,684
   * - 23
     - 61,592
     - 9,352
     - 6,400

Every length is above the estimate, so ``HB1_TAPS`` is set to 11, the length nearest to it, and
the planned size is corrected to 42,400 cells per partition and 20,300 in the spine (about
190,000 in the block). The halfbands take most of it, because every full adder of their
carry-save trees maps to about three cells. At 11 taps the worst image of any stage within
±300 MHz is -45.2 dBc (``model/coefficients.py``) against the -44 dBc limit.

From release 1.1 on, synthesis places the full adders of every carry-save tree on the library's
full-adder cell (``FAx1``) instead of three cells each, with the RTL unchanged. The planned size
is corrected to the counts that this gives:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.0 cells
     - Release 1.1 cells
     - Release 1.1 cell area (um2)
     - Full adders on ``FAx1``
   * - ``brc_band``, without its banks
     - 42,741
     - 31,275
     - 4,565 (release 1.0: 5,895)
     - 5,296
   * - spine, without the partitions
     - 19,707
     - 19,966
     - 2,840 (release 1.0: 2,837)
     - 377

The block then holds about 145,000 synthesized cells (four partitions and the spine), against
the plan's 124,000. The partition stays 16% above the plan's 27,000 because its pre-adders and
carry-propagate adders are not carry-save trees and keep their gates. The spine's trees are
small (the loop filter's two products, 377 adders), and with them on ``FAx1`` ABC maps the logic
around them into more cells, so the spine ends 259 cells above release 1.0.

RTL freeze and outline
----------------------

The RTL was frozen at commit c4fe70c. The revised band plan (see Band plan) is an RTL change
after freeze, made for the design review's case R2-1 and for the image check that failed on the
frozen design. The freeze is declared again at the commit of that change, 69fb7af. The bank
clock gates (see Clock gating) are a second change after freeze, made for the top's power at the
workload: the eight banks' clock pins took 24.2 mW, about 21.9 mW of it while disabled. The freeze is declared again at
their commit, ba49e68. The AXI slave's reset at the pin (see Resets) is a third change after
freeze, made for the AXI4 rule that a slave drives ``RVALID`` and ``BVALID`` low during reset.
It touches the spine alone, and the freeze is declared again at its commit, 3668b33. A later
change is made as an ECO only where it is asked for as one.

The outline stays as it was fixed at freeze. The band plan revision adds a shift setting to
``brc_halfband`` and no unit. The synthesized partition went from 42,330 to 42,741 cells, most
of it a different mapping of unchanged logic, and its scan netlist and banks (6,203 and 702 um2)
fill 54.3% of the fixed core (partition run 13, floorplan). The
outline was fixed from the synthesized netlists. The partition's core holds its scan netlist
(6,164 um2 of cells) and both banks (702 um2) at 54% utilization, inside a margin of 1.08 um.
The top's spine column is as wide as the spine's cells (3,116 um2) need at 50% utilization over
the die's height, rounded up to the 0.192 um pin grid. The channel is the narrowest that the
0.192 um grid allows above 8 um, and a strip of rows along the north edge holds the band inputs'
port buffers.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Value
   * - partition outline
     - 114.936 x 115.020 um (13,220 um2)
   * - partition utilization, placed
     - 54.3%
   * - channel between the partition rows
     - 8.052 um
   * - spine column
     - 25.800 um
   * - port strip along the north edge
     - 3.510 um
   * - block outline
     - 255.672 x 241.602 um (61,771 um2)

Appendix: coefficients
----------------------

The tables are generated by ``model/coefficients.py``.

.. include:: coefficients.rst
