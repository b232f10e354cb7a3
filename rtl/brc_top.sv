// Top level of Gayageum-BRC with the four band partitions and the spine between them.
module brc_top (
    input  logic         clk,
    input  logic         axi_phase,
    input  logic         rst_n,
    input  logic         s_axi_aresetn,
    input  logic [11:0]  band0_i,
    input  logic [11:0]  band0_q,
    input  logic         band0_valid,
    input  logic [11:0]  band1_i,
    input  logic [11:0]  band1_q,
    input  logic         band1_valid,
    input  logic [11:0]  band2_i,
    input  logic [11:0]  band2_q,
    input  logic         band2_valid,
    input  logic [11:0]  band3_i,
    input  logic [11:0]  band3_q,
    input  logic         band3_valid,
    output logic [111:0] sum_data,
    output logic         sum_valid,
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
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // PARTITION NETS
    logic band_rst_n;
    logic blk_sync;
    logic phase_load;

    logic [31:0]  band0_cfg_nco_freq;
    logic [15:0]  band0_cfg_nco_phase;
    logic [31:0]  band0_cfg_tone_lower;
    logic [31:0]  band0_cfg_tone_upper;
    logic [15:0]  band0_phase_corr;
    logic [103:0] band0_out_data;
    logic         band0_out_valid;
    logic [19:0]  band0_tone_re;
    logic [19:0]  band0_tone_im;
    logic [8:0]   band0_tone_count;
    logic         band0_tone_upper;
    logic         band0_tone_valid;
    logic [7:0]   band0_scan_in;
    logic [7:0]   band0_scan_out;

    logic [31:0]  band1_cfg_nco_freq;
    logic [15:0]  band1_cfg_nco_phase;
    logic [31:0]  band1_cfg_tone_lower;
    logic [31:0]  band1_cfg_tone_upper;
    logic [15:0]  band1_phase_corr;
    logic [103:0] band1_out_data;
    logic         band1_out_valid;
    logic [19:0]  band1_tone_re;
    logic [19:0]  band1_tone_im;
    logic [8:0]   band1_tone_count;
    logic         band1_tone_upper;
    logic         band1_tone_valid;
    logic [7:0]   band1_scan_in;
    logic [7:0]   band1_scan_out;

    logic [31:0]  band2_cfg_nco_freq;
    logic [15:0]  band2_cfg_nco_phase;
    logic [31:0]  band2_cfg_tone_lower;
    logic [31:0]  band2_cfg_tone_upper;
    logic [15:0]  band2_phase_corr;
    logic [103:0] band2_out_data;
    logic         band2_out_valid;
    logic [19:0]  band2_tone_re;
    logic [19:0]  band2_tone_im;
    logic [8:0]   band2_tone_count;
    logic         band2_tone_upper;
    logic         band2_tone_valid;
    logic [7:0]   band2_scan_in;
    logic [7:0]   band2_scan_out;

    logic [31:0]  band3_cfg_nco_freq;
    logic [15:0]  band3_cfg_nco_phase;
    logic [31:0]  band3_cfg_tone_lower;
    logic [31:0]  band3_cfg_tone_upper;
    logic [15:0]  band3_phase_corr;
    logic [103:0] band3_out_data;
    logic         band3_out_valid;
    logic [19:0]  band3_tone_re;
    logic [19:0]  band3_tone_im;
    logic [8:0]   band3_tone_count;
    logic         band3_tone_upper;
    logic         band3_tone_valid;
    logic [7:0]   band3_scan_in;
    logic [7:0]   band3_scan_out;

    // SPINE
    brc_spine u_spine (
        .clk                  (clk),
        .axi_phase            (axi_phase),
        .rst_n                (rst_n),
        .s_axi_aresetn        (s_axi_aresetn),
        .scan_en              (scan_en),
        .s_axi_awaddr         (s_axi_awaddr),
        .s_axi_awvalid        (s_axi_awvalid),
        .s_axi_awready        (s_axi_awready),
        .s_axi_wdata          (s_axi_wdata),
        .s_axi_wstrb          (s_axi_wstrb),
        .s_axi_wvalid         (s_axi_wvalid),
        .s_axi_wready         (s_axi_wready),
        .s_axi_bresp          (s_axi_bresp),
        .s_axi_bvalid         (s_axi_bvalid),
        .s_axi_bready         (s_axi_bready),
        .s_axi_araddr         (s_axi_araddr),
        .s_axi_arvalid        (s_axi_arvalid),
        .s_axi_arready        (s_axi_arready),
        .s_axi_rdata          (s_axi_rdata),
        .s_axi_rresp          (s_axi_rresp),
        .s_axi_rvalid         (s_axi_rvalid),
        .s_axi_rready         (s_axi_rready),
        .sum_data             (sum_data),
        .sum_valid            (sum_valid),
        .band_rst_n           (band_rst_n),
        .blk_sync             (blk_sync),
        .phase_load           (phase_load),
        .band0_cfg_nco_freq   (band0_cfg_nco_freq),
        .band0_cfg_nco_phase  (band0_cfg_nco_phase),
        .band0_cfg_tone_lower (band0_cfg_tone_lower),
        .band0_cfg_tone_upper (band0_cfg_tone_upper),
        .band0_phase_corr     (band0_phase_corr),
        .band0_out_data       (band0_out_data),
        .band0_out_valid      (band0_out_valid),
        .band0_tone_re        (band0_tone_re),
        .band0_tone_im        (band0_tone_im),
        .band0_tone_count     (band0_tone_count),
        .band0_tone_upper     (band0_tone_upper),
        .band0_tone_valid     (band0_tone_valid),
        .band1_cfg_nco_freq   (band1_cfg_nco_freq),
        .band1_cfg_nco_phase  (band1_cfg_nco_phase),
        .band1_cfg_tone_lower (band1_cfg_tone_lower),
        .band1_cfg_tone_upper (band1_cfg_tone_upper),
        .band1_phase_corr     (band1_phase_corr),
        .band1_out_data       (band1_out_data),
        .band1_out_valid      (band1_out_valid),
        .band1_tone_re        (band1_tone_re),
        .band1_tone_im        (band1_tone_im),
        .band1_tone_count     (band1_tone_count),
        .band1_tone_upper     (band1_tone_upper),
        .band1_tone_valid     (band1_tone_valid),
        .band2_cfg_nco_freq   (band2_cfg_nco_freq),
        .band2_cfg_nco_phase  (band2_cfg_nco_phase),
        .band2_cfg_tone_lower (band2_cfg_tone_lower),
        .band2_cfg_tone_upper (band2_cfg_tone_upper),
        .band2_phase_corr     (band2_phase_corr),
        .band2_out_data       (band2_out_data),
        .band2_out_valid      (band2_out_valid),
        .band2_tone_re        (band2_tone_re),
        .band2_tone_im        (band2_tone_im),
        .band2_tone_count     (band2_tone_count),
        .band2_tone_upper     (band2_tone_upper),
        .band2_tone_valid     (band2_tone_valid),
        .band3_cfg_nco_freq   (band3_cfg_nco_freq),
        .band3_cfg_nco_phase  (band3_cfg_nco_phase),
        .band3_cfg_tone_lower (band3_cfg_tone_lower),
        .band3_cfg_tone_upper (band3_cfg_tone_upper),
        .band3_phase_corr     (band3_phase_corr),
        .band3_out_data       (band3_out_data),
        .band3_out_valid      (band3_out_valid),
        .band3_tone_re        (band3_tone_re),
        .band3_tone_im        (band3_tone_im),
        .band3_tone_count     (band3_tone_count),
        .band3_tone_upper     (band3_tone_upper),
        .band3_tone_valid     (band3_tone_valid)
    );

    // BAND 0
    brc_band u_band0 (
        .in_i           (band0_i),
        .in_q           (band0_q),
        .in_valid       (band0_valid),
        .clk            (clk),
        .rst_n          (band_rst_n),
        .band_id        (2'd0),
        .blk_sync       (blk_sync),
        .cfg_nco_freq   (band0_cfg_nco_freq),
        .cfg_nco_phase  (band0_cfg_nco_phase),
        .cfg_tone_lower (band0_cfg_tone_lower),
        .cfg_tone_upper (band0_cfg_tone_upper),
        .phase_corr     (band0_phase_corr),
        .phase_load     (phase_load),
        .out_data       (band0_out_data),
        .out_valid      (band0_out_valid),
        .tone_re        (band0_tone_re),
        .tone_im        (band0_tone_im),
        .tone_count     (band0_tone_count),
        .tone_upper     (band0_tone_upper),
        .tone_valid     (band0_tone_valid),
        .scan_en        (scan_en),
        .scan_in        (band0_scan_in),
        .scan_out       (band0_scan_out)
    );

    // BAND 1
    brc_band u_band1 (
        .in_i           (band1_i),
        .in_q           (band1_q),
        .in_valid       (band1_valid),
        .clk            (clk),
        .rst_n          (band_rst_n),
        .band_id        (2'd1),
        .blk_sync       (blk_sync),
        .cfg_nco_freq   (band1_cfg_nco_freq),
        .cfg_nco_phase  (band1_cfg_nco_phase),
        .cfg_tone_lower (band1_cfg_tone_lower),
        .cfg_tone_upper (band1_cfg_tone_upper),
        .phase_corr     (band1_phase_corr),
        .phase_load     (phase_load),
        .out_data       (band1_out_data),
        .out_valid      (band1_out_valid),
        .tone_re        (band1_tone_re),
        .tone_im        (band1_tone_im),
        .tone_count     (band1_tone_count),
        .tone_upper     (band1_tone_upper),
        .tone_valid     (band1_tone_valid),
        .scan_en        (scan_en),
        .scan_in        (band1_scan_in),
        .scan_out       (band1_scan_out)
    );

    // BAND 2
    brc_band u_band2 (
        .in_i           (band2_i),
        .in_q           (band2_q),
        .in_valid       (band2_valid),
        .clk            (clk),
        .rst_n          (band_rst_n),
        .band_id        (2'd2),
        .blk_sync       (blk_sync),
        .cfg_nco_freq   (band2_cfg_nco_freq),
        .cfg_nco_phase  (band2_cfg_nco_phase),
        .cfg_tone_lower (band2_cfg_tone_lower),
        .cfg_tone_upper (band2_cfg_tone_upper),
        .phase_corr     (band2_phase_corr),
        .phase_load     (phase_load),
        .out_data       (band2_out_data),
        .out_valid      (band2_out_valid),
        .tone_re        (band2_tone_re),
        .tone_im        (band2_tone_im),
        .tone_count     (band2_tone_count),
        .tone_upper     (band2_tone_upper),
        .tone_valid     (band2_tone_valid),
        .scan_en        (scan_en),
        .scan_in        (band2_scan_in),
        .scan_out       (band2_scan_out)
    );

    // BAND 3
    brc_band u_band3 (
        .in_i           (band3_i),
        .in_q           (band3_q),
        .in_valid       (band3_valid),
        .clk            (clk),
        .rst_n          (band_rst_n),
        .band_id        (2'd3),
        .blk_sync       (blk_sync),
        .cfg_nco_freq   (band3_cfg_nco_freq),
        .cfg_nco_phase  (band3_cfg_nco_phase),
        .cfg_tone_lower (band3_cfg_tone_lower),
        .cfg_tone_upper (band3_cfg_tone_upper),
        .phase_corr     (band3_phase_corr),
        .phase_load     (phase_load),
        .out_data       (band3_out_data),
        .out_valid      (band3_out_valid),
        .tone_re        (band3_tone_re),
        .tone_im        (band3_tone_im),
        .tone_count     (band3_tone_count),
        .tone_upper     (band3_tone_upper),
        .tone_valid     (band3_tone_valid),
        .scan_en        (scan_en),
        .scan_in        (band3_scan_in),
        .scan_out       (band3_scan_out)
    );

    // SCAN CHAINS
    // Top chain j runs through chains 2*(j mod 4) and 2*(j mod 4)+1 of partition j div 4. The
    // spine segments and lockup latches are inserted with the scan flops after synthesis.
    for (genvar pair = 0; pair < 4; pair++) begin : g_scan_band0
        assign band0_scan_in[2*pair] = scan_in[pair];
        assign band0_scan_in[2*pair+1] = band0_scan_out[2*pair];
        assign scan_out[pair] = band0_scan_out[2*pair+1];
    end

    for (genvar pair = 0; pair < 4; pair++) begin : g_scan_band1
        assign band1_scan_in[2*pair] = scan_in[4+pair];
        assign band1_scan_in[2*pair+1] = band1_scan_out[2*pair];
        assign scan_out[4+pair] = band1_scan_out[2*pair+1];
    end

    for (genvar pair = 0; pair < 4; pair++) begin : g_scan_band2
        assign band2_scan_in[2*pair] = scan_in[8+pair];
        assign band2_scan_in[2*pair+1] = band2_scan_out[2*pair];
        assign scan_out[8+pair] = band2_scan_out[2*pair+1];
    end

    for (genvar pair = 0; pair < 4; pair++) begin : g_scan_band3
        assign band3_scan_in[2*pair] = scan_in[12+pair];
        assign band3_scan_in[2*pair+1] = band3_scan_out[2*pair];
        assign scan_out[12+pair] = band3_scan_out[2*pair+1];
    end

endmodule
