// Block cycle counter that starts every block with blk_sync.
module brc_block_timer (
    input  logic clk,
    input  logic reset,
    output logic blk_sync,
    output logic block_last,
    output logic update_issue
);

    localparam logic [11:0] LAST_CYCLE = 12'd4095;
    localparam logic [11:0] ISSUE_CYCLE = 12'd805;

    // The counter holds the block cycle of the sample at the partitions' pins. It rests at the
    // last cycle during reset, so that the first cycle after the release starts block 0. That
    // resting cycle ends no block, so it is not a load point.
    logic [11:0] block_cycle;
    logic        started;

    always_ff @(posedge clk) begin
        if (reset) begin
            block_cycle <= LAST_CYCLE;
            blk_sync <= 1'b0;
            started <= 1'b0;
        end else begin
            block_cycle <= block_cycle + 12'd1;
            blk_sync <= block_cycle == LAST_CYCLE;
            started <= 1'b1;
        end
    end

    // STROBES
    assign block_last = started && block_cycle == LAST_CYCLE;
    assign update_issue = started && block_cycle == ISSUE_CYCLE;

endmodule
