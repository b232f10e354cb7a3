// Spine of the recombiner: clocks, resets, AXI registers, band sum and the phase correction loop.
module brc_spine (
    input  logic         clk,
    input  logic         axi_phase,
    input  logic         rst_n,
    input  logic         s_axi_aresetn,
    input  logic         scan_en,
    input  logic [7:0]   s_axi_awaddr,
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    output logic [1:0]   s_axi_bresp,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    input  logic [7:0]   s_axi_araddr,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,
    output logic [111:0] sum_data,
    output logic         sum_valid,
    output logic         band_rst_n,
    output logic         blk_sync,
    output logic         phase_load,
    output logic [31:0]  band0_cfg_nco_freq,
    output logic [15:0]  band0_cfg_nco_phase,
    output logic [31:0]  band0_cfg_tone_lower,
    output logic [31:0]  band0_cfg_tone_upper,
    output logic [15:0]  band0_phase_corr,
    input  logic [103:0] band0_out_data,
    input  logic         band0_out_valid,
    input  logic [19:0]  band0_tone_re,
    input  logic [19:0]  band0_tone_im,
    input  logic [8:0]   band0_tone_count,
    input  logic         band0_tone_upper,
    input  logic         band0_tone_valid,
    output logic [31:0]  band1_cfg_nco_freq,
    output logic [15:0]  band1_cfg_nco_phase,
    output logic [31:0]  band1_cfg_tone_lower,
    output logic [31:0]  band1_cfg_tone_upper,
    output logic [15:0]  band1_phase_corr,
    input  logic [103:0] band1_out_data,
    input  logic         band1_out_valid,
    input  logic [19:0]  band1_tone_re,
    input  logic [19:0]  band1_tone_im,
    input  logic [8:0]   band1_tone_count,
    input  logic         band1_tone_upper,
    input  logic         band1_tone_valid,
    output logic [31:0]  band2_cfg_nco_freq,
    output logic [15:0]  band2_cfg_nco_phase,
    output logic [31:0]  band2_cfg_tone_lower,
    output logic [31:0]  band2_cfg_tone_upper,
    output logic [15:0]  band2_phase_corr,
    input  logic [103:0] band2_out_data,
    input  logic         band2_out_valid,
    input  logic [19:0]  band2_tone_re,
    input  logic [19:0]  band2_tone_im,
    input  logic [8:0]   band2_tone_count,
    input  logic         band2_tone_upper,
    input  logic         band2_tone_valid,
    output logic [31:0]  band3_cfg_nco_freq,
    output logic [15:0]  band3_cfg_nco_phase,
    output logic [31:0]  band3_cfg_tone_lower,
    output logic [31:0]  band3_cfg_tone_upper,
    output logic [15:0]  band3_phase_corr,
    input  logic [103:0] band3_out_data,
    input  logic         band3_out_valid,
    input  logic [19:0]  band3_tone_re,
    input  logic [19:0]  band3_tone_im,
    input  logic [8:0]   band3_tone_count,
    input  logic         band3_tone_upper,
    input  logic         band3_tone_valid
);

    // CLOCKS
    logic axi_clk;

    brc_clock_div u_clock_div (
        .clk       (clk),
        .axi_phase (axi_phase),
        .scan_en   (scan_en),
        .axi_clk   (axi_clk)
    );

    // RESETS
    // The main reset is registered once more after its synchronizer. That register drives the
    // partitions' rst_n pins and the spine's own logic.
    logic main_reset_n_sync;
    logic axi_reset_n_sync;
    logic main_reset_n;
    logic main_reset;
    logic axi_reset;
    logic axi_reset_late;

    brc_reset_sync u_main_reset_sync (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .reset_n_out (main_reset_n_sync)
    );

    brc_reset_sync u_axi_reset_sync (
        .clk         (axi_clk),
        .reset_n_in  (s_axi_aresetn),
        .reset_n_out (axi_reset_n_sync)
    );

    always_ff @(posedge clk) begin
        main_reset_n <= main_reset_n_sync;
    end

    assign main_reset = !main_reset_n;
    assign band_rst_n = main_reset_n;

    // The AXI ready and response flops take the synchronizer's output and, for the assertion,
    // the pin itself; the register file takes the synchronizer's output one axi_clk edge later.
    assign axi_reset = !axi_reset_n_sync;

    always_ff @(posedge axi_clk) begin
        axi_reset_late <= axi_reset;
    end

    // AXI SLAVE AND REGISTERS
    logic        write_enable;
    logic        write_error;
    logic [31:0] read_data;
    logic        read_error;
    logic        commit_request;
    logic        commit_ack;
    logic [2:0]  status_skipped;
    logic [31:0] status_update_count;
    logic        status_updated;
    logic [15:0] status_error0;
    logic [15:0] status_error1;
    logic [15:0] status_error2;
    logic [15:0] gain_kp;
    logic [15:0] gain_ki;
    logic [8:0]  limit_count;
    logic [23:0] limit_mag;
    logic [15:0] target0;
    logic [15:0] target1;
    logic [15:0] target2;
    logic [31:0] nco_freq_b0;
    logic [31:0] nco_freq_b1;
    logic [31:0] nco_freq_b2;
    logic [31:0] nco_freq_b3;
    logic [15:0] nco_phase_b0;
    logic [15:0] nco_phase_b1;
    logic [15:0] nco_phase_b2;
    logic [15:0] nco_phase_b3;
    logic [31:0] tone_lower_b0;
    logic [31:0] tone_lower_b1;
    logic [31:0] tone_lower_b2;
    logic [31:0] tone_lower_b3;
    logic [31:0] tone_upper_b0;
    logic [31:0] tone_upper_b1;
    logic [31:0] tone_upper_b2;
    logic [31:0] tone_upper_b3;

    logic [5:0]  read_word;

    brc_axi_slave u_axi_slave (
        .clk           (axi_clk),
        .reset         (axi_reset),
        .reset_pin_n   (s_axi_aresetn),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .write_enable  (write_enable),
        .write_error   (write_error),
        .read_word     (read_word),
        .read_data     (read_data),
        .read_error    (read_error)
    );

    brc_regfile u_regfile (
        .clk                 (axi_clk),
        .reset               (axi_reset_late),
        .scan_en             (scan_en),
        .write_enable        (write_enable),
        .write_word          (s_axi_awaddr[7:2]),
        .write_data          (s_axi_wdata),
        .write_strobe        (s_axi_wstrb),
        .write_error         (write_error),
        .read_word           (read_word),
        .read_data           (read_data),
        .read_error          (read_error),
        .commit_request      (commit_request),
        .commit_ack          (commit_ack),
        .status_skipped      (status_skipped),
        .status_update_count (status_update_count),
        .status_updated      (status_updated),
        .status_error0       (status_error0),
        .status_error1       (status_error1),
        .status_error2       (status_error2),
        .status_corr1        (band1_phase_corr),
        .status_corr2        (band2_phase_corr),
        .status_corr3        (band3_phase_corr),
        .gain_kp             (gain_kp),
        .gain_ki             (gain_ki),
        .limit_count         (limit_count),
        .limit_mag           (limit_mag),
        .target0             (target0),
        .target1             (target1),
        .target2             (target2),
        .nco_freq_b0         (nco_freq_b0),
        .nco_freq_b1         (nco_freq_b1),
        .nco_freq_b2         (nco_freq_b2),
        .nco_freq_b3         (nco_freq_b3),
        .nco_phase_b0        (nco_phase_b0),
        .nco_phase_b1        (nco_phase_b1),
        .nco_phase_b2        (nco_phase_b2),
        .nco_phase_b3        (nco_phase_b3),
        .tone_lower_b0       (tone_lower_b0),
        .tone_lower_b1       (tone_lower_b1),
        .tone_lower_b2       (tone_lower_b2),
        .tone_lower_b3       (tone_lower_b3),
        .tone_upper_b0       (tone_upper_b0),
        .tone_upper_b1       (tone_upper_b1),
        .tone_upper_b2       (tone_upper_b2),
        .tone_upper_b3       (tone_upper_b3)
    );

    // BLOCK TIMER
    logic block_last;
    logic update_issue;

    brc_block_timer u_block_timer (
        .clk          (clk),
        .reset        (main_reset),
        .blk_sync     (blk_sync),
        .block_last   (block_last),
        .update_issue (update_issue)
    );

    // SHADOW REGISTERS
    logic [15:0] shadow_gain_kp;
    logic [15:0] shadow_gain_ki;
    logic [8:0]  shadow_limit_count;
    logic [23:0] shadow_limit_mag;
    logic [15:0] shadow_target0;
    logic [15:0] shadow_target1;
    logic [15:0] shadow_target2;

    brc_shadow u_shadow (
        .clk                (clk),
        .axi_reset          (axi_reset),
        .scan_en            (scan_en),
        .block_last         (block_last),
        .commit_request     (commit_request),
        .commit_ack         (commit_ack),
        .gain_kp            (gain_kp),
        .gain_ki            (gain_ki),
        .limit_count        (limit_count),
        .limit_mag          (limit_mag),
        .target0            (target0),
        .target1            (target1),
        .target2            (target2),
        .nco_freq_b0        (nco_freq_b0),
        .nco_freq_b1        (nco_freq_b1),
        .nco_freq_b2        (nco_freq_b2),
        .nco_freq_b3        (nco_freq_b3),
        .nco_phase_b0       (nco_phase_b0),
        .nco_phase_b1       (nco_phase_b1),
        .nco_phase_b2       (nco_phase_b2),
        .nco_phase_b3       (nco_phase_b3),
        .tone_lower_b0      (tone_lower_b0),
        .tone_lower_b1      (tone_lower_b1),
        .tone_lower_b2      (tone_lower_b2),
        .tone_lower_b3      (tone_lower_b3),
        .tone_upper_b0      (tone_upper_b0),
        .tone_upper_b1      (tone_upper_b1),
        .tone_upper_b2      (tone_upper_b2),
        .tone_upper_b3      (tone_upper_b3),
        .shadow_gain_kp     (shadow_gain_kp),
        .shadow_gain_ki     (shadow_gain_ki),
        .shadow_limit_count (shadow_limit_count),
        .shadow_limit_mag   (shadow_limit_mag),
        .shadow_target0     (shadow_target0),
        .shadow_target1     (shadow_target1),
        .shadow_target2     (shadow_target2),
        .cfg_nco_freq_b0    (band0_cfg_nco_freq),
        .cfg_nco_freq_b1    (band1_cfg_nco_freq),
        .cfg_nco_freq_b2    (band2_cfg_nco_freq),
        .cfg_nco_freq_b3    (band3_cfg_nco_freq),
        .cfg_nco_phase_b0   (band0_cfg_nco_phase),
        .cfg_nco_phase_b1   (band1_cfg_nco_phase),
        .cfg_nco_phase_b2   (band2_cfg_nco_phase),
        .cfg_nco_phase_b3   (band3_cfg_nco_phase),
        .cfg_tone_lower_b0  (band0_cfg_tone_lower),
        .cfg_tone_lower_b1  (band1_cfg_tone_lower),
        .cfg_tone_lower_b2  (band2_cfg_tone_lower),
        .cfg_tone_lower_b3  (band3_cfg_tone_lower),
        .cfg_tone_upper_b0  (band0_cfg_tone_upper),
        .cfg_tone_upper_b1  (band1_cfg_tone_upper),
        .cfg_tone_upper_b2  (band2_cfg_tone_upper),
        .cfg_tone_upper_b3  (band3_cfg_tone_upper)
    );

    // BAND SUM
    brc_band_sum u_band_sum (
        .clk         (clk),
        .reset       (main_reset),
        .band0_data  (band0_out_data),
        .band0_valid (band0_out_valid),
        .band1_data  (band1_out_data),
        .band1_valid (band1_out_valid),
        .band2_data  (band2_out_data),
        .band2_valid (band2_out_valid),
        .band3_data  (band3_out_data),
        .band3_valid (band3_out_valid),
        .sum_data    (sum_data),
        .sum_valid   (sum_valid)
    );

    // PHASE CORRECTION LOOP
    logic        operand_valid;
    logic [19:0] operand_re;
    logic [19:0] operand_im;
    logic [2:0]  operand_tag;
    logic        result_valid;
    logic [15:0] result_angle;
    logic [23:0] result_magnitude;
    logic [2:0]  result_tag;
    logic        error_valid;
    logic [1:0]  error_overlap;
    logic [15:0] error_value;
    logic        error_qualified;

    brc_phase_error u_phase_error (
        .clk              (clk),
        .reset            (main_reset),
        .scan_en          (scan_en),
        .band0_tone_re    (band0_tone_re),
        .band0_tone_im    (band0_tone_im),
        .band0_tone_count (band0_tone_count),
        .band0_tone_upper (band0_tone_upper),
        .band0_tone_valid (band0_tone_valid),
        .band1_tone_re    (band1_tone_re),
        .band1_tone_im    (band1_tone_im),
        .band1_tone_count (band1_tone_count),
        .band1_tone_upper (band1_tone_upper),
        .band1_tone_valid (band1_tone_valid),
        .band2_tone_re    (band2_tone_re),
        .band2_tone_im    (band2_tone_im),
        .band2_tone_count (band2_tone_count),
        .band2_tone_upper (band2_tone_upper),
        .band2_tone_valid (band2_tone_valid),
        .band3_tone_re    (band3_tone_re),
        .band3_tone_im    (band3_tone_im),
        .band3_tone_count (band3_tone_count),
        .band3_tone_upper (band3_tone_upper),
        .band3_tone_valid (band3_tone_valid),
        .limit_count      (shadow_limit_count),
        .limit_mag        (shadow_limit_mag),
        .target0          (shadow_target0),
        .target1          (shadow_target1),
        .target2          (shadow_target2),
        .operand_valid    (operand_valid),
        .operand_re       (operand_re),
        .operand_im       (operand_im),
        .operand_tag      (operand_tag),
        .result_valid     (result_valid),
        .result_angle     (result_angle),
        .result_magnitude (result_magnitude),
        .result_tag       (result_tag),
        .error_valid      (error_valid),
        .error_overlap    (error_overlap),
        .error_value      (error_value),
        .error_qualified  (error_qualified)
    );

    brc_cordic u_cordic (
        .clk              (clk),
        .reset            (main_reset),
        .scan_en          (scan_en),
        .operand_valid    (operand_valid),
        .operand_re       (operand_re),
        .operand_im       (operand_im),
        .operand_tag      (operand_tag),
        .result_valid     (result_valid),
        .result_angle     (result_angle),
        .result_magnitude (result_magnitude),
        .result_tag       (result_tag)
    );

    // Band 0 is the phase reference, so its correction is constant zero.
    assign band0_phase_corr = '0;

    brc_loop_filter u_loop_filter (
        .clk                 (clk),
        .reset               (main_reset),
        .scan_en             (scan_en),
        .error_valid         (error_valid),
        .error_overlap       (error_overlap),
        .error_value         (error_value),
        .error_qualified     (error_qualified),
        .gain_kp             (shadow_gain_kp),
        .gain_ki             (shadow_gain_ki),
        .update_issue        (update_issue),
        .phase_load          (phase_load),
        .phase_corr_b1       (band1_phase_corr),
        .phase_corr_b2       (band2_phase_corr),
        .phase_corr_b3       (band3_phase_corr),
        .status_skipped      (status_skipped),
        .status_error0       (status_error0),
        .status_error1       (status_error1),
        .status_error2       (status_error2),
        .status_update_count (status_update_count),
        .status_updated      (status_updated)
    );

endmodule
