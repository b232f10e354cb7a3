// AXI clock taken from the main clock by one clock gate that follows axi_phase.
module brc_clock_div (
    input  logic clk,
    input  logic axi_phase,
    input  logic scan_en,
    output logic axi_clk
);

    // No reset touches this register, so neither reset can stop or shift axi_clk.
    logic phase_q;

    always_ff @(posedge clk) begin
        phase_q <= axi_phase;
    end

    brc_clock_gate u_gate (
        .clk         (clk),
        .enable      (phase_q),
        .test_enable (scan_en),
        .gated_clk   (axi_clk)
    );

endmodule
