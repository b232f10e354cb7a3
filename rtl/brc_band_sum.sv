// Sum of the four bands' output samples, saturated to 14 bits.
module brc_band_sum (
    input  logic         clk,
    input  logic         reset,
    input  logic [103:0] band0_data,
    input  logic         band0_valid,
    input  logic [103:0] band1_data,
    input  logic         band1_valid,
    input  logic [103:0] band2_data,
    input  logic         band2_valid,
    input  logic [103:0] band3_data,
    input  logic         band3_valid,
    output logic [111:0] sum_data,
    output logic         sum_valid
);

    localparam logic signed [14:0] SUM_MAX = 15'sd8191;
    localparam logic signed [14:0] SUM_MIN = -15'sd8191;

    // LANDING REGISTERS
    // One set beside each partition's pins, so that each can be placed by its own name.
    logic [103:0] land_data_b0;
    logic [103:0] land_data_b1;
    logic [103:0] land_data_b2;
    logic [103:0] land_data_b3;
    logic         land_valid_b0;
    logic         land_valid_b1;
    logic         land_valid_b2;
    logic         land_valid_b3;

    always_ff @(posedge clk) begin
        land_data_b0 <= band0_data;
        land_data_b1 <= band1_data;
        land_data_b2 <= band2_data;
        land_data_b3 <= band3_data;
        land_valid_b0 <= band0_valid;
        land_valid_b1 <= band1_valid;
        land_valid_b2 <= band2_valid;
        land_valid_b3 <= band3_valid;
    end

    // PAIR SUMS
    logic [111:0] pair_low;   // bands 0 and 1
    logic [111:0] pair_high;  // bands 2 and 3
    logic         pair_valid;

    always_ff @(posedge clk) begin
        pair_valid <= land_valid_b0 && land_valid_b1 && land_valid_b2 && land_valid_b3;
    end

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
        logic signed [12:0] sample_b0;
        logic signed [12:0] sample_b1;
        logic signed [12:0] sample_b2;
        logic signed [12:0] sample_b3;
        logic signed [13:0] sum_low;
        logic signed [13:0] sum_high;
        logic signed [14:0] total;
        logic signed [13:0] clamped;

        assign sample_b0 = land_data_b0[13*lane +: 13];
        assign sample_b1 = land_data_b1[13*lane +: 13];
        assign sample_b2 = land_data_b2[13*lane +: 13];
        assign sample_b3 = land_data_b3[13*lane +: 13];
        assign sum_low = 14'(sample_b0) + 14'(sample_b1);
        assign sum_high = 14'(sample_b2) + 14'(sample_b3);

        always_ff @(posedge clk) begin
            pair_low[14*lane +: 14] <= sum_low;
            pair_high[14*lane +: 14] <= sum_high;
        end

        // FINAL SUM AND SATURATION
        assign total = 15'(signed'(pair_low[14*lane +: 14])) + 15'(signed'(pair_high[14*lane +: 14]));

        assign clamped = total > SUM_MAX ? 14'(SUM_MAX) : total < SUM_MIN ? 14'(SUM_MIN) : total[13:0];

        always_ff @(posedge clk) begin
            sum_data[14*lane +: 14] <= clamped;
        end
    end

    always_ff @(posedge clk) begin
        sum_valid <= pair_valid && !reset;
    end

endmodule
