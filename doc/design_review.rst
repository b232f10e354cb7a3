Design review
=============

The plan was reviewed against the requirements before design work started, again by a second
reading of the plan, and once more after its band plan was revised. Each finding was worked
through a concrete case. The table keeps the failing case, its severity, the fix that is now in
the specification, and the test or run that covers it. Test runs are named as the testbench's
plusargs (``+case=NAME`` or ``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - The divider's phase was set by the release of ``rst_n``. With the chip's AXI master on
       the opposite parity an AXI input arrived 1.1 ps after the capture edge, about -53 ps of
       slack, while sign-off with a fixed ``-edges`` passed.
     - serious
     - New input ``axi_phase`` from the chip's divider, registered once and fed to the clock
       gate's enable. The divider has no reset.
     - ``+case=reset_both`` (AXI master on its own divided clock, ``rst_n`` released on both
       parities), every transfer checked
   * - DR-2
     - A band 1 tone at +300 MHz left an HB2 image at 4237.5 MHz at -12 dBc with a 7-tap HB2,
       and a band 3 tone an HB3 image at 262.5 MHz at -9 dBc with a 15-tap HB3.
     - serious
     - HB2 has ``2*HB1_TAPS + 1`` taps and HB3 ``4*HB1_TAPS + 3``, with one image limit
       (-44 dBc for tones within ±300 MHz of a band centre) that every permitted length meets.
     - ``model/check_images.py`` (image figures) and ``+case=tones`` (RTL equal to the model)
   * - DR-3
     - A synchronous reset cannot clear a register behind a closed clock gate, so the loop
       integrator kept its value through a reset and the first update after it added it.
     - serious
     - Each domain's synchronized reset is ORed into every clock-gate enable of that domain.
     - ``+case=reset_main`` (main reset in mid-traffic with a nonzero integrator), gate-level
       runs from random starts in sign-off
   * - DR-4
     - With valid-enabled stages, one low ``in_valid`` left its band one sample behind for good
       and inverted its HB1 shift.
     - serious
     - The datapath advances every cycle. An invalid sample enters as zero with its valid bit
       beside it, and every shift index counts steps from ``blk_sync``.
     - ``+case=drops`` (one, two and three dropped samples of one band mid-block)
   * - DR-5
     - ``s_axi_aresetn`` falling just after an edge left a registered ready high, so a write
       completed while the slave reset and was lost.
     - moderate
     - Ready and response flops clear at every edge that samples ``s_axi_aresetn`` low and stay
       clear through the synchronized reset, and the register file resets one edge after the
       synchronizer's output, so no handshake completes after the first edge that samples the
       pin low.
     - ``+test=axi_reset_sweep`` (with responses waiting at the reset)
   * - DR-6
     - Gains and targets were read live, so a write during an update split the overlaps
       between old and new values, and two-transfer register pairs straddled a block.
     - moderate
     - Every configuration register goes through a shadow register loaded by a commit at the
       block boundary. ``STATUS.PENDING`` shows a commit still waiting.
     - ``+case=commit``
   * - DR-7
     - A window with no valid samples gave a correlation of zero, whose CORDIC angle applied a
       large wrong step every block.
     - moderate
     - The bank stores the valid bit, the correlator counts valid samples, and an overlap below
       its count or magnitude limit gets no update and is flagged.
     - ``+case=missing``
   * - DR-8
     - The main reset held the divider, which stopped or sped up ``axi_clk``.
     - moderate
     - The divider follows ``axi_phase`` and no reset touches it. AXI behaviour during a main
       reset alone is specified.
     - ``+case=reset_main`` (main reset alone in mid-AXI-traffic)
   * - DR-9
     - ASAP7's M1 and M2 followpins and M6 are all horizontal, so an M6 and M7 top grid could
       not reach any spine cell.
     - moderate
     - The top has its own M1 and M2 followpins and vertical M5 straps in the spine and
       channels, joined to M6 and M7.
     - ``check_power_grid`` in the flow's power-grid stage at both levels
   * - DR-10
     - The latency table stopped at the correction register and left out the phase adder.
     - minor
     - The point of use is the NCO's phase register, and the table counts it.
     - ``+case=workload`` (``FIGURE loop_latency_cycles``)

Second reading
--------------

A second reading of the plan worked five more cases. Each was turned into a test or a check and
run on the design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R2-1
     - The band centres are 1.125 GHz apart, exactly one input sample rate, so neighbouring
       bands share no alias-free region. A 1.1 GHz input lies at +537.5 MHz in band 0 and at
       -587.5 MHz in band 1, where it aliases to +537.5 MHz. Both halfband chains pass it, and
       band 1 places a spur at 2225 MHz. The model's overlap check measures it at -4.8 dBc, and
       the bit-exact RTL has the same spur.
     - serious
     - The revised band plan. A stage's shift may be none, so the centres move to
       ``(band + 1)*Fs/16``, 562.5 MHz apart (0.5625, 1.125, 1.6875 and 2.25 GHz). Neighbouring
       passbands overlap by 37.5 MHz and cover 262.5 MHz to 2.55 GHz, and the image limit holds
       over that span for inputs inside a stated mask. It was reviewed in turn (below).
     - ``model/check_images.py``, the masked image sweep
   * - R2-2
     - An asynchronous clear in the reset synchronizers drove ordinary D inputs and the
       clock-gate enables straight from the pin, so a reset falling just before an edge could
       miss the ready flops or leave a runt pulse on a gated clock.
     - serious
     - Handled in the specification from the start: both edges of each reset pass three flops
       with no asynchronous clear, and the latency is counted in the minimum reset length. The
       AXI slave's ready and response flops also sample ``s_axi_aresetn`` directly, and the pin
       is timed against ``axi_clk`` like the other AXI inputs, so those flops meet setup and hold.
     - ``+test=axi_reset_sweep``, and sign-off's crossing and timing checks on the final netlist
   * - R2-3
     - The shadow registers had no defined reset behaviour, so a main reset could clear them or
       copy a half-written configuration, and an AXI reset left the datapath on the old values.
     - moderate
     - Handled: the main reset neither clears the shadows nor opens their gates, and the AXI
       reset loads their defaults.
     - ``+case=reset_main``, ``+case=reset_axi``
   * - R2-4
     - A pending bit set and cleared across ``axi_clk`` and ``clk`` could miss ``blk_sync`` for
       good, or load twice for one commit.
     - moderate
     - Handled: a request toggle on ``axi_clk`` and an acknowledge toggle on ``clk`` that the
       load updates, with both values defined after each reset.
     - ``+case=commit``, ``+case=reset_both`` (both clock parities)
   * - R2-5
     - AXI port delays given with ``-clock axi_clk`` alone count from the clock gate's output,
       so a 0 ps minimum input delay passed hold with the gate's latency of margin that the
       chip does not have.
     - moderate
     - Fixed in the constraints: the AXI delays use ``at_mean_arrival axi_clk``, which counts
       from the AXI registers' own mean clock arrival. The budget document says what the chip
       must match.
     - ``runs/axi_reference.rst`` (the case reproduced on a small netlist), sign-off timing
       after the clock tree

Band plan revision
------------------

The revised band plan was reviewed against the requirements on the plan, before the RTL change.
Each finding has a concrete case, and its fix is in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R3-1
     - A 900 MHz tone reaches band 0 at +337.5 MHz, where HB1 rejects only 31.4 dB, so the
       -44 dBc image limit holds only if band 0's input is at least 12.6 dB below band 1's.
       Nothing stated what the front end must deliver outside each band's passband.
     - serious
     - The specification gives the input mask by offset from the band centre, states the image
       limit for inputs inside it, and gives the mask at every ``HB1_TAPS`` to show how a
       longer HB1 relaxes it.
     - ``model/check_images.py``, the masked image sweep (tones across the covered span and at
       both ends of every overlap), and one input outside the mask showing its image
   * - R3-2
     - Bands 1 to 3 move to 1.125, 1.6875 and 2.25 GHz, so the front end's LOs must move. The
       covered span ends at 2.55 GHz instead of reaching toward 4.5 GHz, and a 3.0 GHz tone is
       no longer covered. A shift of none is not the fixed quarter-rate shift of the
       requirements.
     - serious (interface)
     - The specification and the integration notes state the departure and its reason, the LO
       frequencies, the overlap widths and the span, for the chip team to confirm.
     - A model run with each band at its new LO, tones at both ends of the span and one at
       3.0 GHz, the last outside it
   * - R3-3
     - An eighth-rate rotation between HB2 and HB3 needs ``1/sqrt(2)`` on two lanes, about 1,500
       to 2,000 cells per partition in a fixed outline, and at least six more fraction bits.
     - minor
     - ``brc_halfband`` gets a shift setting of none. Band 1 uses (none, ``-j``, ``+j``) and
       band 3 (none, none, ``+j``). The overlap phase targets are derived again.
     - The masked image sweep of R3-1, and a testbench case in which the loop aligns all four
       bands from a large initial phase error
   * - R3-4
     - With the reference tones at ``(2k + 3)*Fs/32`` every band sees each tone at an odd
       multiple of 64 bins of its 256-sample window, so one overlap's tone falls on the
       frequency at which a neighbour measures another. With 40 dB of leakage this gives up to
       0.57 degrees of phase error.
     - minor
     - The tones sit ``k + 1`` bins of 4.39453125 MHz above the overlap centres (848.14453125,
       1415.0390625 and 1981.93359375 MHz), on different bins in every band.
     - A model run with all three tones and 40 dB of leakage, its phase errors compared with
       those of single-tone runs

Bank clock gates
----------------

The plan for release 1.2's bank clock gates was reviewed against the requirements and the
released design (RTL, flow scripts and Liberty views) before the RTL change. The enable's
cycle (first block after reset, bank swap, reset in mid-window), its setup at SS, the read data
path and the power arithmetic held. Runs are those of the ``make signoff`` that release 1.2
names (partition run 33, top run 39).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - B1
     - The bank's ``clk`` pin is 25 fF. An ``ICGx2`` driving it alone gives 88 to 174 ps of
       slew at TT and 81 to 88 ps of delay at SS, and nothing repairs it, so every bank input
       would need about 115 ps of hold delay at FF.
     - serious
     - The gate's ``CLK`` takes release 1.1's bank buffer input (the leaf buffer's input net),
       and the bank keeps its own clock buffer behind the gate.
     - Sign-off's clock-pin slew at TT on the partition, and the bank pins' hold at FF in the
       run record
   * - B2
     - The clock-tree step took every macro's clock pin off its net, which left the gate
       driving nothing, so the builder never saw the bank and the step stopped.
     - serious
     - Where a clock gate drives a macro's clock net, the step takes the gate's ``CLK`` off and
       puts it back, and gate, buffer and pin stay connected.
     - The partition's tree built to the end, with each bank's pin reached through its gate in
       the final netlist (sign-off's equivalence), and the banks' clock power in sign-off's
       figures
   * - B3
     - With the gate's enable or test enable held high the macro is clocked every cycle, and
       ``ce_in`` still guards every access, so both mutants pass the testbench. Test enable held
       low passes too, since the testbench holds ``scan_en`` low.
     - minor
     - None in the design. The testbench is unchanged for this release, and each survivor is
       listed in the testbench notes with the reason that it is equivalent at the ports.
     - Sign-off's mutants
   * - B4
     - The scan-shift bad input opened the test enable of the first clock gate by name. A bank
       gate sorts first and clocks no scan flop, so the broken netlist would pass.
     - minor
     - The bad input opens the first gate by name whose ``GCLK`` reaches a scan flop.
     - The bad input, seen to fail again (own checks on bad inputs)
   * - B5
     - The specification's clock gating section did not name the banks or the bank gate's
       reset rule.
     - minor
     - The section names the banks and states that the bank gate's enable is not ORed with
       reset, because the macro has no state to clear. Capture and banks says when each
       bank's clock runs.
     - The specification
   * - B6
     - The workload runs seven blocks, bank 0 open in four windows and bank 1 in three, so the
       saving is 5.43 mW a partition and the top is expected near 138.6 mW, not 5.5 mW.
     - minor
     - The expected figures are 5.43 mW a partition and about 21.7 mW at the top.
     - Sign-off's power at the workload, by group and by bank, in the run record
