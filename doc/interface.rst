Gayageum-BRC interface
======================

This note gives what is seen at the ports and registers of ``brc_top`` and of the band
partition ``brc_band``. The arithmetic and timing behind them are in the Gayageum-BRC
specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - north
     - main clock, 1.125 GHz
   * - ``axi_phase``
     - in
     - 1
     - ``clk``
     - north
     - sampled high at the ``clk`` edge before each rising edge of the chip's AXI clock
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - main reset, active low
   * - ``s_axi_aresetn``
     - in
     - 1
     - ``axi_clk``
     - west
     - AXI reset, active low
   * - ``bandK_i``, ``bandK_q`` (K = 0 to 3)
     - in
     - 12 each
     - ``clk``
     - north
     - band K sample, two's complement
   * - ``bandK_valid``
     - in
     - 1
     - ``clk``
     - north
     - band K sample valid
   * - ``sum_data``
     - out
     - 112
     - ``clk``
     - south
     - eight 14-bit samples, sample 0 (earliest) in bits 13:0
   * - ``sum_valid``
     - out
     - 1
     - ``clk``
     - south
     - all four bands' samples of this step were valid
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 8 each
     - ``axi_clk``
     - west
     - byte address, bits 1:0 ignored
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``, ``s_axi_arvalid``, ``s_axi_rready``
     - in
     - 1 each
     - ``axi_clk``
     - west
     - AXI4-Lite handshakes
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - ``axi_clk``
     - west
     - write data and byte strobes
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``
     - out
     - 1 each
     - ``axi_clk``
     - west
     - AXI4-Lite handshakes
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2 each
     - ``axi_clk``
     - west
     - ``OKAY`` (0) or ``SLVERR`` (2)
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - west
     - read data, zero when ``s_axi_rvalid`` is low
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - north
     - scan shift enable, opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - ``clk``
     - north
     - scan chains

Band partition ports
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Description
   * - ``in_i``, ``in_q``
     - in
     - 12 each
     - north
     - band sample
   * - ``in_valid``
     - in
     - 1
     - north
     - sample valid
   * - ``clk``
     - in
     - 1
     - spine
     - main clock
   * - ``rst_n``
     - in
     - 1
     - spine
     - synchronized main reset, active low, synchronous, low for at least 128 cycles
   * - ``band_id``
     - in
     - 2
     - spine
     - static band number, tied at the top
   * - ``blk_sync``
     - in
     - 1
     - spine
     - high in block cycle 0
   * - ``cfg_nco_freq``
     - in
     - 32
     - spine
     - NCO frequency word
   * - ``cfg_nco_phase``
     - in
     - 16
     - spine
     - NCO phase offset
   * - ``cfg_tone_lower``, ``cfg_tone_upper``
     - in
     - 32 each
     - spine
     - tone frequency words of the lower and upper overlap
   * - ``phase_corr``
     - in
     - 16
     - spine
     - loop correction
   * - ``phase_load``
     - in
     - 1
     - spine
     - loads ``phase_corr``, one cycle
   * - ``out_data``
     - out
     - 104
     - spine
     - eight 13-bit samples, lane 0 in bits 12:0
   * - ``out_valid``
     - out
     - 1
     - spine
     - valid bit of the step
   * - ``tone_re``, ``tone_im``
     - out
     - 20 each
     - spine
     - tone correlation
   * - ``tone_count``
     - out
     - 9
     - spine
     - valid samples in the window
   * - ``tone_upper``
     - out
     - 1
     - spine
     - 0 for the lower tone, 1 for the upper
   * - ``tone_valid``
     - out
     - 1
     - spine
     - one-cycle qualifier of the tone result
   * - ``scan_en``
     - in
     - 1
     - spine
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - spine
     - scan chains

``tone_re``, ``tone_im``, ``tone_count`` and ``tone_upper`` hold their values between
transfers. The ``cfg_*`` inputs change only in block cycle 0, except while the AXI reset loads
the defaults. ``out_valid`` and ``tone_valid`` are low from the second cycle after ``rst_n``
falls until step 0 and the first transfer of block 0 come out.

AXI4-Lite slave
---------------

The slave serves one write and one read at a time, and the two channels are independent.

* Write. When ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high, the slave raises
  ``s_axi_awready`` and ``s_axi_wready`` together for one cycle and the register is written at
  that edge. ``s_axi_bvalid`` rises in the next cycle and stays high until ``s_axi_bready``. No
  new write is accepted while ``s_axi_bvalid`` is high. An address without data, or data
  without an address, waits.
* Read. When ``s_axi_arvalid`` is high, the slave raises ``s_axi_arready`` for one cycle and
  samples the register at that edge. ``s_axi_rvalid`` rises in the next cycle with the data and
  stays high until ``s_axi_rready``. No new read is accepted while ``s_axi_rvalid`` is high.
