// Tone correlator that reads the captured window twice, for the lower and the upper tone.
module brc_correlator (
    input  logic               clk,
    input  logic               reset,
    input  logic               scan_en,
    input  logic               block_start,
    input  logic [31:0]        phase,          // NCO phase register
    input  logic [31:0]        frequency,      // NCO frequency word
    input  logic [31:0]        cfg_tone_lower,
    input  logic [31:0]        cfg_tone_upper,
    input  logic [24:0]        bank0_word,
    input  logic [24:0]        bank1_word,
    input  logic               read_bank,
    input  logic               read,
    input  logic               read_first,
    input  logic               read_last,
    input  logic               read_upper,
    output logic signed [19:0] tone_re,
    output logic signed [19:0] tone_im,
    output logic [8:0]         tone_count,
    output logic               tone_upper,
    output logic               tone_valid
);

    // READ TIMING
    // Each flag follows the bank address of its pass, delayed by the pipe index in cycles.
    logic [5:1] read_pipe;
    logic [5:1] first_pipe;
    logic [9:1] last_pipe;
    logic [6:1] upper_pipe;
    logic       bank_pipe;
    logic       start_pipe;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_pipe <= '0;
            first_pipe <= '0;
            last_pipe <= '0;
            upper_pipe <= '0;
            bank_pipe <= 1'b0;
            start_pipe <= 1'b0;
        end else begin
            read_pipe <= {read_pipe[4:1], read};
            first_pipe <= {first_pipe[4:1], read_first};
            last_pipe <= {last_pipe[8:1], read_last};
            upper_pipe <= {upper_pipe[5:1], read_upper};
            bank_pipe <= read_bank;
            start_pipe <= block_start;
        end
    end

    // CLOCK GATES
    logic config_clk;
    logic origin_clk;
    logic step_clk;
    logic pipe_clk;
    logic hold_clk;
    logic result_clk;

    brc_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (block_start || reset),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    brc_clock_gate u_origin_gate (
        .clk         (clk),
        .enable      (start_pipe || reset),
        .test_enable (scan_en),
        .gated_clk   (origin_clk)
    );

    brc_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (first_pipe[1] || reset),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    brc_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      ((|read_pipe) || reset),
        .test_enable (scan_en),
        .gated_clk   (pipe_clk)
    );

    brc_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (last_pipe[6] || reset),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    brc_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (last_pipe[9] || reset),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    // REFERENCE OSCILLATOR
    // The tone words are taken in block cycle 1, which holds the values of block cycle 0.
    logic [31:0] tone_lower_word;
    logic [31:0] tone_upper_word;
    logic [31:0] origin;
    logic [31:0] step;
    logic [31:0] theta;

    always_ff @(posedge config_clk) begin
        tone_lower_word <= cfg_tone_lower;
        tone_upper_word <= cfg_tone_upper;
    end

    always_ff @(posedge origin_clk) begin
        origin <= phase;
    end

    always_ff @(posedge step_clk) begin
        step <= frequency - (upper_pipe[1] ? tone_upper_word : tone_lower_word);
    end

    always_ff @(posedge pipe_clk) begin
        if (first_pipe[1])
            theta <= origin;
        else
            theta <= theta + step;
    end

    // BANK WORD
    logic signed [11:0] word_i;
    logic signed [11:0] word_q;
    logic [5:2]         valid_pipe;

    always_ff @(posedge pipe_clk) begin
        if (bank_pipe)
            {valid_pipe[2], word_q, word_i} <= bank1_word;
        else
            {valid_pipe[2], word_q, word_i} <= bank0_word;
        valid_pipe[5:3] <= valid_pipe[4:2];
    end

    // PRODUCTS AND ACCUMULATORS
    // An invalid sample is stored as zero, so its products add nothing.
    logic signed [24:0] rotated_re;
    logic signed [24:0] rotated_im;
    logic signed [24:0] product_re;
    logic signed [24:0] product_im;
    logic signed [32:0] sum_re;
    logic signed [32:0] sum_im;
    logic [8:0]         count;

    brc_rotator #(
        .ADDEND (0),
        .SHIFT  (0),
        .WIDTH  (25)
    ) u_rotator (
        .clk    (pipe_clk),
        .index  (theta[31:22]),
        .in_i   (word_i),
        .in_q   (word_q),
        .out_re (rotated_re),
        .out_im (rotated_im)
    );

    always_ff @(posedge pipe_clk) begin
        product_re <= rotated_re;
        product_im <= rotated_im;
    end

    always_ff @(posedge pipe_clk) begin
        if (reset) begin
            sum_re <= '0;
            sum_im <= '0;
            count <= '0;
        end else if (first_pipe[5]) begin
            sum_re <= 33'(product_re);
            sum_im <= 33'(product_im);
            count <= 9'(valid_pipe[5]);
        end else begin
            sum_re <= sum_re + 33'(product_re);
            sum_im <= sum_im + 33'(product_im);
            count <= count + 9'(valid_pipe[5]);
        end
    end

    // PASS RESULT
    // The accumulators start the next pass at once, so the rounded sums wait in the hold
    // registers until the transfer.
    logic signed [19:0] hold_re;
    logic signed [19:0] hold_im;
    logic [8:0]         hold_count;
    logic               hold_upper;

    always_ff @(posedge hold_clk) begin
        if (reset) begin
            hold_re <= '0;
            hold_im <= '0;
            hold_count <= '0;
            hold_upper <= 1'b0;
        end else begin
            hold_re <= 20'((sum_re + 33'sd4096) >>> 13);
            hold_im <= 20'((sum_im + 33'sd4096) >>> 13);
            hold_count <= count;
            hold_upper <= upper_pipe[6];
        end
    end

    always_ff @(posedge result_clk) begin
        if (reset) begin
            tone_re <= '0;
            tone_im <= '0;
            tone_count <= '0;
            tone_upper <= 1'b0;
        end else begin
            tone_re <= hold_re;
            tone_im <= hold_im;
            tone_count <= hold_count;
            tone_upper <= hold_upper;
        end
    end

    always_ff @(posedge clk) begin
        if (reset)
            tone_valid <= 1'b0;
        else
            tone_valid <= last_pipe[9];
    end

endmodule
