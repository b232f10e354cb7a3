AXI reset at the pin
====================

The AXI4 reset rule (AMBA AXI4, A3.1.2) has a slave drive ``RVALID`` and ``BVALID`` low during
reset, and the integration notes promise that no AXI handshake completes while
``s_axi_aresetn`` is low. Release 1.2 broke both. Let B0 be the first ``axi_clk`` edge that
samples the pin low. The slave took its reset from the synchronizer's output alone, which
follows the pin three edges later, so ``s_axi_bvalid`` and ``s_axi_rvalid`` stayed high after
B0, B0+1 and B0+2. A master that raised ``BREADY`` and ``RREADY`` during reset, as A3.1.2
allows, completed both responses at B0+1 with the pin low.

The change
----------

``brc_axi_slave`` clears its ready flops, ``BVALID``, ``RVALID``, both response codes and
``RDATA`` at every edge that samples the pin low or sees the synchronized reset high (commit
3668b33, an RTL change after freeze at the top alone). The release through the synchronizer
and the register file's reset at B0+4 are unchanged, so the first handshake after the edge R
that samples the pin high is still at R+4.

Because those flops now sample the pin itself, ``s_axi_aresetn`` is timed against ``axi_clk``
like the other AXI inputs (890 ps outside, 0 ps minimum) and has lost its maximum delay and
hold exceptions (commit d01c2d1). Early sign-off on the top's synthesized netlist counts six
exceptions on four endpoints, where the same six covered eight before, and sign-off's crossing check on that
netlist passed with ``rst_n`` alone under the reset scheme.

Testbench
---------

``+test=axi_reset_sweep`` gained a write and a read that wait for ``BREADY`` and ``RREADY``
when the pin falls, at both ``clk`` offsets of an ``axi_clk`` period, once with both readies
held low through the reset and once with them raised after B0. The monitor now expects the
readies and both valids low from B0 and fails any handshake after B0 while the pin is low.

.. list-table::
   :header-rows: 1

   * - Slave
     - ``axi_reset_sweep``
     - ``reset_axi``
     - Other ten runs
   * - release 1.2 (c122504)
     - BENCH FAIL (162 errors)
     - BENCH FAIL (3 errors)
     - BENCH PASS
   * - 3668b33
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS

Lines from the failing sweep on the release 1.2 slave::

   ERROR cycle 4597: bvalid 1 rvalid 1 after the AXI reset was sampled at edge 4597
   ERROR cycle 891: AXI handshake completed after the AXI reset was sampled (aw 1 w 1 ar 0 b 0 r 0)

On 3668b33 sign-off's ``coverage`` and ``mutants`` passed at the top, and the three survivors
are the ones that the testbench notes show equivalent. The draw placed no mutant in the new
clear, so four hand-made copies of the slave were run instead (clear from the pin alone, the
write or the read channel without the pin, ``RDATA`` not cleared), and each failed the sweep.
A slave that stops clearing ``BRESP`` or ``RRESP`` passes every run, since the interface gives
no response code while a valid is low. The testbench notes list it under Not checked.

Layout
------

The change touches the spine alone, so the partition was rebuilt unchanged (partition runs 34
to 37 repeat run 33). The top's first build with it stopped at its setup floor on a clock gate
enable, which the ECO rounds now buffer, and the working copy's top run 44 passed sign-off of
layout and timing with the pin timed as an AXI input (record release_1_3). On top run 44 the
bench, including the new passes of ``axi_reset_sweep``, passed on the RTL, the synthesized
netlist and the final netlist (sign-off ``bench`` and ``gatesim``).

