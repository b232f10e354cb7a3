// Shadow registers that carry the software configuration into the clk domain once a block.
module brc_shadow (
    input  logic        clk,
    input  logic        axi_reset,
    input  logic        scan_en,
    input  logic        block_last,
    input  logic        commit_request,
    output logic        commit_ack,
    input  logic [15:0] gain_kp,
    input  logic [15:0] gain_ki,
    input  logic [8:0]  limit_count,
    input  logic [23:0] limit_mag,
    input  logic [15:0] target0,
    input  logic [15:0] target1,
    input  logic [15:0] target2,
    input  logic [31:0] nco_freq_b0,
    input  logic [31:0] nco_freq_b1,
    input  logic [31:0] nco_freq_b2,
    input  logic [31:0] nco_freq_b3,
    input  logic [15:0] nco_phase_b0,
    input  logic [15:0] nco_phase_b1,
    input  logic [15:0] nco_phase_b2,
    input  logic [15:0] nco_phase_b3,
    input  logic [31:0] tone_lower_b0,
    input  logic [31:0] tone_lower_b1,
    input  logic [31:0] tone_lower_b2,
    input  logic [31:0] tone_lower_b3,
    input  logic [31:0] tone_upper_b0,
    input  logic [31:0] tone_upper_b1,
    input  logic [31:0] tone_upper_b2,
    input  logic [31:0] tone_upper_b3,
    output logic [15:0] shadow_gain_kp,
    output logic [15:0] shadow_gain_ki,
    output logic [8:0]  shadow_limit_count,
    output logic [23:0] shadow_limit_mag,
    output logic [15:0] shadow_target0,
    output logic [15:0] shadow_target1,
    output logic [15:0] shadow_target2,
    output logic [31:0] cfg_nco_freq_b0,
    output logic [31:0] cfg_nco_freq_b1,
    output logic [31:0] cfg_nco_freq_b2,
    output logic [31:0] cfg_nco_freq_b3,
    output logic [15:0] cfg_nco_phase_b0,
    output logic [15:0] cfg_nco_phase_b1,
    output logic [15:0] cfg_nco_phase_b2,
    output logic [15:0] cfg_nco_phase_b3,
    output logic [31:0] cfg_tone_lower_b0,
    output logic [31:0] cfg_tone_lower_b1,
    output logic [31:0] cfg_tone_lower_b2,
    output logic [31:0] cfg_tone_lower_b3,
    output logic [31:0] cfg_tone_upper_b0,
    output logic [31:0] cfg_tone_upper_b1,
    output logic [31:0] cfg_tone_upper_b2,
    output logic [31:0] cfg_tone_upper_b3
);

    // LOAD
    // The software registers and the request are on axi_clk, whose edges are clk edges, so they
    // are read here directly. The main reset holds block_last low and never opens these gates.
    // The synchronized AXI reset loads the defaults at every edge while it is high.
    logic load;
    logic shadow_load;

    assign load = block_last && (commit_request != commit_ack);
    assign shadow_load = load || axi_reset;

    // CLOCK GATES
    // One gate for the loop settings and one beside each partition's configuration pins.
    logic loop_clk;
    logic [3:0] band_clk;

    brc_clock_gate u_loop_gate (
        .clk         (clk),
        .enable      (shadow_load),
        .test_enable (scan_en),
        .gated_clk   (loop_clk)
    );

    for (genvar band = 0; band < 4; band++) begin : g_band_gate
        brc_clock_gate u_gate (
            .clk         (clk),
            .enable      (shadow_load),
            .test_enable (scan_en),
            .gated_clk   (band_clk[band])
        );
    end

    // LOOP SETTINGS
    always_ff @(posedge loop_clk) begin
        if (axi_reset) begin
            commit_ack <= 1'b0;
            shadow_gain_kp <= '0;
            shadow_gain_ki <= '0;
            shadow_limit_count <= '0;
            shadow_limit_mag <= '0;
            shadow_target0 <= '0;
            shadow_target1 <= '0;
            shadow_target2 <= '0;
        end else begin
            commit_ack <= commit_request;
            shadow_gain_kp <= gain_kp;
            shadow_gain_ki <= gain_ki;
            shadow_limit_count <= limit_count;
            shadow_limit_mag <= limit_mag;
            shadow_target0 <= target0;
            shadow_target1 <= target1;
            shadow_target2 <= target2;
        end
    end

    // BAND CONFIGURATION
    always_ff @(posedge band_clk[0]) begin
        if (axi_reset) begin
            cfg_nco_freq_b0 <= '0;
            cfg_nco_phase_b0 <= '0;
            cfg_tone_lower_b0 <= '0;
            cfg_tone_upper_b0 <= '0;
        end else begin
            cfg_nco_freq_b0 <= nco_freq_b0;
            cfg_nco_phase_b0 <= nco_phase_b0;
            cfg_tone_lower_b0 <= tone_lower_b0;
            cfg_tone_upper_b0 <= tone_upper_b0;
        end
    end

    always_ff @(posedge band_clk[1]) begin
        if (axi_reset) begin
            cfg_nco_freq_b1 <= '0;
            cfg_nco_phase_b1 <= '0;
            cfg_tone_lower_b1 <= '0;
            cfg_tone_upper_b1 <= '0;
        end else begin
            cfg_nco_freq_b1 <= nco_freq_b1;
            cfg_nco_phase_b1 <= nco_phase_b1;
            cfg_tone_lower_b1 <= tone_lower_b1;
            cfg_tone_upper_b1 <= tone_upper_b1;
        end
    end

    always_ff @(posedge band_clk[2]) begin
        if (axi_reset) begin
            cfg_nco_freq_b2 <= '0;
            cfg_nco_phase_b2 <= '0;
            cfg_tone_lower_b2 <= '0;
            cfg_tone_upper_b2 <= '0;
        end else begin
            cfg_nco_freq_b2 <= nco_freq_b2;
            cfg_nco_phase_b2 <= nco_phase_b2;
            cfg_tone_lower_b2 <= tone_lower_b2;
            cfg_tone_upper_b2 <= tone_upper_b2;
        end
    end

    always_ff @(posedge band_clk[3]) begin
        if (axi_reset) begin
            cfg_nco_freq_b3 <= '0;
            cfg_nco_phase_b3 <= '0;
            cfg_tone_lower_b3 <= '0;
            cfg_tone_upper_b3 <= '0;
        end else begin
            cfg_nco_freq_b3 <= nco_freq_b3;
            cfg_nco_phase_b3 <= nco_phase_b3;
            cfg_tone_lower_b3 <= tone_lower_b3;
            cfg_tone_upper_b3 <= tone_upper_b3;
        end
    end

endmodule
