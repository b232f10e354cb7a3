// AXI4-Lite slave with one write and one read in flight and registered ready outputs.
module brc_axi_slave (
    input  logic        clk,
    input  logic        reset,
    input  logic        reset_pin_n,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [7:0]  s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic        write_enable,
    input  logic        write_error,
    output logic [5:0]  read_word,
    input  logic [31:0] read_data,
    input  logic        read_error
);

    localparam logic [1:0] RESP_OKAY = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    // The ready and response flops clear at every edge that samples the AXI reset pin low, and
    // stay clear until the synchronizer's output, one edge ahead of the register file's reset,
    // releases them. BVALID and RVALID are therefore low from the first edge that samples the pin
    // low, and no handshake completes after it while the pin is low or the registers behind the
    // slave are in reset.
    logic clear;

    assign clear = reset || !reset_pin_n;

    // WRITE CHANNEL
    // Address and data are taken together, through one ready register for both channels.
    logic write_ready;

    assign s_axi_awready = write_ready;
    assign s_axi_wready = write_ready;
    assign write_enable = write_ready && s_axi_awvalid && s_axi_wvalid;

    always_ff @(posedge clk) begin
        if (clear) begin
            write_ready <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_bresp <= RESP_OKAY;
        end else begin
            write_ready <= !write_ready && s_axi_awvalid && s_axi_wvalid && (!s_axi_bvalid || s_axi_bready);
            if (write_enable) begin
                s_axi_bvalid <= 1'b1;
                s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
            end else if (s_axi_bready) begin
                s_axi_bvalid <= 1'b0;
            end
        end
    end

    // READ CHANNEL
    logic read_enable;

    assign read_enable = s_axi_arready && s_axi_arvalid;

    // The word address is registered at every edge. ARREADY rises one edge after ARVALID is seen,
    // and the master holds ARADDR from ARVALID to the handshake, so at the handshake the register
    // holds the accepted address and the register file's read decode has a whole period. The
    // address bits 1:0 are the byte offset and are not read.
    always_ff @(posedge clk) begin
        read_word <= s_axi_araddr[7:2];
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            s_axi_arready <= 1'b0;
            s_axi_rvalid <= 1'b0;
            s_axi_rdata <= '0;
            s_axi_rresp <= RESP_OKAY;
        end else begin
            s_axi_arready <= !s_axi_arready && s_axi_arvalid && (!s_axi_rvalid || s_axi_rready);
            if (read_enable) begin
                s_axi_rvalid <= 1'b1;
                s_axi_rdata <= read_data;
                s_axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
            end else if (s_axi_rready) begin
                s_axi_rvalid <= 1'b0;
                s_axi_rdata <= '0;
            end
        end
    end

endmodule
