// Tone result landing, CORDIC issue and the phase error of each band overlap.
module brc_phase_error (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic [19:0] band0_tone_re,
    input  logic [19:0] band0_tone_im,
    input  logic [8:0]  band0_tone_count,
    input  logic        band0_tone_upper,
    input  logic        band0_tone_valid,
    input  logic [19:0] band1_tone_re,
    input  logic [19:0] band1_tone_im,
    input  logic [8:0]  band1_tone_count,
    input  logic        band1_tone_upper,
    input  logic        band1_tone_valid,
    input  logic [19:0] band2_tone_re,
    input  logic [19:0] band2_tone_im,
    input  logic [8:0]  band2_tone_count,
    input  logic        band2_tone_upper,
    input  logic        band2_tone_valid,
    input  logic [19:0] band3_tone_re,
    input  logic [19:0] band3_tone_im,
    input  logic [8:0]  band3_tone_count,
    input  logic        band3_tone_upper,
    input  logic        band3_tone_valid,
    input  logic [8:0]  limit_count,
    input  logic [23:0] limit_mag,
    input  logic [15:0] target0,
    input  logic [15:0] target1,
    input  logic [15:0] target2,
    output logic        operand_valid,
    output logic [19:0] operand_re,
    output logic [19:0] operand_im,
    output logic [2:0]  operand_tag,
    input  logic        result_valid,
    input  logic [15:0] result_angle,
    input  logic [23:0] result_magnitude,
    input  logic [2:0]  result_tag,
    output logic        error_valid,
    output logic [1:0]  error_overlap,
    output logic [15:0] error_value,
    output logic        error_qualified
);

    // LANDING REGISTERS
    // The partitions hold their tone outputs between transfers, so the landed copies hold too.
    logic [19:0] land_tone_re_b0;
    logic [19:0] land_tone_re_b1;
    logic [19:0] land_tone_re_b2;
    logic [19:0] land_tone_re_b3;
    logic [19:0] land_tone_im_b0;
    logic [19:0] land_tone_im_b1;
    logic [19:0] land_tone_im_b2;
    logic [19:0] land_tone_im_b3;
    logic [8:0]  land_tone_count_b0;
    logic [8:0]  land_tone_count_b1;
    logic [8:0]  land_tone_count_b2;
    logic [8:0]  land_tone_count_b3;
    logic        land_tone_upper_b0;
    logic        land_tone_upper_b1;
    logic        land_tone_upper_b2;
    logic        land_tone_upper_b3;
    logic        land_tone_valid_b0;
    logic        land_tone_valid_b1;
    logic        land_tone_valid_b2;
    logic        land_tone_valid_b3;

    always_ff @(posedge clk) begin
        land_tone_re_b0 <= band0_tone_re;
        land_tone_re_b1 <= band1_tone_re;
        land_tone_re_b2 <= band2_tone_re;
        land_tone_re_b3 <= band3_tone_re;
        land_tone_im_b0 <= band0_tone_im;
        land_tone_im_b1 <= band1_tone_im;
        land_tone_im_b2 <= band2_tone_im;
        land_tone_im_b3 <= band3_tone_im;
        land_tone_count_b0 <= band0_tone_count;
        land_tone_count_b1 <= band1_tone_count;
        land_tone_count_b2 <= band2_tone_count;
        land_tone_count_b3 <= band3_tone_count;
        land_tone_upper_b0 <= band0_tone_upper;
        land_tone_upper_b1 <= band1_tone_upper;
        land_tone_upper_b2 <= band2_tone_upper;
        land_tone_upper_b3 <= band3_tone_upper;
        land_tone_valid_b0 <= band0_tone_valid;
        land_tone_valid_b1 <= band1_tone_valid;
        land_tone_valid_b2 <= band2_tone_valid;
        land_tone_valid_b3 <= band3_tone_valid;
    end

    // CORDIC ISSUE
    // All four results land in the same cycle. Overlap k takes the upper result of band k and
    // the lower result of band k+1, so band k is issued k cycles after an upper result lands
    // and k-1 cycles after a lower one.
    logic       delay1_b1;
    logic       delay1_b2;
    logic       delay2_b2;
    logic       delay1_b3;
    logic       delay2_b3;
    logic       issue_b0;
    logic       issue_b1;
    logic       issue_b2;
    logic       issue_b3;

    always_ff @(posedge clk) begin
        if (reset) begin
            delay1_b1 <= 1'b0;
            delay1_b2 <= 1'b0;
            delay2_b2 <= 1'b0;
            delay1_b3 <= 1'b0;
            delay2_b3 <= 1'b0;
        end else begin
            delay1_b1 <= land_tone_valid_b1;
            delay1_b2 <= land_tone_valid_b2;
            delay2_b2 <= delay1_b2;
            delay1_b3 <= land_tone_valid_b3;
            delay2_b3 <= delay1_b3;
        end
    end

    assign issue_b0 = land_tone_valid_b0 && land_tone_upper_b0;
    assign issue_b1 = land_tone_upper_b1 ? delay1_b1 : land_tone_valid_b1;
    assign issue_b2 = land_tone_upper_b2 ? delay2_b2 : delay1_b2;
    assign issue_b3 = delay2_b3 && !land_tone_upper_b3;

    assign operand_valid = issue_b0 || issue_b1 || issue_b2 || issue_b3;
    assign operand_re = ({20{issue_b0}} & land_tone_re_b0)
                      | ({20{issue_b1}} & land_tone_re_b1)
                      | ({20{issue_b2}} & land_tone_re_b2)
                      | ({20{issue_b3}} & land_tone_re_b3);
    assign operand_im = ({20{issue_b0}} & land_tone_im_b0)
                      | ({20{issue_b1}} & land_tone_im_b1)
                      | ({20{issue_b2}} & land_tone_im_b2)
                      | ({20{issue_b3}} & land_tone_im_b3);
    assign operand_tag[2] = (issue_b0 && land_tone_upper_b0)
                         || (issue_b1 && land_tone_upper_b1)
                         || (issue_b2 && land_tone_upper_b2);
    assign operand_tag[1] = issue_b2 || issue_b3;
    assign operand_tag[0] = issue_b1 || issue_b3;

    // QUALIFICATION
    // A result is taken while its band's landed count still belongs to the same pass.
    logic       result_upper;
    logic [1:0] result_band;
    logic [8:0] result_count;
    logic       result_good;

    assign result_upper = result_tag[2];
    assign result_band = result_tag[1:0];
    assign result_count = result_band[1] ? (result_band[0] ? land_tone_count_b3 : land_tone_count_b2)
                                         : (result_band[0] ? land_tone_count_b1 : land_tone_count_b0);
    assign result_good = result_count >= limit_count && result_magnitude >= limit_mag;

    // LOWER RESULTS
    // The lower angle of band k+1 is stored with TARGET_k already added, so the upper result
    // needs one subtraction only.
    logic [15:0] lower_target;
    logic [15:0] lower_reference;
    logic [3:1]  lower_load;
    logic [3:1]  lower_clk;
    logic [15:0] reference_b1;
    logic [15:0] reference_b2;
    logic [15:0] reference_b3;
    logic [3:1]  lower_good;

    assign lower_target = result_band[1] ? (result_band[0] ? target2 : target1) : target0;
    assign lower_reference = result_angle + lower_target;

    for (genvar band = 1; band < 4; band++) begin : g_lower_gate
        assign lower_load[band] = (result_valid && !result_upper && result_band == band) || reset;

        brc_clock_gate u_gate (
            .clk         (clk),
            .enable      (lower_load[band]),
            .test_enable (scan_en),
            .gated_clk   (lower_clk[band])
        );
    end

    always_ff @(posedge lower_clk[1]) begin
        reference_b1 <= lower_reference;
        lower_good[1] <= result_good;
    end

    always_ff @(posedge lower_clk[2]) begin
        reference_b2 <= lower_reference;
        lower_good[2] <= result_good;
    end

    always_ff @(posedge lower_clk[3]) begin
        reference_b3 <= lower_reference;
        lower_good[3] <= result_good;
    end

    // PHASE ERROR
    logic [15:0] reference;
    logic        partner_good;
    logic        error_load;
    logic        error_clk;

    assign reference = result_band[1] ? reference_b3 : result_band[0] ? reference_b2 : reference_b1;
    assign partner_good = result_band[1] ? lower_good[3] : result_band[0] ? lower_good[2] : lower_good[1];
    assign error_load = (result_valid && result_upper) || reset;

    brc_clock_gate u_error_gate (
        .clk         (clk),
        .enable      (error_load),
        .test_enable (scan_en),
        .gated_clk   (error_clk)
    );

    always_ff @(posedge error_clk) begin
        error_value <= result_angle - reference;
        error_qualified <= result_good && partner_good;
        error_overlap <= result_band;
    end

    always_ff @(posedge clk) begin
        if (reset)
            error_valid <= 1'b0;
        else
            error_valid <= result_valid && result_upper;
    end

endmodule