* The ready outputs are registered. A ready output rises only after an edge that samples its
  valid high (for writes, both valids). With the slave idle, a handshake completes at the second
  ``axi_clk`` edge after the valid rises. A request that waits for its channel's response
  completes at the first ``axi_clk`` edge after the response handshake, or at the second after
  its valid rises if that is later.
* After the ``axi_clk`` edge that first samples ``s_axi_aresetn`` high, the first handshake
  completes at the fourth ``axi_clk`` edge, and none earlier.
* Byte lanes whose ``s_axi_wstrb`` bit is low keep their value.
* An address outside the map gets ``SLVERR`` for reads and writes. A read returns zero and a
  write changes nothing. A write to a read-only register gets ``OKAY`` and changes nothing.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write and read of one register at the same edge
     - the read returns the value from before the write
   * - write of a configuration register and the shadow load at the same ``clk`` edge
     - the shadow takes the value from before the write
   * - ``CTRL.COMMIT`` written at or after the load edge of a block
     - loads at the next block's load edge
   * - two commits before one load edge
     - the first toggles ``req``, the second toggles it back, and no load happens. Software
       must wait for ``STATUS.PENDING`` to clear before it commits again
   * - read of a status register at the edge on which hardware updates it
     - the read returns the value from before the update
   * - main reset during a transfer
     - the transfer completes. With A0 the first ``clk`` edge that samples ``rst_n`` low, a read
       of a status register that the main reset clears returns the old value if its handshake is
       at edge A0 + 4 or earlier, and the reset value from A0 + 5 on
   * - AXI reset during a transfer
     - with B0 the first ``axi_clk`` edge that samples ``s_axi_aresetn`` low, the ready outputs,
       ``s_axi_bvalid`` and ``s_axi_rvalid`` are low from B0 until the slave leaves reset, and no
       handshake on any channel completes at an edge after B0 while the pin is low. A transfer
       accepted at or before B0 whose response has not completed by B0 gets no response. A
       write accepted at or before B0 has reached its register, which the AXI reset then
       clears

Register map
------------

Every register is 32 bits. Unused bits read zero and ignore writes. Configuration registers
(C) read back the software value, not the shadow, and reset to zero on the AXI reset. Status
registers (S) are read-only.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Kind
     - Bits
     - Description
   * - 0x00
     - ``CTRL``
     - C
     - 0 ``COMMIT``
     - writing 1 toggles ``req`` to request a shadow load. Reads 0
   * - 0x04
     - ``STATUS``
     - S
     - 0 ``PENDING``, 3:1 ``SKIPPED``
     - ``PENDING`` is ``req XOR ack``. ``SKIPPED[k]`` is set when overlap ``k`` was not
       qualified in the last update. Cleared by the main reset
   * - 0x08
     - ``UPDATE_COUNT``
     - S
     - 31:0
     - phase loads since the main reset, wraps
   * - 0x0C
     - ``UPDATE_CYCLE``
     - S
     - 11:0
     - block cycle in which the last update reached the NCO phase registers (808), zero
       before the first
   * - 0x10
     - ``GAIN``
     - C
     - 15:0 ``KP``, 31:16 ``KI``
     - loop gains in units of 2^-15
   * - 0x14
     - ``LIMIT_COUNT``
     - C
     - 8:0
     - least tone count of a qualified overlap
   * - 0x18
     - ``LIMIT_MAG``
     - C
     - 23:0
     - least CORDIC magnitude of a qualified overlap
   * - 0x20, 0x24, 0x28
     - ``TARGET0`` to ``TARGET2``
     - C
     - 15:0
     - phase target of overlap 0 to 2
   * - 0x30, 0x34, 0x38
     - ``ERROR0`` to ``ERROR2``
     - S
     - 15:0
     - last phase error ``e_k`` of each overlap, also when not qualified
   * - 0x44, 0x48, 0x4C
     - ``CORR1`` to ``CORR3``
     - S
     - 15:0
     - correction ``C_1`` to ``C_3`` written at the last update
   * - 0x80 + 16K
     - ``NCO_FREQ`` of band K
     - C
     - 31:0
     - NCO frequency word
   * - 0x84 + 16K
     - ``NCO_PHASE`` of band K
     - C
     - 15:0
     - NCO phase offset
   * - 0x88 + 16K
     - ``TONE_LOWER`` of band K
     - C
     - 31:0
     - lower tone frequency word
   * - 0x8C + 16K
     - ``TONE_UPPER`` of band K
     - C
     - 31:0
     - upper tone frequency word

Status registers ``STATUS.SKIPPED``, ``UPDATE_COUNT``, ``UPDATE_CYCLE``, ``ERROR`` and ``CORR``
are cleared by the main reset and change at the edge that issues ``phase_load``. Every other
offset from 0x00 to 0xFC that is not listed is outside the map.
