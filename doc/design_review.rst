Design review
=============

The plan was reviewed against the requirements before design work started, and again by a
second reading of the plan. Each finding was worked through a concrete case. The table keeps
the failing case, its severity, the fix that is now in the specification, and the test or run
that covers it. Test runs are named as the testbench's plusargs (``+case=NAME`` or
``+test=NAME``).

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
     - Ready and response-valid flops clear at the first edge that sees the synchronized reset,
       the rest of the slave one edge later.
     - ``+test=axi_reset_sweep``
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
       band 1 places a spur at 2225 MHz. The model measures it at -4.6 dBc, and the bit-exact
       RTL has the same spur.
     - serious
     - Open. The fix moves the band plan: band spacing below twice the first halfband's
       passband edge, and a rotation of each band to its final centre after the third halfband,
       which needs complex outputs from HB3 and eight rotations per cycle per band. That
       changes the architecture and the partition's size, so it waits for its own review. The
       image limit is stated for the central ±300 MHz of each band only.
     - ``model/check_images.py``, overlap check, a listed miss
   * - R2-2
     - An asynchronous clear in the reset synchronizers drove ordinary D inputs and the
       clock-gate enables straight from the pin, so a reset falling just before an edge could
       miss the ready flops or leave a runt pulse on a gated clock.
     - serious
     - Handled in the specification from the start: both edges of each reset pass three flops
       with no asynchronous clear, and the latency is counted in the minimum reset length.
     - ``+test=axi_reset_sweep``, and sign-off's crossing check on the final netlist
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
