// Window capture into the ping-pong banks and the read timing of the correlator passes.
module brc_capture (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        block_start,   // the input register holds block cycle 0
    input  logic [11:0] sample_i,
    input  logic [11:0] sample_q,
    input  logic        sample_valid,
    output logic [7:0]  bank_address,
    output logic [31:0] bank_data,
    output logic        bank_write,
    output logic        bank0_enable,
    output logic        bank1_enable,
    output logic        read_bank,
    output logic        read,
    output logic        read_first,
    output logic        read_last,
    output logic        read_upper
);

    localparam logic [9:0] LAST_POSITION = 10'd767;

    // POSITION IN THE BLOCK
    // position_now is the block cycle of the sample in the input register, which is the
    // bank address of both the write and the two passes. The counter runs from block cycle 0
    // to the end of the second pass and then waits for the next block.
    logic [9:0] position;
    logic       counting;
    logic       block_odd;
    logic [9:0] position_now;
    logic       active;
    logic       bank_now;

    assign position_now = block_start ? '0 : position;
    assign active = (block_start || counting) && !reset;
    assign bank_now = block_start ? !block_odd : block_odd;

    logic gated_clk;

    brc_clock_gate u_gate (
        .clk         (clk),
        .enable      (active || reset),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // The first block after the reset is block 0, which writes bank 0.
    always_ff @(posedge gated_clk) begin
        if (reset) begin
            position <= '0;
            counting <= 1'b0;
            block_odd <= 1'b1;
        end else begin
            position <= position_now + 10'd1;
            counting <= position_now != LAST_POSITION;
            block_odd <= bank_now;
        end
    end

    // BANK PORT
    assign read = active && position_now[9:8] != 2'd0;
    assign read_first = read && position_now[7:0] == 8'd0;
    assign read_last = read && position_now[7:0] == 8'd255;
    assign read_upper = position_now[9];
    assign read_bank = bank_now;

    assign bank_address = position_now[7:0];
    assign bank_data = {7'd0, sample_valid, sample_q, sample_i};
    assign bank_write = active && position_now[9:8] == 2'd0;
    assign bank0_enable = active && !bank_now;
    assign bank1_enable = active && bank_now;

endmodule
