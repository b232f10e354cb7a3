// Capture bank of 256 words of 32 bits, clocked only while enabled.
module brc_bank (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [7:0]  addr_in,
    input  logic [31:0] wd_in,
    output logic [31:0] rd_out
);

    logic ram_clk;

    // CLOCK GATE
    // The enable is not ORed with reset, as the other gates' are: the macro has no state to clear.
    brc_clock_gate u_gate (
        .clk         (clk),
        .enable      (ce_in),
        .test_enable (scan_en),
        .gated_clk   (ram_clk)
    );

    fakeram7_256x32 u_ram (
        .clk     (ram_clk),
        .ce_in   (ce_in),
        .we_in   (we_in),
        .addr_in (addr_in),
        .wd_in   (wd_in),
        .rd_out  (rd_out)
    );

endmodule
