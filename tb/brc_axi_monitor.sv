module brc_axi_monitor
    import brc_tb_pkg::*;
(
    input  logic        clk,
    input  logic        aclk,
    input  logic [31:0] cycle,
    input  logic        aresetn,
    input  logic [7:0]  awaddr,
    input  logic        awvalid,
    input  logic        awready,
    input  logic [31:0] wdata,
    input  logic [3:0]  wstrb,
    input  logic        wvalid,
    input  logic        wready,
    input  logic [1:0]  bresp,
    input  logic        bvalid,
    input  logic        bready,
    input  logic [7:0]  araddr,
    input  logic        arvalid,
    input  logic        arready,
    input  logic [31:0] rdata,
    input  logic [1:0]  rresp,
    input  logic        rvalid,
    input  logic        rready,
    output logic        slave_ready_reset,
    output logic        armed,
    output int          errors
);

    localparam int PRINT_LIMIT = 20;

    int handshakes = 0;
    int reads_checked = 0;
    int reset_edges = 0;                 // edges checked with the slave in reset

    initial begin
        errors = 0;
        armed = 1'b0;
    end

    task automatic fail(input logic [31:0] at_cycle, input string message);
        errors++;
        if (errors <= PRINT_LIMIT) $display("ERROR cycle %0d: AXI %s", at_cycle, message);
    endtask

    // SAMPLING
    // Slave outputs are taken half a clk period before each axi_clk edge.
    logic [31:0] seen_cycle = 32'd0;
    logic        seen_awready = 1'b0;
    logic        seen_wready = 1'b0;
    logic        seen_bvalid = 1'b0;
    logic [1:0]  seen_bresp = 2'b0;
    logic        seen_arready = 1'b0;
    logic        seen_rvalid = 1'b0;
    logic [1:0]  seen_rresp = 2'b0;
    logic [31:0] seen_rdata = 32'h0;

    always @(negedge clk) begin
        if (!aclk) begin
            seen_cycle <= cycle;
            seen_awready <= awready;
            seen_wready <= wready;
            seen_bvalid <= bvalid;
            seen_bresp <= bresp;
            seen_arready <= arready;
            seen_rvalid <= rvalid;
            seen_rresp <= rresp;
            seen_rdata <= rdata;
        end
    end

    // RESET WINDOW
    // The ready and response flops clear at every edge that samples s_axi_aresetn low, and stay
    // clear through the synchronized reset, three flops later. The rest of the slave resets one
    // edge after the synchronized reset. chain[2] is the synchronized reset and chain[3] the reset
    // of the rest of the slave, each as seen at the coming edge.
    logic [3:0] chain = 4'b0;
    logic       previous_pin_low = 1'b0;

    assign slave_ready_reset = chain[2] || !aresetn;

    // EDGE CHECKS
    logic        idle_expected = 1'b0;
    logic        previous_both_valid = 1'b0;
    logic        previous_arvalid = 1'b0;
    logic        previous_awready = 1'b0;
    logic        previous_arready = 1'b0;
    logic        bvalid_held = 1'b0;
    logic [1:0]  held_bresp = 2'b0;
    logic        rvalid_held = 1'b0;
    logic [1:0]  held_rresp = 2'b0;
    logic [31:0] held_rdata = 32'h0;
    logic        write_outstanding = 1'b0;
    logic        expect_bvalid = 1'b0;
    logic [7:0]  write_addr = 8'h0;
    logic        read_outstanding = 1'b0;
    logic        expect_rvalid = 1'b0;
    logic [7:0]  read_addr = 8'h0;
    logic [31:0] read_expected = 32'h0;
    logic [31:0] registers [64];

    initial begin
        for (int i = 0; i < 64; i++) registers[i] = 32'h0;
    end

    always @(posedge aclk) begin
        logic [31:0] edge_number;
        logic        pin_low;
        logic        ready_reset;
        logic        rest_reset;
        logic        handshake_barred;
        logic        aw_done;
        logic        w_done;
        logic        ar_done;
        logic        b_done;
        logic        r_done;
        logic [31:0] mask;
        logic [31:0] bits;

        edge_number = seen_cycle + 32'd1;
        pin_low = !aresetn;
        ready_reset = chain[2] || pin_low;
        rest_reset = chain[3];
        handshake_barred = (pin_low && previous_pin_low) || rest_reset;
        aw_done = awvalid && seen_awready;
        w_done = wvalid && seen_wready;
        ar_done = arvalid && seen_arready;
        b_done = seen_bvalid && bready;
        r_done = seen_rvalid && rready;

        // The block's divider may pulse at edge 1 from its power-up state, so the model starts at edge 3.
        if (edge_number >= 3) chain <= {chain[2:0], !aresetn};
        if (rest_reset) armed = 1'b1;

        if (armed) begin
            if (rest_reset) reset_edges++;
            if (handshake_barred && (aw_done || w_done || ar_done || b_done || r_done))
                fail(edge_number, $sformatf("handshake completed after the AXI reset was sampled (aw %0d w %0d ar %0d b %0d r %0d)",
                                            aw_done, w_done, ar_done, b_done, r_done));
            if (idle_expected && (seen_awready || seen_wready || seen_arready || seen_bvalid || seen_rvalid))
                fail(edge_number, $sformatf("ready or response valid high after the AXI reset was sampled (awready %0d arready %0d bvalid %0d rvalid %0d)",
                                            seen_awready, seen_arready, seen_bvalid, seen_rvalid));
            if (seen_awready != seen_wready)
                fail(edge_number, "awready and wready differ");
            if (seen_awready && !previous_both_valid)
                fail(edge_number, "awready raised without awvalid and wvalid at the edge before");
            if (seen_awready && previous_awready)
                fail(edge_number, "awready high for two cycles");
            if (seen_arready && !previous_arvalid)
                fail(edge_number, "arready raised without arvalid at the edge before");
            if (seen_arready && previous_arready)
                fail(edge_number, "arready high for two cycles");
            if (aw_done && seen_bvalid)
                fail(edge_number, "write accepted while bvalid is high");
            if (ar_done && seen_rvalid)
                fail(edge_number, "read accepted while rvalid is high");
            if (expect_bvalid && !seen_bvalid)
                fail(edge_number, "bvalid did not rise in the cycle after the write handshake");
            if (expect_rvalid && !seen_rvalid)
                fail(edge_number, "rvalid did not rise in the cycle after the read handshake");
            if (seen_bvalid && !write_outstanding)
                fail(edge_number, "bvalid without an accepted write");
            if (seen_rvalid && !read_outstanding)
                fail(edge_number, "rvalid without an accepted read");
            if (bvalid_held && (!seen_bvalid || seen_bresp != held_bresp))
                fail(edge_number, "bvalid or bresp changed before bready");
            if (rvalid_held && (!seen_rvalid || seen_rresp != held_rresp || seen_rdata != held_rdata))
                fail(edge_number, "rvalid, rresp or rdata changed before rready");

            if (b_done && write_outstanding) begin
                if (seen_bresp != expected_response(write_addr))
                    fail(edge_number, $sformatf("write of 0x%02h got bresp %0d, expected %0d",
                                                write_addr, seen_bresp, expected_response(write_addr)));
            end
            if (r_done && read_outstanding) begin
                reads_checked++;
                bits = register_bits(read_addr);
                if (seen_rresp != expected_response(read_addr))
                    fail(edge_number, $sformatf("read of 0x%02h got rresp %0d, expected %0d",
                                                read_addr, seen_rresp, expected_response(read_addr)));
                if (register_kind(read_addr) == REG_CONFIG) begin
                    if (seen_rdata != read_expected)
                        fail(edge_number, $sformatf("read of 0x%02h returned 0x%08h, written value 0x%08h",
                                                    read_addr, seen_rdata, read_expected));
                end else if ((seen_rdata & ~bits) != 32'h0) begin
                    fail(edge_number, $sformatf("read of 0x%02h returned 0x%08h with unused bits set",
                                                read_addr, seen_rdata));
                end
            end
        end

        // Outstanding transfers
        expect_bvalid = 1'b0;
        expect_rvalid = 1'b0;
        if (b_done) write_outstanding = 1'b0;
        if (r_done) read_outstanding = 1'b0;
        if (aw_done || w_done) handshakes++;
        if (ar_done) handshakes++;
        if (aw_done && w_done) begin
            write_outstanding = 1'b1;
            expect_bvalid = 1'b1;
            write_addr = awaddr;
        end
        if (ar_done) begin
            read_outstanding = 1'b1;
            expect_rvalid = 1'b1;
            read_addr = araddr;
            read_expected = registers[araddr[7:2]];
        end
        if (ready_reset) begin
            write_outstanding = 1'b0;
            read_outstanding = 1'b0;
            expect_bvalid = 1'b0;
            expect_rvalid = 1'b0;
        end

        // Register scoreboard, reads above took the value from before this edge
        if (aw_done && w_done && register_kind(awaddr) == REG_CONFIG) begin
            mask = {{8{wstrb[3]}}, {8{wstrb[2]}}, {8{wstrb[1]}}, {8{wstrb[0]}}} & register_bits(awaddr);
            registers[awaddr[7:2]] = (registers[awaddr[7:2]] & ~mask) | (wdata & mask);
        end
        if (rest_reset) begin
            for (int i = 0; i < 64; i++) registers[i] = 32'h0;
        end

        idle_expected = ready_reset;
        previous_pin_low = pin_low;
        previous_both_valid = awvalid && wvalid;
        previous_arvalid = arvalid;
        previous_awready = seen_awready;
        previous_arready = seen_arready;
        bvalid_held = seen_bvalid && !bready && !ready_reset;
        held_bresp = seen_bresp;
        rvalid_held = seen_rvalid && !rready && !ready_reset;
        held_rresp = seen_rresp;
        held_rdata = seen_rdata;
    end

    // CYCLE CHECKS
    // The slave's outputs must change only at axi_clk edges, which are the master's edges.
    logic [38:0] odd_cycle_outputs = '0;
    logic        odd_cycle_seen = 1'b0;

    always @(negedge clk) begin
        logic [38:0] outputs;
        outputs = {awready, wready, bvalid, bresp, arready, rvalid, rresp, rdata};
        if (armed) begin
            if ($isunknown({awready, wready, bvalid, bresp, arready, rvalid, rresp}))
                fail(cycle, "control output unknown");
            if (!rvalid && rdata != 32'h0)
                fail(cycle, $sformatf("rdata 0x%08h while rvalid is low", rdata));
            if (!aclk && odd_cycle_seen && outputs != odd_cycle_outputs)
                fail(cycle, "slave outputs changed at a clk edge between axi_clk edges");
        end
        if (aclk) begin
            odd_cycle_outputs <= outputs;
            odd_cycle_seen <= armed;
        end
    end

endmodule
