// Proportional-integral loop filter of the three overlaps and the correction written to every band.
module brc_loop_filter (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        error_valid,
    input  logic [1:0]  error_overlap,
    input  logic [15:0] error_value,
    input  logic        error_qualified,
    input  logic [15:0] gain_kp,
    input  logic [15:0] gain_ki,
    input  logic        update_issue,
    output logic        phase_load,
    output logic [15:0] phase_corr_b1,
    output logic [15:0] phase_corr_b2,
    output logic [15:0] phase_corr_b3,
    output logic [2:0]  status_skipped,
    output logic [15:0] status_error0,
    output logic [15:0] status_error1,
    output logic [15:0] status_error2,
    output logic [31:0] status_update_count,
    output logic        status_updated
);

    // PIPELINE VALIDS AND GATES
    // Stage 1 holds the carry-save products, 2 the rounded products, 3 the new integral and
    // 4 the filter outputs. Each stage's clock runs only when its input is valid.
    logic [4:1] stage_valid;
    logic [3:1] stage_load;
    logic [3:1] stage_clk;

    always_ff @(posedge clk) begin
        if (reset)
            stage_valid <= '0;
        else
            stage_valid <= {stage_valid[3:1], error_valid};
    end

    assign stage_load = {stage_valid[2:1], error_valid} | {3{reset}};

    for (genvar s = 1; s < 4; s++) begin : g_stage_gate
        brc_clock_gate u_gate (
            .clk         (clk),
            .enable      (stage_load[s]),
            .test_enable (scan_en),
            .gated_clk   (stage_clk[s])
        );
    end

    // STAGE 1: CARRY-SAVE PRODUCTS
    // The rounding constants of round_7 and round_15 enter as addends.
    logic [30:0] sum_row_ki;
    logic [30:0] carry_row_ki;
    logic [30:0] sum_row_kp;
    logic [30:0] carry_row_kp;
    logic [30:0] sum_ki_1;
    logic [30:0] carry_ki_1;
    logic [30:0] sum_kp_1;
    logic [30:0] carry_kp_1;
    logic [1:0]  overlap_1;
    logic        qualified_1;

    brc_product_rows #(.ADDEND(31'd64)) u_product_ki (
        .multiplicand (error_value),
        .multiplier   (gain_ki),
        .sum_row      (sum_row_ki),
        .carry_row    (carry_row_ki)
    );

    brc_product_rows #(.ADDEND(31'd16384)) u_product_kp (
        .multiplicand (error_value),
        .multiplier   (gain_kp),
        .sum_row      (sum_row_kp),
        .carry_row    (carry_row_kp)
    );

    always_ff @(posedge stage_clk[1]) begin
        sum_ki_1 <= sum_row_ki;
        carry_ki_1 <= carry_row_ki;
        sum_kp_1 <= sum_row_kp;
        carry_kp_1 <= carry_row_kp;
        overlap_1 <= error_overlap;
        qualified_1 <= error_qualified;
    end

    // STAGE 2: ROUNDED PRODUCTS
    // round_7(e * KI) mod 2^24 is bits 30:7 of the sum, round_15(e * KP) mod 2^16 bits 30:15.
    logic [30:0] product_ki;
    logic [30:0] product_kp;
    logic [23:0] step_ki;
    logic [15:0] step_kp;
    logic [1:0]  overlap_2;
    logic        qualified_2;

    assign product_ki = sum_ki_1 + carry_ki_1;
    assign product_kp = sum_kp_1 + carry_kp_1;

    always_ff @(posedge stage_clk[2]) begin
        step_ki <= product_ki[30:7];
        step_kp <= product_kp[30:15];
        overlap_2 <= overlap_1;
        qualified_2 <= qualified_1;
    end

    // STAGE 3: INTEGRATORS
    logic [2:0][23:0] integral;
    logic [23:0]      integral_selected;
    logic [23:0]      integral_sum;
    logic [15:0]      integral_new;
    logic [15:0]      step_kp_3;
    logic [1:0]       overlap_3;
    logic             qualified_3;

    assign integral_selected = overlap_2[1] ? integral[2] : overlap_2[0] ? integral[1] : integral[0];
    assign integral_sum = integral_selected + step_ki;

    always_ff @(posedge stage_clk[3]) begin
        integral_new <= integral_sum[23:8];
        step_kp_3 <= step_kp;
        overlap_3 <= overlap_2;
        qualified_3 <= qualified_2;
    end

    // OVERLAP STATE
    // An unqualified overlap keeps its integral and output. The error and its qualification are
    // held for the status registers, which change only with phase_load.
    logic [2:0][15:0] filter_output;
    logic [2:0][15:0] error_held;
    logic [2:0]       qualified_held;

    for (genvar overlap = 0; overlap < 3; overlap++) begin : g_overlap
        logic        integral_load;
        logic        output_load;
        logic        hold_load;
        logic        integral_clk;
        logic        output_clk;
        logic        hold_clk;
        logic [23:0] integral_q;
        logic [15:0] output_q;
        logic [15:0] error_q;
        logic        qualified_q;

        assign integral_load = (stage_valid[2] && qualified_2 && overlap_2 == overlap) || reset;
        assign output_load = (stage_valid[3] && qualified_3 && overlap_3 == overlap) || reset;
        assign hold_load = (error_valid && error_overlap == overlap) || reset;

        brc_clock_gate u_integral_gate (
            .clk         (clk),
            .enable      (integral_load),
            .test_enable (scan_en),
            .gated_clk   (integral_clk)
        );

        brc_clock_gate u_output_gate (
            .clk         (clk),
            .enable      (output_load),
            .test_enable (scan_en),
            .gated_clk   (output_clk)
        );

        brc_clock_gate u_hold_gate (
            .clk         (clk),
            .enable      (hold_load),
            .test_enable (scan_en),
            .gated_clk   (hold_clk)
        );

        always_ff @(posedge integral_clk) begin
            if (reset)
                integral_q <= '0;
            else
                integral_q <= integral_sum;
        end

        always_ff @(posedge output_clk) begin
            if (reset)
                output_q <= '0;
            else
                output_q <= step_kp_3 + integral_new;
        end

        always_ff @(posedge hold_clk) begin
            error_q <= error_value;
            qualified_q <= error_qualified;
        end

        assign integral[overlap] = integral_q;
        assign filter_output[overlap] = output_q;
        assign error_held[overlap] = error_q;
        assign qualified_held[overlap] = qualified_q;
    end

    // RUNNING SUMS
    // Band 0 is the phase reference. Bands 1 to 3 take the running sums of the filter outputs,
    // formed once more after each output changes.
    logic        sum_load;
    logic        sum_clk;
    logic [15:0] running_sum2;
    logic [15:0] running_sum3;

    assign sum_load = stage_valid[4] || reset;

    brc_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (sum_load),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        if (reset) begin
            running_sum2 <= '0;
            running_sum3 <= '0;
        end else begin
            running_sum2 <= filter_output[0] + filter_output[1];
            running_sum3 <= filter_output[0] + filter_output[1] + filter_output[2];
        end
    end

    // UPDATE
    // The update count is split at bit 16. A flag set one update ahead tells that the low half
    // is about to wrap, so the carry into the high half needs no long chain.
    logic update_load;
    logic count_low_full;
    logic update_clk;

    assign update_load = update_issue || reset;

    brc_clock_gate u_update_gate (
        .clk         (clk),
        .enable      (update_load),
        .test_enable (scan_en),
        .gated_clk   (update_clk)
    );

    always_ff @(posedge update_clk) begin
        if (reset) begin
            phase_corr_b1 <= '0;
            phase_corr_b2 <= '0;
            phase_corr_b3 <= '0;
            status_skipped <= '0;
            status_error0 <= '0;
            status_error1 <= '0;
            status_error2 <= '0;
            status_update_count <= '0;
            count_low_full <= 1'b0;
            status_updated <= 1'b0;
        end else begin
            phase_corr_b1 <= filter_output[0];
            phase_corr_b2 <= running_sum2;
            phase_corr_b3 <= running_sum3;
            status_skipped <= ~qualified_held;
            status_error0 <= error_held[0];
            status_error1 <= error_held[1];
            status_error2 <= error_held[2];
            status_update_count[15:0] <= status_update_count[15:0] + 16'd1;
            status_update_count[31:16] <= status_update_count[31:16] + 16'(count_low_full);
            count_low_full <= status_update_count[15:0] == 16'hFFFE;
            status_updated <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset)
            phase_load <= 1'b0;
        else
            phase_load <= update_issue;
    end

endmodule
