// Four-state reset check: no control output of brc_top is unknown once both resets have acted.
`timescale 1ns/1ps
module brc_xcheck_tb;

    // CLOCKS AND RESETS
    logic clk = 1'b0;
    logic axi_phase = 1'b0;
    logic rst_n = 1'b0;
    logic s_axi_aresetn = 1'b0;
    integer cycle = 0;
    integer errors = 0;

    always #0.44445 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        axi_phase <= ~axi_phase;
    end

    // PORTS
    logic [11:0] band_i [4];
    logic [11:0] band_q [4];
    logic [3:0] band_valid = 4'b0;
    logic [111:0] sum_data;
    logic sum_valid;
    logic s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
    logic [1:0] s_axi_bresp, s_axi_rresp;
    logic [31:0] s_axi_rdata;
    logic [15:0] scan_out;

    initial begin
        for (int band = 0; band < 4; band++) begin
            band_i[band] = 12'd0;
            band_q[band] = 12'd0;
        end
    end

    brc_top dut (
        .clk           (clk),
        .axi_phase     (axi_phase),
        .rst_n         (rst_n),
        .s_axi_aresetn (s_axi_aresetn),
        .band0_i       (band_i[0]),
        .band0_q       (band_q[0]),
        .band0_valid   (band_valid[0]),
        .band1_i       (band_i[1]),
        .band1_q       (band_q[1]),
        .band1_valid   (band_valid[1]),
        .band2_i       (band_i[2]),
        .band2_q       (band_q[2]),
        .band2_valid   (band_valid[2]),
        .band3_i       (band_i[3]),
        .band3_q       (band_q[3]),
        .band3_valid   (band_valid[3]),
        .sum_data      (sum_data),
        .sum_valid     (sum_valid),
        .s_axi_awaddr  (8'h00),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (32'h0),
        .s_axi_wstrb   (4'h0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b1),
        .s_axi_araddr  (8'h00),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b1),
        .scan_en       (1'b0),
        .scan_in       (16'h0),
        .scan_out      (scan_out)
    );

    // RESET SEQUENCE
    // Both resets held for their minimum lengths from an unknown start: 128 clk cycles and 16 axi_clk cycles.
    initial begin
        repeat (128) @(posedge clk);
        #0.1 rst_n = 1'b1;
    end

    initial begin
        repeat (32) @(posedge clk);
        #0.1 s_axi_aresetn = 1'b1;
    end

    // CHECK
    // Judged from 16 cycles after release, so the synchronizers and the partitions' reset registers have acted.
    always @(negedge clk) begin
        if (cycle > 150 && cycle < 600) begin
            // Each output is tested alone, since Icarus reports a concatenation as unknown.
            if ($isunknown(sum_valid) || $isunknown(s_axi_awready) || $isunknown(s_axi_wready)
                || $isunknown(s_axi_bvalid) || $isunknown(s_axi_bresp) || $isunknown(s_axi_arready)
                || $isunknown(s_axi_rvalid) || $isunknown(s_axi_rresp)) begin
                errors = errors + 1;
                if (errors < 5)
                    $display("XCHECK unknown control output at cycle %0d: sum_valid=%b awready=%b wready=%b bvalid=%b bresp=%b arready=%b rvalid=%b rresp=%b",
                             cycle, sum_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                             s_axi_arready, s_axi_rvalid, s_axi_rresp);
            end
        end
        if (cycle == 600) begin
            if (errors == 0)
                $display("XCHECK PASS");
            else
                $display("XCHECK FAIL %0d", errors);
            $finish;
        end
    end

endmodule
