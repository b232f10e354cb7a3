// Software registers of the AXI4-Lite map, the commit request and the read multiplexer.
module brc_regfile (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        write_enable,
    input  logic [5:0]  write_word,
    input  logic [31:0] write_data,
    input  logic [3:0]  write_strobe,
    output logic        write_error,
    input  logic [5:0]  read_word,
    output logic [31:0] read_data,
    output logic        read_error,
    output logic        commit_request,
    input  logic        commit_ack,
    input  logic [2:0]  status_skipped,
    input  logic [31:0] status_update_count,
    input  logic        status_updated,
    input  logic [15:0] status_error0,
    input  logic [15:0] status_error1,
    input  logic [15:0] status_error2,
    input  logic [15:0] status_corr1,
    input  logic [15:0] status_corr2,
    input  logic [15:0] status_corr3,
    output logic [15:0] gain_kp,
    output logic [15:0] gain_ki,
    output logic [8:0]  limit_count,
    output logic [23:0] limit_mag,
    output logic [15:0] target0,
    output logic [15:0] target1,
    output logic [15:0] target2,
    output logic [31:0] nco_freq_b0,
    output logic [31:0] nco_freq_b1,
    output logic [31:0] nco_freq_b2,
    output logic [31:0] nco_freq_b3,
    output logic [15:0] nco_phase_b0,
    output logic [15:0] nco_phase_b1,
    output logic [15:0] nco_phase_b2,
    output logic [15:0] nco_phase_b3,
    output logic [31:0] tone_lower_b0,
    output logic [31:0] tone_lower_b1,
    output logic [31:0] tone_lower_b2,
    output logic [31:0] tone_lower_b3,
    output logic [31:0] tone_upper_b0,
    output logic [31:0] tone_upper_b1,
    output logic [31:0] tone_upper_b2,
    output logic [31:0] tone_upper_b3
);

    // WORD OFFSETS
    localparam logic [5:0] WORD_CTRL = 6'h00;
    localparam logic [5:0] WORD_STATUS = 6'h01;
    localparam logic [5:0] WORD_UPDATE_COUNT = 6'h02;
    localparam logic [5:0] WORD_UPDATE_CYCLE = 6'h03;
    localparam logic [5:0] WORD_GAIN = 6'h04;
    localparam logic [5:0] WORD_LIMIT_COUNT = 6'h05;
    localparam logic [5:0] WORD_LIMIT_MAG = 6'h06;
    localparam logic [5:0] WORD_TARGET0 = 6'h08;
    localparam logic [5:0] WORD_TARGET1 = 6'h09;
    localparam logic [5:0] WORD_TARGET2 = 6'h0A;
    localparam logic [5:0] WORD_ERROR0 = 6'h0C;
    localparam logic [5:0] WORD_ERROR1 = 6'h0D;
    localparam logic [5:0] WORD_ERROR2 = 6'h0E;
    localparam logic [5:0] WORD_CORR1 = 6'h11;
    localparam logic [5:0] WORD_CORR2 = 6'h12;
    localparam logic [5:0] WORD_CORR3 = 6'h13;
    localparam logic [1:0] BAND_NCO_FREQ = 2'd0;
    localparam logic [1:0] BAND_NCO_PHASE = 2'd1;
    localparam logic [1:0] BAND_TONE_LOWER = 2'd2;
    localparam logic [1:0] BAND_TONE_UPPER = 2'd3;
    localparam logic [11:0] UPDATE_CYCLE = 12'd808;

    // Words 0x20 to 0x2F hold the four bands' registers, four words a band.
    function automatic logic mapped(input logic [5:0] word);
        case (word)
            WORD_CTRL, WORD_STATUS, WORD_UPDATE_COUNT, WORD_UPDATE_CYCLE,
            WORD_GAIN, WORD_LIMIT_COUNT, WORD_LIMIT_MAG,
            WORD_TARGET0, WORD_TARGET1, WORD_TARGET2,
            WORD_ERROR0, WORD_ERROR1, WORD_ERROR2,
            WORD_CORR1, WORD_CORR2, WORD_CORR3:
                mapped = 1'b1;
            default:
                mapped = word[5:4] == 2'b10;
        endcase
    endfunction

    // WRITE DECODE
    logic       band_write;
    logic [1:0] band_write_index;
    logic [1:0] band_write_register;

    assign write_error = !mapped(write_word);
    assign band_write = write_enable && write_word[5:4] == 2'b10;
    assign band_write_index = write_word[3:2];
    assign band_write_register = write_word[1:0];

    // COMMIT REQUEST
    logic commit;

    assign commit = write_enable && write_word == WORD_CTRL && write_strobe[0] && write_data[0];

    always_ff @(posedge clk) begin
        if (reset)
            commit_request <= 1'b0;
        else if (commit)
            commit_request <= !commit_request;
    end

    // LOOP REGISTERS
    brc_config_register #(.WIDTH(32)) u_gain (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .write        (write_enable && write_word == WORD_GAIN),
        .write_data   (write_data),
        .write_strobe (write_strobe),
        .value        ({gain_ki, gain_kp})
    );

    brc_config_register #(.WIDTH(9)) u_limit_count (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .write        (write_enable && write_word == WORD_LIMIT_COUNT),
        .write_data   (write_data),
        .write_strobe (write_strobe),
        .value        (limit_count)
    );

    brc_config_register #(.WIDTH(24)) u_limit_mag (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .write        (write_enable && write_word == WORD_LIMIT_MAG),
        .write_data   (write_data),
        .write_strobe (write_strobe),
        .value        (limit_mag)
    );

    brc_config_register #(.WIDTH(16)) u_target0 (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .write        (write_enable && write_word == WORD_TARGET0),
        .write_data   (write_data),
        .write_strobe (write_strobe),
        .value        (target0)
    );

    brc_config_register #(.WIDTH(16)) u_target1 (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .write        (write_enable && write_word == WORD_TARGET1),
        .write_data   (write_data),
        .write_strobe (write_strobe),
        .value        (target1)
    );

    brc_config_register #(.WIDTH(16)) u_target2 (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .write        (write_enable && write_word == WORD_TARGET2),
        .write_data   (write_data),
        .write_strobe (write_strobe),
        .value        (target2)
    );

    // BAND REGISTERS
    logic [3:0][31:0] nco_freq;
    logic [3:0][15:0] nco_phase;
    logic [3:0][31:0] tone_lower;
    logic [3:0][31:0] tone_upper;

    for (genvar band = 0; band < 4; band++) begin : g_band
        logic selected;

        assign selected = band_write && band_write_index == band;

        brc_config_register #(.WIDTH(32)) u_nco_freq (
            .clk          (clk),
            .reset        (reset),
            .scan_en      (scan_en),
            .write        (selected && band_write_register == BAND_NCO_FREQ),
            .write_data   (write_data),
            .write_strobe (write_strobe),
            .value        (nco_freq[band])
        );

        brc_config_register #(.WIDTH(16)) u_nco_phase (
            .clk          (clk),
            .reset        (reset),
            .scan_en      (scan_en),
            .write        (selected && band_write_register == BAND_NCO_PHASE),
            .write_data   (write_data),
            .write_strobe (write_strobe),
            .value        (nco_phase[band])
        );

        brc_config_register #(.WIDTH(32)) u_tone_lower (
            .clk          (clk),
            .reset        (reset),
            .scan_en      (scan_en),
            .write        (selected && band_write_register == BAND_TONE_LOWER),
            .write_data   (write_data),
            .write_strobe (write_strobe),
            .value        (tone_lower[band])
        );

        brc_config_register #(.WIDTH(32)) u_tone_upper (
            .clk          (clk),
            .reset        (reset),
            .scan_en      (scan_en),
            .write        (selected && band_write_register == BAND_TONE_UPPER),
            .write_data   (write_data),
            .write_strobe (write_strobe),
            .value        (tone_upper[band])
        );
    end

    assign nco_freq_b0 = nco_freq[0];
    assign nco_freq_b1 = nco_freq[1];
    assign nco_freq_b2 = nco_freq[2];
    assign nco_freq_b3 = nco_freq[3];
    assign nco_phase_b0 = nco_phase[0];
    assign nco_phase_b1 = nco_phase[1];
    assign nco_phase_b2 = nco_phase[2];
    assign nco_phase_b3 = nco_phase[3];
    assign tone_lower_b0 = tone_lower[0];
    assign tone_lower_b1 = tone_lower[1];
    assign tone_lower_b2 = tone_lower[2];
    assign tone_lower_b3 = tone_lower[3];
    assign tone_upper_b0 = tone_upper[0];
    assign tone_upper_b1 = tone_upper[1];
    assign tone_upper_b2 = tone_upper[2];
    assign tone_upper_b3 = tone_upper[3];

    // READ MULTIPLEXER
    // Status comes from the clk domain. Its registers change only at clk edges, and axi_clk
    // edges are clk edges, so a read sees either the old or the new value of a whole register.
    logic [31:0] band_read_data;

    assign read_error = !mapped(read_word);

    always_comb begin
        case (read_word[1:0])
            BAND_NCO_FREQ:
                band_read_data = nco_freq[read_word[3:2]];
            BAND_NCO_PHASE:
                band_read_data = {16'd0, nco_phase[read_word[3:2]]};
            BAND_TONE_LOWER:
                band_read_data = tone_lower[read_word[3:2]];
            default:
                band_read_data = tone_upper[read_word[3:2]];
        endcase
    end

    always_comb begin
        case (read_word)
            WORD_STATUS:
                read_data = {28'd0, status_skipped, commit_request ^ commit_ack};
            WORD_UPDATE_COUNT:
                read_data = status_update_count;
            WORD_UPDATE_CYCLE:
                read_data = {20'd0, status_updated ? UPDATE_CYCLE : 12'd0};
            WORD_GAIN:
                read_data = {gain_ki, gain_kp};
            WORD_LIMIT_COUNT:
                read_data = {23'd0, limit_count};
            WORD_LIMIT_MAG:
                read_data = {8'd0, limit_mag};
            WORD_TARGET0:
                read_data = {16'd0, target0};
            WORD_TARGET1:
                read_data = {16'd0, target1};
            WORD_TARGET2:
                read_data = {16'd0, target2};
            WORD_ERROR0:
                read_data = {16'd0, status_error0};
            WORD_ERROR1:
                read_data = {16'd0, status_error1};
            WORD_ERROR2:
                read_data = {16'd0, status_error2};
            WORD_CORR1:
                read_data = {16'd0, status_corr1};
            WORD_CORR2:
                read_data = {16'd0, status_corr2};
            WORD_CORR3:
                read_data = {16'd0, status_corr3};
            default:
                read_data = read_word[5:4] == 2'b10 ? band_read_data : 32'd0;
        endcase
    end

endmodule
