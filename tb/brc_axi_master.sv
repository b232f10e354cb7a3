module brc_axi_master
    import brc_tb_pkg::*;
(
    input  logic        clk,
    input  logic        aclk,
    input  logic [31:0] cycle,
    input  logic        aresetn,
    input  logic        slave_ready_reset,   // the slave's ready flops are reset at this edge
    output logic [7:0]  awaddr,
    output logic        awvalid,
    input  logic        awready,
    output logic [31:0] wdata,
    output logic [3:0]  wstrb,
    output logic        wvalid,
    input  logic        wready,
    input  logic [1:0]  bresp,
    input  logic        bvalid,
    output logic        bready,
    output logic [7:0]  araddr,
    output logic        arvalid,
    input  logic        arready,
    input  logic [31:0] rdata,
    input  logic [1:0]  rresp,
    input  logic        rvalid,
    output logic        rready,
    output int          errors
);

    localparam int TIMEOUT = 256;        // axi_clk cycles without progress

    typedef enum logic [1:0] {
        IDLE,
        REQUEST,
        RESPONSE
    } channel_state_t;

    // SETTINGS
    logic hold_valid = 1'b0;             // keep the valids up through an AXI reset
    int   response_delay = 0;            // cycles of bvalid or rvalid before bready or rready, 0 for always ready
    logic hold_response = 1'b0;          // keep bready and rready low
    logic ready_in_reset = 1'b0;         // raise bready and rready while s_axi_aresetn is low

    // REQUEST FIELDS
    logic [7:0]  request_awaddr = 8'h0;
    logic [31:0] request_wdata = 32'h0;
    logic [3:0]  request_wstrb = 4'h0;
    logic [7:0]  request_araddr = 8'h0;

    // QUEUES
    axi_request_t write_queue[$];
    axi_request_t read_queue[$];
    axi_result_t  results[$];

    // Requests are kept in order of their start cycle
    function automatic int insert_position(ref axi_request_t queue[$], input logic [31:0] start);
        int position;
        position = queue.size();
        while (position > 0 && queue[position - 1].start > start) position--;
        return position;
    endfunction

    function automatic void queue_write(input logic [31:0] start, input logic [31:0] tag, input logic [7:0] addr,
                               input logic [31:0] data, input logic [3:0] strb, input int lag);
        axi_request_t request;
        request.start = start;
        request.tag = tag;
        request.addr = addr;
        request.data = data;
        request.strb = strb;
        request.lag = 8'(lag);
        write_queue.insert(insert_position(write_queue, start), request);
    endfunction

    function automatic void queue_read(input logic [31:0] start, input logic [31:0] tag, input logic [7:0] addr);
        axi_request_t request;
        request.start = start;
        request.tag = tag;
        request.addr = addr;
        request.data = 32'h0;
        request.strb = 4'h0;
        request.lag = 8'h0;
        read_queue.insert(insert_position(read_queue, start), request);
    endfunction

    function automatic bit next_result(output axi_result_t result);
        if (results.size() == 0) return 1'b0;
        result = results.pop_front();
        return 1'b1;
    endfunction

    // INPUT SAMPLING
    // Slave outputs are sampled half a clk period before the master's edge and the master's outputs
    // change half a period after it, so no result depends on the order of events at an edge.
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

    // OUTPUT STAGE
    logic [7:0]  next_awaddr = 8'h0;
    logic        next_awvalid = 1'b0;
    logic [31:0] next_wdata = 32'h0;
    logic [3:0]  next_wstrb = 4'h0;
    logic        next_wvalid = 1'b0;
    logic        next_bready = 1'b0;
    logic [7:0]  next_araddr = 8'h0;
    logic        next_arvalid = 1'b0;
    logic        next_rready = 1'b0;

    initial begin
        awaddr = 8'h0;
        awvalid = 1'b0;
        wdata = 32'h0;
        wstrb = 4'h0;
        wvalid = 1'b0;
        bready = 1'b0;
        araddr = 8'h0;
        arvalid = 1'b0;
        rready = 1'b0;
        errors = 0;
    end

    always @(negedge clk) begin
        if (aclk) begin
            awaddr <= next_awaddr;
            awvalid <= next_awvalid;
            wdata <= next_wdata;
            wstrb <= next_wstrb;
            wvalid <= next_wvalid;
            bready <= next_bready;
            araddr <= next_araddr;
            arvalid <= next_arvalid;
            rready <= next_rready;
        end
    end

    // WRITE CHANNEL
    channel_state_t write_state = IDLE;
    axi_result_t    write_result = '0;
    int             write_lag = 0;
    int             write_lag_count = 0;
    int             write_wait = 0;
    int             write_idle = 0;
    logic           aw_accepted = 1'b0;
    logic           w_accepted = 1'b0;

    task automatic finish_write(input logic abandoned);
        write_result.abandoned = abandoned;
        write_result.accepted = aw_accepted;
        results.push_back(write_result);
        write_state = IDLE;
        next_awvalid = 1'b0;
        next_wvalid = 1'b0;
    endtask

    always @(posedge aclk) begin
        logic [31:0] edge_number;
        logic        aw_done;
        logic        w_done;
        logic        b_done;
        axi_request_t request;

        edge_number = seen_cycle + 32'd1;
        aw_done = awvalid && seen_awready;
        w_done = wvalid && seen_wready;
        b_done = seen_bvalid && bready;

        case (write_state)
            REQUEST: begin
                if (aw_done) begin
                    aw_accepted = 1'b1;
                    write_result.accept_cycle = edge_number;
                    next_awvalid = 1'b0;
                end
                if (w_done) begin
                    w_accepted = 1'b1;
                    next_wvalid = 1'b0;
                end
                if (write_lag_count > 0) begin
                    write_lag_count--;
                    if (write_lag_count == 0 && write_lag > 0) next_wvalid = 1'b1;
                    if (write_lag_count == 0 && write_lag < 0) next_awvalid = 1'b1;
                end
                if (aw_accepted && w_accepted) begin
                    write_state = RESPONSE;
                    write_wait = 0;
                end
            end
            RESPONSE: begin
                if (b_done) begin
                    write_result.resp = seen_bresp;
                    write_result.done_cycle = edge_number;
                    finish_write(1'b0);
                end else if (seen_bvalid) begin
                    write_wait++;
                end
            end
            default: ;
        endcase

        // Reset of the master itself, or a response that the slave's reset has dropped
        if (write_state != IDLE) begin
            if (!aresetn && !hold_valid) begin
                finish_write(1'b1);
            end else if (slave_ready_reset && (aw_accepted || w_accepted)) begin
                finish_write(1'b1);
            end
        end

        // Hang watchdog
        if (write_state == IDLE || !aresetn || slave_ready_reset) begin
            write_idle = 0;
        end else begin
            write_idle++;
            if (write_idle > TIMEOUT) begin
                errors++;
                $display("ERROR cycle %0d: AXI write of 0x%02h started in cycle %0d made no progress for %0d axi_clk cycles",
                         edge_number, write_result.addr, write_result.start_cycle, TIMEOUT);
                finish_write(1'b1);
                write_idle = 0;
            end
        end

        if (write_state == IDLE && write_queue.size() > 0 && (aresetn || hold_valid)) begin
            if (write_queue[0].start <= edge_number) begin
                request = write_queue.pop_front();
                write_result = '0;
                write_result.tag = request.tag;
                write_result.addr = request.addr;
                write_result.data = request.data;
                write_result.start_cycle = edge_number;
                write_lag = int'($signed(request.lag));
                write_lag_count = (write_lag < 0) ? -write_lag : write_lag;
                aw_accepted = 1'b0;
                w_accepted = 1'b0;
                write_wait = 0;
                write_state = REQUEST;
                request_awaddr = request.addr;
                request_wdata = request.data;
                request_wstrb = request.strb;
                next_awvalid = (write_lag >= 0);
                next_wvalid = (write_lag <= 0);
            end
        end

        // Address, data and strobes are random while their valid is low, so that a register
        // written without a handshake shows in the scoreboard.
        next_awaddr = next_awvalid ? request_awaddr : 8'($urandom);
        next_wdata = next_wvalid ? request_wdata : $urandom;
        next_wstrb = next_wvalid ? request_wstrb : 4'($urandom);

        next_bready = (ready_in_reset && !aresetn)
                      || (!hold_response && ((response_delay == 0)
                                             || (write_state == RESPONSE && seen_bvalid && write_wait >= response_delay)));
    end

    // READ CHANNEL
    channel_state_t read_state = IDLE;
    axi_result_t    read_result = '0;
    int             read_wait = 0;
    int             read_idle = 0;

    task automatic finish_read(input logic abandoned);
        read_result.abandoned = abandoned;
        results.push_back(read_result);
        read_state = IDLE;
        next_arvalid = 1'b0;
    endtask

    always @(posedge aclk) begin
        logic [31:0] edge_number;
        logic        ar_done;
        logic        r_done;
        axi_request_t request;

        edge_number = seen_cycle + 32'd1;
        ar_done = arvalid && seen_arready;
        r_done = seen_rvalid && rready;

        case (read_state)
            REQUEST: begin
                if (ar_done) begin
                    read_result.accepted = 1'b1;
                    read_result.accept_cycle = edge_number;
                    next_arvalid = 1'b0;
                    read_state = RESPONSE;
                    read_wait = 0;
                end
            end
            RESPONSE: begin
                if (r_done) begin
                    read_result.data = seen_rdata;
                    read_result.resp = seen_rresp;
                    read_result.done_cycle = edge_number;
                    finish_read(1'b0);
                end else if (seen_rvalid) begin
                    read_wait++;
                end
            end
            default: ;
        endcase

        if (read_state != IDLE) begin
            if (!aresetn && !hold_valid) begin
                finish_read(1'b1);
            end else if (slave_ready_reset && read_result.accepted) begin
                finish_read(1'b1);
            end
        end

        if (read_state == IDLE || !aresetn || slave_ready_reset) begin
            read_idle = 0;
        end else begin
            read_idle++;
            if (read_idle > TIMEOUT) begin
                errors++;
                $display("ERROR cycle %0d: AXI read of 0x%02h started in cycle %0d made no progress for %0d axi_clk cycles",
                         edge_number, read_result.addr, read_result.start_cycle, TIMEOUT);
                finish_read(1'b1);
                read_idle = 0;
            end
        end

        if (read_state == IDLE && read_queue.size() > 0 && (aresetn || hold_valid)) begin
            if (read_queue[0].start <= edge_number) begin
                request = read_queue.pop_front();
                read_result = '0;
                read_result.is_read = 1'b1;
                read_result.tag = request.tag;
                read_result.addr = request.addr;
                read_result.start_cycle = edge_number;
                read_wait = 0;
                read_state = REQUEST;
                request_araddr = request.addr;
                next_arvalid = 1'b1;
            end
        end

        next_araddr = next_arvalid ? request_araddr : 8'($urandom);

        next_rready = (ready_in_reset && !aresetn)
                      || (!hold_response && ((response_delay == 0)
                                             || (read_state == RESPONSE && seen_rvalid && read_wait >= response_delay)));
    end

    function automatic int transfers_left();
        return write_queue.size() + read_queue.size() + int'(write_state != IDLE) + int'(read_state != IDLE);
    endfunction

endmodule
