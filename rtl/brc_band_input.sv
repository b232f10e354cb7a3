// Band input register at the north pins.
module brc_band_input (
    input  logic               clk,
    input  logic               enable,     // out of reset and from step 0 on
    input  logic [11:0]        in_i,
    input  logic [11:0]        in_q,
    input  logic               in_valid,
    output logic signed [11:0] sample_i,
    output logic signed [11:0] sample_q,
    output logic               sample_valid
);

    // The pins go straight to the flops, and a sample that is not used reads as zero after them.
    logic [11:0] pin_i;
    logic [11:0] pin_q;
    logic        pin_valid;

    always_ff @(posedge clk) begin
        pin_i <= in_i;
        pin_q <= in_q;
        pin_valid <= in_valid;
    end

    assign sample_valid = pin_valid && enable;
    assign sample_i = sample_valid ? pin_i : '0;
    assign sample_q = sample_valid ? pin_q : '0;

endmodule
