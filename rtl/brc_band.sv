// Band partition: one band from its input pins to eight output samples and two tone results.
module brc_band #(
    parameter int HB1_TAPS = 11
) (
    input  logic [11:0]  in_i,
    input  logic [11:0]  in_q,
    input  logic         in_valid,
    input  logic         clk,
    input  logic         rst_n,
    input  logic [1:0]   band_id,
    input  logic         blk_sync,
    input  logic [31:0]  cfg_nco_freq,
    input  logic [15:0]  cfg_nco_phase,
    input  logic [31:0]  cfg_tone_lower,
    input  logic [31:0]  cfg_tone_upper,
    input  logic [15:0]  phase_corr,
    input  logic         phase_load,
    output logic [103:0] out_data,
    output logic         out_valid,
    output logic [19:0]  tone_re,
    output logic [19:0]  tone_im,
    output logic [8:0]   tone_count,
    output logic         tone_upper,
    output logic         tone_valid,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // RESET AND BLOCK START
    logic       reset_n_q;
    logic       block_start;  // the input register holds block cycle 0
    logic [1:0] band;
    logic       reset;

    always_ff @(posedge clk) begin
        reset_n_q <= rst_n;
        block_start <= blk_sync;
        band <= band_id;
    end

    assign reset = !reset_n_q;

    // STEP 0 AND STEP PARITY
    // Samples count from the first block start after the reset, and those before it are zero.
    logic started;
    logic running;
    logic step_odd;
    logic odd_now;

    assign running = !reset && (started || block_start);
    assign odd_now = !block_start && step_odd;

    always_ff @(posedge clk) begin
        if (reset) begin
            started <= 1'b0;
            step_odd <= 1'b0;
        end else begin
            started <= running;
            step_odd <= !odd_now;
        end
    end

    // INPUT
    logic signed [11:0] sample_i;
    logic signed [11:0] sample_q;
    logic               sample_valid;

    brc_band_input u_input (
        .clk          (clk),
        .enable       (running),
        .in_i         (in_i),
        .in_q         (in_q),
        .in_valid     (in_valid),
        .sample_i     (sample_i),
        .sample_q     (sample_q),
        .sample_valid (sample_valid)
    );

    // NCO
    logic [31:0]        frequency;
    logic [31:0]        phase;
    logic signed [12:0] rotated_re;
    logic signed [12:0] rotated_im;
    logic               rotated_valid;
    logic               rotated_odd;

    brc_nco u_nco (
        .clk           (clk),
        .reset         (reset),
        .running       (running),
        .in_i          (sample_i),
        .in_q          (sample_q),
        .in_valid      (sample_valid),
        .in_odd        (odd_now),
        .cfg_nco_freq  (cfg_nco_freq),
        .cfg_nco_phase (cfg_nco_phase),
        .phase_corr    (phase_corr),
        .phase_load    (phase_load),
        .frequency     (frequency),
        .phase         (phase),
        .out_re        (rotated_re),
        .out_im        (rotated_im),
        .out_valid     (rotated_valid),
        .out_odd       (rotated_odd)
    );

    // HALFBANDS
    // Bands 0 to 3 shift by (-j, -j, +j), (none, -j, +j), (+j, -j, +j) and (none, none, +j).
    logic [1:0][1:0][13:0] hb1_data;
    logic                  hb1_valid;
    logic [3:0][1:0][13:0] hb2_data;
    logic                  hb2_valid;
    logic [7:0][0:0][12:0] hb3_data;
    logic                  hb3_valid;

    brc_halfband #(
        .HB1_TAPS (HB1_TAPS),
        .STAGE    (1)
    ) u_hb1 (
        .clk        (clk),
        .reset      (reset),
        .shift_up   (band[1]),
        .shift_none (band[0]),
        .in_valid   (rotated_valid),
        .in_odd     (rotated_odd),
        .in_data    ({rotated_im, rotated_re}),
        .out_valid  (hb1_valid),
        .out_data   (hb1_data)
    );

    brc_halfband #(
        .HB1_TAPS (HB1_TAPS),
        .STAGE    (2)
    ) u_hb2 (
        .clk        (clk),
        .reset      (reset),
        .shift_up   (1'b0),
        .shift_none (&band),
        .in_valid   (hb1_valid),
        .in_odd     (1'b0),
        .in_data    (hb1_data),
        .out_valid  (hb2_valid),
        .out_data   (hb2_data)
    );

    brc_halfband #(
        .HB1_TAPS (HB1_TAPS),
        .STAGE    (3)
    ) u_hb3 (
        .clk        (clk),
        .reset      (reset),
        .shift_up   (1'b1),
        .shift_none (1'b0),
        .in_valid   (hb2_valid),
        .in_odd     (1'b0),
        .in_data    (hb2_data),
        .out_valid  (hb3_valid),
        .out_data   (hb3_data)
    );

    // OUTPUT
    brc_band_output u_output (
        .clk       (clk),
        .reset     (reset),
        .in_data   (hb3_data),
        .in_valid  (hb3_valid),
        .out_data  (out_data),
        .out_valid (out_valid)
    );

    // CAPTURE AND BANKS
    logic [7:0]  bank_address;
    logic [31:0] bank_data;
    logic        bank_write;
    logic        bank0_enable;
    logic        bank1_enable;
    logic [31:0] bank0_read;
    logic [31:0] bank1_read;
    logic        read_bank;
    logic        read;
    logic        read_first;
    logic        read_last;
    logic        read_upper;

    brc_capture u_capture (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .block_start  (block_start),
        .sample_i     (sample_i),
        .sample_q     (sample_q),
        .sample_valid (sample_valid),
        .bank_address (bank_address),
        .bank_data    (bank_data),
        .bank_write   (bank_write),
        .bank0_enable (bank0_enable),
        .bank1_enable (bank1_enable),
        .read_bank    (read_bank),
        .read         (read),
        .read_first   (read_first),
        .read_last    (read_last),
        .read_upper   (read_upper)
    );

    brc_bank u_bank0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (bank0_enable),
        .we_in   (bank_write),
        .addr_in (bank_address),
        .wd_in   (bank_data),
        .rd_out  (bank0_read)
    );

    brc_bank u_bank1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (bank1_enable),
        .we_in   (bank_write),
        .addr_in (bank_address),
        .wd_in   (bank_data),
        .rd_out  (bank1_read)
    );

    // CORRELATOR
    brc_correlator u_correlator (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .block_start    (block_start),
        .phase          (phase),
        .frequency      (frequency),
        .cfg_tone_lower (cfg_tone_lower),
        .cfg_tone_upper (cfg_tone_upper),
        .bank0_word     (bank0_read[24:0]),
        .bank1_word     (bank1_read[24:0]),
        .read_bank      (read_bank),
        .read           (read),
        .read_first     (read_first),
        .read_last      (read_last),
        .read_upper     (read_upper),
        .tone_re        (tone_re),
        .tone_im        (tone_im),
        .tone_count     (tone_count),
        .tone_upper     (tone_upper),
        .tone_valid     (tone_valid)
    );

    // SCAN
    // The chains are stitched after synthesis, which connects scan_in and drives scan_out.
    assign scan_out = '0;

endmodule
