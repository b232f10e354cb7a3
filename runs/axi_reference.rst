AXI port delays against a generated clock
=========================================

The AXI ports are timed against ``axi_clk``, which is generated at the divider's clock gate. We
checked how OpenSTA counts an input delay on such a clock before choosing the reference. The
netlist had the port clock, four BUFx2 to an ICGx1 clock gate, five BUFx2 after the gate to two
AXI registers, an input port into one register and an output port from the other, timed at the
fast corner with ``axi_clk`` generated at the gate's ``GCLK`` with ``-edges {1 2 5}``.

With ``-clock axi_clk`` alone and the clocks propagated, the input's arrival starts at the
gate's output, not at the register::

     0.0    0.0   clock axi_clk (rise edge)
    48.0   48.0   clock network delay (propagated)
     0.0   48.0 v input external delay
   ...
   100.2 ^ axi_in_reg/CLK (DFFHQNx1_ASAP7_75t_L)
   -49.8   slack (VIOLATED)

So a 0 ps minimum input delay needs about 50 ps of data path here, and the output's minimum
requirement also counts from the gate (48.0 ps).

With the delays from ``at_mean_arrival axi_clk`` (tree built, so ``clock_tree_built`` set), the
reference pin is ``axi_in_reg/CLK`` and ``mean_clock_arrival axi_clk`` is 98.3 ps. Input and
output delays then count from the register's own clock edge::

     0.0   48.0 ^ u_icg/GCLK (ICGx1_ASAP7_75t_R)
     8.8  105.1 v din/Y (BUFx2_ASAP7_75t_L)
   ...
    -1.5   slack (VIOLATED)      (hold, the register's own hold time against a BUFx2)
   873.0   slack (MET)           (setup, 890 ps outside)
    96.4   output external delay reference (min), against 48.0 without the reference pin

Decision: the AXI ports keep ``at_mean_arrival axi_clk`` with 890 ps maximum and 0 ps minimum, in
and out. The chip must clock its AXI master in step with the block's AXI registers, which is the
paragraph on AXI4-Lite timing in the port budget document.

Unchecked: the block's own insertion delay from ``clk`` to the AXI registers, which comes with
the clock tree.
