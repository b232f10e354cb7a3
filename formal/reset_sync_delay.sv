// Property of the reset synchronizer: its output is its input three clock edges earlier.
module reset_sync_delay (
    input logic clk,
    input logic reset_n_in
);

    logic reset_n_out;
    logic [2:0] history;
    logic [1:0] seen;

    brc_reset_sync u_sync (
        .clk         (clk),
        .reset_n_in  (reset_n_in),
        .reset_n_out (reset_n_out)
    );

    initial seen = '0;

    always_ff @(posedge clk) begin
        history <= {history[1:0], reset_n_in};
        if (seen != 2'd3)
            seen <= seen + 2'd1;
    end

    // From the third edge on, the output is the pin's value at the edge three edges back, so a
    // change that the first flop takes one edge early or late moves the output by one cycle only.
    always_comb begin
        if (seen == 2'd3)
            assert (reset_n_out == history[2]);
    end

endmodule
