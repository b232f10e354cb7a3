// Pipelined vectoring CORDIC giving the angle and magnitude of one tone correlation a cycle.
module brc_cordic (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        operand_valid,
    input  logic [19:0] operand_re,
    input  logic [19:0] operand_im,
    input  logic [2:0]  operand_tag,
    output logic        result_valid,
    output logic [15:0] result_angle,
    output logic [23:0] result_magnitude,
    output logic [2:0]  result_tag
);

    // atan(2^-i) in units of 2^-20 turn, step i in bits 20*i+19 .. 20*i
    localparam logic [319:0] ANGLE_TABLE = {
        20'd5,     20'd10,    20'd20,    20'd41,
        20'd81,    20'd163,   20'd326,   20'd652,
        20'd1304,  20'd2607,  20'd5213,  20'd10417,
        20'd20753, 20'd40884, 20'd77376, 20'd131072
    };
    localparam logic [19:0] HALF_TURN = 20'h80000;

    // VALID CHAIN
    // Stage 0 holds the operand after the half-turn step, stages 1 to 16 the iterations and
    // stage 17 the result, 18 cycles after the operand.
    logic [17:0] stage_valid;
    logic [17:0] stage_load;
    logic [17:0] stage_clk;

    always_ff @(posedge clk) begin
        if (reset)
            stage_valid <= '0;
        else
            stage_valid <= {stage_valid[16:0], operand_valid};
    end

    assign stage_load = {stage_valid[16:0], operand_valid} | {18{reset}};
    assign result_valid = stage_valid[17];

    // STAGE CLOCK GATES
    for (genvar s = 0; s < 18; s++) begin : g_gate
        brc_clock_gate u_gate (
            .clk         (clk),
            .enable      (stage_load[s]),
            .test_enable (scan_en),
            .gated_clk   (stage_clk[s])
        );
    end

    // x and y carry 22 bits. Their magnitudes stay below 1.65 * sqrt(2) * 2^19 < 2^21, so the
    // two further sign bits of the 24-bit arithmetic always equal bit 21.
    logic [16:0][21:0] x_stage;
    logic [15:0][21:0] y_stage;
    logic [16:0][19:0] z_stage;
    logic [16:0][2:0]  tag_stage;

    // HALF-TURN STEP
    logic signed [21:0] operand_x;
    logic signed [21:0] operand_y;
    logic signed [21:0] x_start;
    logic signed [21:0] y_start;
    logic [19:0]        z_start;
    logic [2:0]         tag_start;

    assign operand_x = 22'(signed'(operand_re));
    assign operand_y = 22'(signed'(operand_im));

    always_ff @(posedge stage_clk[0]) begin
        if (operand_x < 0) begin
            x_start <= -operand_x;
            y_start <= -operand_y;
            z_start <= HALF_TURN;
        end else begin
            x_start <= operand_x;
            y_start <= operand_y;
            z_start <= '0;
        end
        tag_start <= operand_tag;
    end

    assign x_stage[0] = x_start;
    assign y_stage[0] = y_start;
    assign z_stage[0] = z_start;
    assign tag_stage[0] = tag_start;

    // ITERATIONS
    for (genvar i = 0; i < 16; i++) begin : g_iteration
        logic signed [21:0] x_in;
        logic signed [21:0] y_in;
        logic signed [21:0] y_shift;
        logic signed [21:0] x_q;
        logic [19:0]        z_q;
        logic [2:0]         tag_q;

        assign x_in = x_stage[i];
        assign y_in = y_stage[i];
        assign y_shift = y_in >>> i;

        always_ff @(posedge stage_clk[i + 1]) begin
            if (y_in < 0) begin
                x_q <= x_in - y_shift;
                z_q <= z_stage[i] - ANGLE_TABLE[20*i +: 20];
            end else begin
                x_q <= x_in + y_shift;
                z_q <= z_stage[i] + ANGLE_TABLE[20*i +: 20];
            end
            tag_q <= tag_stage[i];
        end

        assign x_stage[i + 1] = x_q;
        assign z_stage[i + 1] = z_q;
        assign tag_stage[i + 1] = tag_q;

        // The last iteration needs no y.
        if (i < 15) begin : g_y
            logic signed [21:0] x_shift;
            logic signed [21:0] y_q;

            assign x_shift = x_in >>> i;

            always_ff @(posedge stage_clk[i + 1]) begin
                if (y_in < 0)
                    y_q <= y_in + x_shift;
                else
                    y_q <= y_in - x_shift;
            end

            assign y_stage[i + 1] = y_q;
        end
    end

    // RESULT
    // Rounding (z + 8) >>> 4 is the upper 16 bits plus bit 3.
    always_ff @(posedge stage_clk[17]) begin
        result_angle <= z_stage[16][19:4] + 16'(z_stage[16][3]);
        result_magnitude <= 24'(signed'(x_stage[16]));
        result_tag <= tag_stage[16];
    end

endmodule
