// Numerically controlled oscillator that rotates the band sample by its phase.
module brc_nco (
    input  logic               clk,
    input  logic               reset,
    input  logic               running,        // from step 0 on, out of reset
    input  logic signed [11:0] in_i,
    input  logic signed [11:0] in_q,
    input  logic               in_valid,
    input  logic               in_odd,
    input  logic [31:0]        cfg_nco_freq,
    input  logic [15:0]        cfg_nco_phase,
    input  logic [15:0]        phase_corr,
    input  logic               phase_load,
    output logic [31:0]        frequency,
    output logic [31:0]        phase,
    output logic signed [12:0] out_re,
    output logic signed [12:0] out_im,
    output logic               out_valid,
    output logic               out_odd
);

    // PIN REGISTERS
    logic [15:0] phase_offset;
    logic [15:0] correction_in;
    logic        correction_load;

    always_ff @(posedge clk) begin
        frequency <= cfg_nco_freq;
        phase_offset <= cfg_nco_phase;
        correction_in <= phase_corr;
        correction_load <= phase_load;
    end

    // PHASE
    // The accumulator holds A(s) while the input register holds x(s), and it stays at zero
    // until step 0.
    logic [31:0] accumulator;
    logic [15:0] correction;
    logic [15:0] correction_now;

    assign correction_now = correction_load ? correction_in : correction;

    always_ff @(posedge clk) begin
        if (running)
            accumulator <= accumulator + frequency;
        else
            accumulator <= '0;
    end

    always_ff @(posedge clk) begin
        if (reset)
            correction <= '0;
        else
            correction <= correction_now;
    end

    // Both sums are formed before the load select, so its fanout of sixteen stays off the adders.
    logic [15:0] phase_kept;
    logic [15:0] phase_loaded;

    assign phase_kept = accumulator[31:16] + phase_offset + correction;
    assign phase_loaded = accumulator[31:16] + phase_offset + correction_in;

    always_ff @(posedge clk) begin
        phase[31:16] <= correction_load ? phase_loaded : phase_kept;
        phase[15:0] <= accumulator[15:0];
    end

    // SAMPLE ALIGNED WITH THE PHASE
    logic signed [11:0] sample_i;
    logic signed [11:0] sample_q;

    always_ff @(posedge clk) begin
        sample_i <= in_i;
        sample_q <= in_q;
    end

    logic [2:0] valid_pipe;
    logic [2:0] odd_pipe;

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_pipe <= '0;
            odd_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[1:0], in_valid};
            odd_pipe <= {odd_pipe[1:0], in_odd};
        end
    end

    assign out_valid = valid_pipe[2];
    assign out_odd = odd_pipe[2];

    // ROTATION
    brc_rotator #(
        .ADDEND (2048),
        .SHIFT  (12),
        .WIDTH  (13)
    ) u_rotator (
        .clk    (clk),
        .index  (phase[31:22]),
        .in_i   (sample_i),
        .in_q   (sample_q),
        .out_re (out_re),
        .out_im (out_im)
    );

endmodule
