// Reset synchronizer of three flops on the domain clock, with both edges taken synchronously.
module brc_reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    output logic reset_n_out
);

    logic [2:0] stage;

    always_ff @(posedge clk) begin
        stage <= {stage[1:0], reset_n_in};
    end

    assign reset_n_out = stage[2];

endmodule
