// Output register of the eight interpolated samples at the spine-facing pins.
module brc_band_output (
    input  logic         clk,
    input  logic         reset,
    input  logic [103:0] in_data,
    input  logic         in_valid,
    output logic [103:0] out_data,
    output logic         out_valid
);

    always_ff @(posedge clk) begin
        out_data <= in_data;
    end

    always_ff @(posedge clk) begin
        if (reset)
            out_valid <= 1'b0;
        else
            out_valid <= in_valid;
    end

endmodule
