module brc_top_tb;
    import brc_tb_pkg::*;

    localparam int BLOCK = 4096;
    localparam int MAX_CYCLES = 1 << 18;
    localparam int MAX_ACTIONS = 1 << 14;
    localparam int MAX_EPOCHS = 64;
    localparam int PRINT_LIMIT = 20;
    localparam int MAIN_RESET_CYCLES = 128;      // minimum lengths of the specification
    localparam int AXI_RESET_CYCLES = 32;
    localparam int STEP0_DELAY = 5;              // release cycle to step 0 at the pins
    localparam int VALID_DROP_CYCLES = 12;       // assertion of rst_n to sum_valid held low
    localparam int BENCH_TAG = 32'h4000_0000;

    // RUN SELECTION
    string case_name = "";
    string test_name = "";
    string case_path = "";
    real   period_ns = 0.8889;
    int    errors = 0;
    int    watchdog_cycles = 2000;
    logic  timed_out = 1'b0;
    int    messages = 0;

    task automatic fail(input string message);
        errors++;
        messages++;
        if (messages <= PRINT_LIMIT) $display("ERROR cycle %0d: %s", cycle, message);
    endtask

    // CLOCKS
    logic        clk = 1'b0;
    logic [31:0] cycle = 32'd0;
    logic        master_clk = 1'b0;              // the chip's AXI clock divider, rising at odd clk edges
    logic        axi_phase = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
        forever begin
            #(period_ns / 2.0) clk = 1'b1;
            #(period_ns / 2.0) clk = 1'b0;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 32'd1;
        master_clk <= ~cycle[0];
    end

    // Every bench input changes at the falling edge of its cycle, so it is sampled at the next rising edge.
    always @(negedge clk) axi_phase <= master_clk;

    // DESIGN
    logic         rst_n = 1'b1;
    logic         s_axi_aresetn = 1'b1;
    logic [11:0]  band_i [4];
    logic [11:0]  band_q [4];
    logic [3:0]   band_valid = 4'b0;
    logic [111:0] sum_data;
    logic         sum_valid;
    logic [7:0]   s_axi_awaddr;
    logic         s_axi_awvalid;
    logic         s_axi_awready;
    logic [31:0]  s_axi_wdata;
    logic [3:0]   s_axi_wstrb;
    logic         s_axi_wvalid;
    logic         s_axi_wready;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_bvalid;
    logic         s_axi_bready;
    logic [7:0]   s_axi_araddr;
    logic         s_axi_arvalid;
    logic         s_axi_arready;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic         s_axi_rvalid;
    logic         s_axi_rready;
    logic [15:0]  scan_out;

    initial begin
        for (int band = 0; band < 4; band++) begin
            band_i[band] = 12'h0;
            band_q[band] = 12'h0;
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
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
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
        .scan_en       (1'b0),
        .scan_in       (16'h0),
        .scan_out      (scan_out)
    );

    // AXI MASTER AND MONITOR
    logic slave_ready_reset;
    logic axi_armed;
    int   master_errors;
    int   monitor_errors;

    brc_axi_master u_master (
        .clk               (clk),
        .aclk              (master_clk),
        .cycle             (cycle),
        .aresetn           (s_axi_aresetn),
        .slave_ready_reset (slave_ready_reset),
        .awaddr            (s_axi_awaddr),
        .awvalid           (s_axi_awvalid),
        .awready           (s_axi_awready),
        .wdata             (s_axi_wdata),
        .wstrb             (s_axi_wstrb),
        .wvalid            (s_axi_wvalid),
        .wready            (s_axi_wready),
        .bresp             (s_axi_bresp),
        .bvalid            (s_axi_bvalid),
        .bready            (s_axi_bready),
        .araddr            (s_axi_araddr),
        .arvalid           (s_axi_arvalid),
        .arready           (s_axi_arready),
        .rdata             (s_axi_rdata),
        .rresp             (s_axi_rresp),
        .rvalid            (s_axi_rvalid),
        .rready            (s_axi_rready),
        .errors            (master_errors)
    );

    brc_axi_monitor u_monitor (
        .clk               (clk),
        .aclk              (master_clk),
        .cycle             (cycle),
        .aresetn           (s_axi_aresetn),
        .awaddr            (s_axi_awaddr),
        .awvalid           (s_axi_awvalid),
        .awready           (s_axi_awready),
        .wdata             (s_axi_wdata),
        .wstrb             (s_axi_wstrb),
        .wvalid            (s_axi_wvalid),
        .wready            (s_axi_wready),
        .bresp             (s_axi_bresp),
        .bvalid            (s_axi_bvalid),
        .bready            (s_axi_bready),
        .araddr            (s_axi_araddr),
        .arvalid           (s_axi_arvalid),
        .arready           (s_axi_arready),
        .rdata             (s_axi_rdata),
        .rresp             (s_axi_rresp),
        .rvalid            (s_axi_rvalid),
        .rready            (s_axi_rready),
        .slave_ready_reset (slave_ready_reset),
        .armed             (axi_armed),
        .errors            (monitor_errors)
    );

    // CASE FILES
    logic [99:0]  stim [MAX_CYCLES];
    logic [115:0] expect_line [MAX_CYCLES];
    logic [79:0]  actions [MAX_ACTIONS];
    logic [31:0]  info [2];
    int           case_cycles = 0;
    int           stim_lines = 0;
    int           expect_lines = 0;
    int           action_count = 0;
    int           segment_start [MAX_EPOCHS];
    int           segment_end [MAX_EPOCHS];
    logic         case_mode = 1'b0;
    string        path_list [4] = '{"info.hex", "stim.hex", "actions.hex", "expect.hex"};

    function automatic bit file_exists(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    task automatic load_case(output bit loaded);
        int epoch;
        string path;
        case_path = {"tests/cases/", case_name, "/"};
        foreach (info[i]) info[i] = '1;
        foreach (stim[i]) stim[i] = '1;
        foreach (expect_line[i]) expect_line[i] = '1;
        foreach (actions[i]) actions[i] = '1;
        foreach (segment_start[i]) segment_start[i] = -1;
        foreach (segment_end[i]) segment_end[i] = -1;
        foreach (path_list[i]) begin
            path = {case_path, path_list[i]};
            if (!file_exists(path)) begin
                fail($sformatf("case file %s not found", path));
                loaded = 1'b0;
                return;
            end
        end
        $readmemh({case_path, "info.hex"}, info);
        $readmemh({case_path, "stim.hex"}, stim);
        $readmemh({case_path, "actions.hex"}, actions);
        $readmemh({case_path, "expect.hex"}, expect_line);
        case_cycles = int'(info[0]);
        expect_lines = int'(info[1]);
        if (info[0] == '1 || info[1] == '1 || case_cycles <= 0 || case_cycles > MAX_CYCLES || expect_lines > MAX_CYCLES) begin
            fail($sformatf("%sinfo.hex gives %0d cycles and %0d expect lines, at most %0d each", case_path,
                           case_cycles, expect_lines, MAX_CYCLES));
            loaded = 1'b0;
            return;
        end
        stim_lines = case_cycles;
        if (stim[case_cycles - 1] == '1 && stim[case_cycles - 2] == '1)
            fail($sformatf("stim.hex has fewer than the %0d lines that info.hex gives", case_cycles));
        while (action_count < MAX_ACTIONS && actions[action_count] != '1) action_count++;
        if (expect_lines > 0 && expect_line[expect_lines - 1] == '1)
            fail($sformatf("expect.hex has fewer than the %0d lines that info.hex gives", expect_lines));
        if (expect_lines < MAX_CYCLES && expect_line[expect_lines] != '1)
            fail($sformatf("expect.hex has more than the %0d lines that info.hex gives", expect_lines));

        // One segment of consecutive lines per epoch; an epoch may have none
        epoch = 0;
        for (int line = 0; line < expect_lines; line++) begin
            while (epoch < MAX_EPOCHS && int'(expect_line[line][115:114]) != epoch % 4) epoch++;
            if (epoch >= MAX_EPOCHS) begin
                fail($sformatf("expect.hex line %0d has epoch field %0d out of order", line, expect_line[line][115:114]));
                break;
            end
            if (segment_start[epoch] < 0) segment_start[epoch] = line;
            if (segment_end[epoch] >= 0 && segment_end[epoch] != line) begin
                fail($sformatf("expect.hex epoch %0d is not one run of lines (line %0d)", epoch, line));
                break;
            end
            segment_end[epoch] = line + 1;
        end
        $display("case %s: %0d cycles, %0d stimulus lines, %0d actions, %0d expect lines", case_name, case_cycles,
                 stim_lines, action_count, expect_lines);
        loaded = 1'b1;
    endtask

    // RESETS
    // Each entry holds rst_n (main) or s_axi_aresetn (AXI) low from its start cycle for its length.
    int reset_start[$];
    int reset_length[$];
    bit reset_is_axi[$];

    task automatic schedule_reset(input int start, input int length, input bit is_axi);
        reset_start.push_back(start);
        reset_length.push_back(length);
        reset_is_axi.push_back(is_axi);
    endtask

    function automatic logic reset_level(input int at_cycle, input bit is_axi);
        foreach (reset_start[i]) begin
            if (reset_is_axi[i] == is_axi && at_cycle >= reset_start[i] && at_cycle < reset_start[i] + reset_length[i])
                return 1'b0;
        end
        return 1'b1;
    endfunction

    // STIMULUS
    logic use_random_bands = 1'b0;

    task automatic drive_cycle(input int at_cycle);
        logic [99:0] word;
        rst_n <= reset_level(at_cycle, 1'b0);
        s_axi_aresetn <= reset_level(at_cycle, 1'b1);
        if (use_random_bands) begin
            for (int band = 0; band < 4; band++) begin
                band_i[band] <= 12'($urandom);
                band_q[band] <= 12'($urandom);
            end
            band_valid <= 4'hF;
        end else begin
            word = (at_cycle < stim_lines) ? stim[at_cycle] : 100'h0;
            for (int band = 0; band < 4; band++) begin
                band_i[band] <= word[25 * band +: 12];
                band_q[band] <= word[25 * band + 12 +: 12];
                band_valid[band] <= word[25 * band + 24];
            end
        end
    endtask

    function automatic logic all_valid_at(input int at_cycle);
        logic [99:0] word;
        if (use_random_bands) return 1'b1;
        if (at_cycle >= stim_lines) return 1'b0;
        word = stim[at_cycle];
        return word[24] && word[49] && word[74] && word[99];
    endfunction

    always @(negedge clk) drive_cycle(int'(cycle));

    // EPOCHS AND OUTPUT COMPARE
    int   epoch = -1;
    int   assert_cycle = -1;
    int   release_cycle = -1;
    int   block_origin = -1;                 // top-level cycle of step 0 of the current epoch
    logic aligning = 1'b0;
    logic comparing = 1'b0;
    int   compare_line = 0;
    int   align_cycle [MAX_EPOCHS];
    int   first_step [MAX_EPOCHS];
    int   latency [MAX_EPOCHS];
    int   lines_compared [MAX_EPOCHS];
    int   mismatches = 0;
    int   lines_checked_after_update = 0;
    int   window_start = -1;                 // workload throughput window
    int   window_history [$];
    logic previous_rst_n = 1'b1;
    logic outputs_armed = 1'b0;

    initial begin
        foreach (align_cycle[i]) begin
            align_cycle[i] = -1;
            first_step[i] = -1;
            latency[i] = -1;
            lines_compared[i] = 0;
        end
    end

    function automatic string lane_text(input logic [13:0] value);
        return $sformatf("%0d (0x%04h)", $signed(value), value);
    endfunction

    task automatic compare_output(input int at_cycle);
        logic [115:0] line;
        int           step;
        int           lane;
        line = expect_line[compare_line];
        step = first_step[epoch] + (compare_line - segment_start[epoch]);
        if (line[113]) begin
            lines_compared[epoch]++;
            if (step >= 806 && epoch == 0) lines_checked_after_update++;
            if (sum_valid !== line[112] || sum_data !== line[111:0]) begin
                mismatches++;
                if (mismatches <= 10) begin
                    lane = 0;
                    while (lane < 8 && sum_data[14 * lane +: 14] === line[14 * lane +: 14]) lane++;
                    if (lane < 8)
                        $display("MISMATCH epoch %0d step %0d (cycle %0d, expect line %0d): lane %0d expected %s got %s, sum_valid expected %0d got %0d",
                                 epoch, step, at_cycle, compare_line, lane, lane_text(line[14 * lane +: 14]),
                                 lane_text(sum_data[14 * lane +: 14]), line[112], sum_valid);
                    else
                        $display("MISMATCH epoch %0d step %0d (cycle %0d, expect line %0d): sum_valid expected %0d got %0d, sum_data equal",
                                 epoch, step, at_cycle, compare_line, line[112], sum_valid);
                end
                errors++;
            end
        end
        compare_line++;
        if (compare_line >= segment_end[epoch]) comparing = 1'b0;
    endtask

    always @(negedge clk) begin
        int   t;
        logic main_level;
        t = int'(cycle);
        main_level = reset_level(t, 1'b0);

        // Main reset edges as driven in this cycle
        if (previous_rst_n && !main_level) assert_cycle = t;
        if (!previous_rst_n && main_level) begin
            release_cycle = t;
            if (comparing) begin
                fail($sformatf("epoch %0d: %0d expect lines left when the next main reset ended", epoch,
                               segment_end[epoch] - compare_line));
                comparing = 1'b0;
            end
            epoch++;
            block_origin = t + STEP0_DELAY;
            aligning = 1'b1;
        end
        previous_rst_n = main_level;

        // sum_valid is held low from shortly after rst_n falls until the partitions leave reset
        if (!main_level && assert_cycle >= 0 && t >= assert_cycle + VALID_DROP_CYCLES && sum_valid !== 1'b0)
            fail("sum_valid high during the main reset");
        if (main_level && release_cycle >= 0 && t <= release_cycle + STEP0_DELAY - 1 && sum_valid !== 1'b0)
            fail("sum_valid high before the datapath left reset");
        if (release_cycle >= 0 && t >= release_cycle) outputs_armed = 1'b1;
        if (outputs_armed && $isunknown(sum_valid)) fail("sum_valid unknown");

        if (main_level && aligning && t >= release_cycle + STEP0_DELAY && sum_valid === 1'b1) begin
            aligning = 1'b0;
            align_cycle[epoch] = t;
            first_step[epoch] = 0;
            while (!all_valid_at(block_origin + first_step[epoch]) && first_step[epoch] < MAX_CYCLES)
                first_step[epoch]++;
            latency[epoch] = t - (block_origin + first_step[epoch]);
            $display("epoch %0d: rst_n released in cycle %0d, first sum_valid in cycle %0d for step %0d, pin-to-sum latency %0d cycles",
                     epoch, release_cycle, t, first_step[epoch], latency[epoch]);
            if (epoch > 0 && latency[epoch] != latency[0])
                fail($sformatf("pin-to-sum latency %0d in epoch %0d differs from %0d in epoch 0", latency[epoch], epoch,
                               latency[0]));
            if (case_mode && epoch < MAX_EPOCHS && segment_start[epoch] >= 0) begin
                comparing = 1'b1;
                compare_line = segment_start[epoch];
            end
            if (epoch == 0) window_start = t;
        end

        if (comparing) compare_output(t);

        if (window_start >= 0 && epoch == 0) window_history.push_back(int'(sum_valid === 1'b1));
    end

    // AXI RESULTS
    int          action_reads_checked = 0;
    int          action_transfers_done = 0;
    logic        bench_done [4096];
    axi_result_t bench_result [4096];
    int          bench_tag = 0;

    initial begin
        foreach (bench_done[i]) bench_done[i] = 1'b0;
    end

    task automatic handle_result(input axi_result_t result);
        int   index;
        logic [7:0] op;
        if (result.tag >= BENCH_TAG) begin
            index = int'(result.tag[11:0]);
            bench_result[index] = result;
            bench_done[index] = 1'b1;
            return;
        end
        index = int'(result.tag);
        op = actions[index][47:40];
        action_transfers_done++;
        if (op == 8'h04) begin
            if (result.abandoned) begin
                fail($sformatf("checked read of 0x%02h (action %0d) dropped by the AXI reset", result.addr, index));
            end else begin
                action_reads_checked++;
                if (result.data !== actions[index][31:0])
                    fail($sformatf("read of 0x%02h started in cycle %0d (action %0d) returned 0x%08h, expected 0x%08h",
                                   result.addr, result.start_cycle, index, result.data, actions[index][31:0]));
            end
        end else if (result.abandoned) begin
            $display("note: %s of 0x%02h (action %0d) dropped by the AXI reset, %0s", result.is_read ? "read" : "write",
                     result.addr, index, result.accepted ? "accepted without response" : "not accepted");
        end
    endtask

    always @(negedge clk) begin
        axi_result_t result;
        while (u_master.next_result(result)) handle_result(result);
    end

    // BENCH TRANSFERS
    function automatic int new_tag();
        int tag;
        tag = BENCH_TAG + (bench_tag % 4096);
        bench_done[bench_tag % 4096] = 1'b0;
        bench_tag++;
        return tag;
    endfunction

    task automatic wait_for(input int tag);
        while (!bench_done[tag % 4096]) @(negedge clk);
    endtask

    task automatic wait_cycle(input int target);
        while (int'(cycle) < target) @(negedge clk);
    endtask

    task automatic wait_idle();
        while (u_master.transfers_left() > 0) @(negedge clk);
        repeat (2) @(negedge clk);
    endtask

    // Returns the tag of a write queued to start in cycle start
    function automatic int queue_write(input int start, input logic [7:0] addr, input logic [31:0] data,
                                       input logic [3:0] strb = 4'hF, input int lag = 0);
        int tag;
        tag = new_tag();
        u_master.queue_write(32'(start), 32'(tag), addr, data, strb, lag);
        return tag;
    endfunction

    function automatic int queue_read(input int start, input logic [7:0] addr);
        int tag;
        tag = new_tag();
        u_master.queue_read(32'(start), 32'(tag), addr);
        return tag;
    endfunction

    task automatic axi_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                             input int lag = 0);
        int tag;
        tag = queue_write(int'(cycle), addr, data, strb, lag);
        wait_for(tag);
        if (bench_result[tag % 4096].abandoned) fail($sformatf("write of 0x%02h got no response", addr));
    endtask

    task automatic axi_read(input logic [7:0] addr, output logic [31:0] data);
        int tag;
        tag = queue_read(int'(cycle), addr);
        wait_for(tag);
        data = bench_result[tag % 4096].data;
        if (bench_result[tag % 4096].abandoned) fail($sformatf("read of 0x%02h got no response", addr));
    endtask

    task automatic check_read(input int tag, input logic [31:0] expected, input logic [31:0] mask, input string what);
        axi_result_t result;
        wait_for(tag);
        result = bench_result[tag % 4096];
        if (result.abandoned)
            fail($sformatf("%s: read of 0x%02h got no response", what, result.addr));
        else if ((result.data & mask) !== (expected & mask))
            fail($sformatf("%s: read of 0x%02h started in cycle %0d returned 0x%08h, expected 0x%08h under mask 0x%08h",
                           what, result.addr, result.start_cycle, result.data, expected, mask));
    endtask

    task automatic expect_read(input logic [7:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                               input string what);
        logic [31:0] data;
        axi_read(addr, data);
        if ((data & mask) !== (expected & mask))
            fail($sformatf("%s: read of 0x%02h returned 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, data,
                           expected, mask));
    endtask

    function automatic int block_cycle_at(input int block, input int block_cycle);
        return block_origin + BLOCK * block + block_cycle;
    endfunction

    function automatic int next_with_parity(input int from, input int parity);
        return (from % 2 == parity) ? from : from + 1;
    endfunction

    // CASE RUN
    int workload_tag_count [2];
    int workload_tag_cycle;
    int workload_tag_corr [3];
    int workload_blocks = 0;
    int workload_first_read = -1;

    task automatic queue_actions();
        logic [31:0] start;
        logic [7:0]  op;
        logic [7:0]  addr;
        logic [31:0] data;
        for (int i = 0; i < action_count; i++) begin
            start = actions[i][79:48];
            op = actions[i][47:40];
            addr = actions[i][39:32];
            data = actions[i][31:0];
            case (op)
                8'h01: u_master.queue_write(start, 32'(i), addr, data, 4'hF, 0);
                8'h02: schedule_reset(int'(start), int'(data), 1'b0);
                8'h03: schedule_reset(int'(start), int'(data), 1'b1);
                8'h04, 8'h05: u_master.queue_read(start, 32'(i), addr);
                default: fail($sformatf("actions.hex line %0d has unknown op 0x%02h", i, op));
            endcase
        end
    endtask

    // The workload's figures come from the bench's own reads, two block times apart.
    task automatic queue_workload_reads();
        int origin;
        int main_resets;
        origin = -1;
        main_resets = 0;
        foreach (reset_start[i]) begin
            if (!reset_is_axi[i]) begin
                main_resets++;
                origin = reset_start[i] + reset_length[i] + STEP0_DELAY;
            end
        end
        if (main_resets != 1) begin
            fail($sformatf("the workload needs exactly one main reset, it has %0d", main_resets));
            return;
        end
        workload_blocks = (case_cycles - origin - 2048 - 256) / BLOCK;
        if (workload_blocks < 1) begin
            fail("the workload is shorter than two blocks");
            return;
        end
        workload_first_read = origin + 2048;
        workload_tag_count[0] = queue_read(workload_first_read, ADDR_UPDATE_COUNT);
        workload_tag_count[1] = queue_read(workload_first_read + BLOCK * workload_blocks, ADDR_UPDATE_COUNT);
        workload_tag_cycle = queue_read(workload_first_read + BLOCK * workload_blocks, ADDR_UPDATE_CYCLE);
        for (int k = 0; k < 3; k++)
            workload_tag_corr[k] = queue_read(workload_first_read + BLOCK * workload_blocks, ADDR_CORR1 + 8'(4 * k));
    endtask

    task automatic report_workload();
        logic [31:0] count0;
        logic [31:0] count1;
        logic [31:0] update_cycle;
        logic        corrected;
        int          whole;
        real         samples;
        if (workload_blocks < 1) return;
        foreach (workload_tag_count[k]) begin
            if (!bench_done[workload_tag_count[k] % 4096]) begin
                fail("the workload's UPDATE_COUNT reads did not complete");
                return;
            end
        end
        count0 = bench_result[workload_tag_count[0] % 4096].data;
        count1 = bench_result[workload_tag_count[1] % 4096].data;
        update_cycle = bench_result[workload_tag_cycle % 4096].data;
        corrected = 1'b0;
        for (int k = 0; k < 3; k++) begin
            if (bench_result[workload_tag_corr[k] % 4096].data[15:0] != 16'h0) corrected = 1'b1;
        end

        whole = (window_history.size() / BLOCK) * BLOCK;
        if (whole == 0) begin
            fail("no whole block of output for the throughput window");
        end else begin
            samples = 8.0 * real'(window_valid_in(whole)) / real'(whole);
            $display("FIGURE samples_per_cycle %.4f", samples);
        end

        $display("UPDATE_COUNT %0d in block 0 and %0d in block %0d", count0, count1, workload_blocks);
        $display("FIGURE updates_per_block %.4f", real'(count1 - count0) / real'(workload_blocks));

        $display("UPDATE_CYCLE %0d, corrections 0x%04h 0x%04h 0x%04h, %0d compared steps after the first update",
                 update_cycle, bench_result[workload_tag_corr[0] % 4096].data[15:0],
                 bench_result[workload_tag_corr[1] % 4096].data[15:0],
                 bench_result[workload_tag_corr[2] % 4096].data[15:0], lines_checked_after_update);
        if (update_cycle != 32'd808) fail($sformatf("UPDATE_CYCLE reads %0d, the specification gives 808", update_cycle));
        if (!corrected) fail("every correction is zero, so sum_data cannot confirm the update cycle");
        if (lines_checked_after_update == 0) fail("no output step after the first update was compared");
        $display("FIGURE loop_latency_cycles %0d", int'(update_cycle) - 255);
    endtask

    // Valid count over the first whole blocks of the window
    function automatic int window_valid_in(input int cycles);
        int count;
        count = 0;
        for (int i = 0; i < cycles && i < window_history.size(); i++) count += window_history[i];
        return count;
    endfunction

    task automatic run_case();
        bit loaded;
        case_mode = 1'b1;
        load_case(loaded);
        if (!loaded) return;
        queue_actions();
        if (case_name == "workload") queue_workload_reads();
        watchdog_cycles = case_cycles + 1000;
        drive_cycle(0);
        wait_cycle(case_cycles);
        wait_idle_bounded(2000);
        for (int k = 0; k < MAX_EPOCHS; k++) begin
            if (segment_start[k] >= 0 && lines_compared[k] + unchecked_lines(k) != segment_end[k] - segment_start[k])
                fail($sformatf("epoch %0d: %0d of %0d expect lines reached", k,
                               lines_compared[k] + unchecked_lines(k), segment_end[k] - segment_start[k]));
        end
        $display("compared %0d output steps, %0d mismatching; %0d checked reads", total_compared(), mismatches,
                 action_reads_checked);
        if (case_name == "workload") report_workload();
    endtask

    function automatic int unchecked_lines(input int k);
        int count;
        count = 0;
        if (align_cycle[k] < 0) return 0;
        for (int line = segment_start[k]; line < segment_end[k]; line++) begin
            if (!expect_line[line][113]) count++;
        end
        return count;
    endfunction

    function automatic int total_compared();
        int total;
        total = 0;
        foreach (lines_compared[k]) total += lines_compared[k];
        return total;
    endfunction

    task automatic wait_idle_bounded(input int limit);
        int waited;
        waited = 0;
        while (u_master.transfers_left() > 0 && waited < limit) begin
            @(negedge clk);
            waited++;
        end
        if (u_master.transfers_left() > 0) fail($sformatf("%0d AXI transfers still open at the end", u_master.transfers_left()));
    endtask

    // TEST: AXI RESET SWEEP
    // The AXI reset at each clk offset of an axi_clk period, in every cycle of a write and of a read with
    // the valids held, and with the main reset; each followed by accesses queued for the first cycle after it.
    task automatic reset_with_accesses(input int start, input int length, input bit is_axi, input int salt);
        int release_at;
        int tags [3];
        release_at = start + length;
        schedule_reset(start, length, is_axi);
        tags[0] = queue_write(release_at, ADDR_TARGET0 + 8'(4 * (salt % 3)), 32'h0000_5A00 + 32'(salt));
        tags[1] = queue_read(release_at, ADDR_TARGET0 + 8'(4 * (salt % 3)));
        tags[2] = queue_read(release_at, ADDR_GAIN);
        foreach (tags[i]) begin
            wait_for(tags[i]);
            if (bench_result[tags[i] % 4096].abandoned)
                fail($sformatf("access queued for cycle %0d, after the reset, got no response", release_at));
        end
    endtask

    task automatic run_axi_reset_sweep();
        int start;
        int tag;
        int offset;
        use_random_bands = 1'b1;
        watchdog_cycles = 40000;
        schedule_reset(0, MAIN_RESET_CYCLES, 1'b0);
        schedule_reset(0, AXI_RESET_CYCLES, 1'b1);
        drive_cycle(0);
        wait_cycle(MAIN_RESET_CYCLES + 8);

        axi_write(ADDR_GAIN, 32'h1357_9BDF);
        axi_write(ADDR_LIMIT_MAG, 32'h00AB_CDEF);
        expect_read(ADDR_GAIN, 32'h1357_9BDF, '1, "after the first reset");

        // AXI reset alone at each offset, minimum length
        for (offset = 0; offset < 2; offset++) begin
            axi_write(ADDR_GAIN, 32'h2468_0000 + 32'(offset));
            start = next_with_parity(int'(cycle) + 6, offset);
            reset_with_accesses(start, AXI_RESET_CYCLES, 1'b1, offset);
            wait_idle();
        end

        // AXI reset in every cycle of a write, then of a read, with the valids held and slow responses
        u_master.hold_valid = 1'b1;
        u_master.response_delay = 2;
        for (offset = -10; offset < 12; offset++) begin
            axi_write(ADDR_TARGET1, 32'h0000_1000);
            start = next_with_parity(int'(cycle) + 16, 1);
            tag = queue_write(start, ADDR_TARGET1, 32'h0000_2000 + 32'(offset));
            reset_with_accesses(start + offset, AXI_RESET_CYCLES, 1'b1, offset + 10);
            wait_idle();
            report_sweep("write", offset, start, tag);
            expect_read_scoreboard(ADDR_TARGET1);
        end
        for (offset = -10; offset < 12; offset++) begin
            axi_write(ADDR_GAIN, 32'h0000_3000 + 32'(offset));
            start = next_with_parity(int'(cycle) + 16, 1);
            tag = queue_read(start, ADDR_GAIN);
            reset_with_accesses(start + offset, AXI_RESET_CYCLES, 1'b1, offset + 10);
            wait_idle();
            report_sweep("read", offset, start, tag);
        end
        u_master.hold_valid = 1'b0;
        u_master.response_delay = 0;

        // AXI reset with a write and a read waiting for bready and rready, which stay low through
        // the reset or rise after the first edge that samples it
        for (int pass = 0; pass < 4; pass++) responses_waiting_at_reset(pass / 2, pass % 2);

        // AXI reset together with the main reset, both at minimum length
        for (offset = 0; offset < 2; offset++) begin
            axi_write(ADDR_GAIN, 32'h0BAD_F00D);
            start = next_with_parity(int'(cycle) + 6, offset);
            schedule_reset(start, MAIN_RESET_CYCLES, 1'b0);
            reset_with_accesses(start, AXI_RESET_CYCLES, 1'b1, offset);
            tag = queue_write(start + MAIN_RESET_CYCLES, ADDR_LIMIT_COUNT, 32'h0000_0123);
            wait_for(tag);
            wait_idle();
            expect_read(ADDR_LIMIT_COUNT, 32'h0000_0123, '1, "after the main reset");
            wait_for_alignment();
        end

        // Main reset alone in mid-traffic, released on both parities
        for (offset = 0; offset < 2; offset++) begin
            axi_write(ADDR_TARGET2, 32'h0000_7700 + 32'(offset));
            start = int'(cycle) + 6;
            schedule_reset(start, next_with_parity(start + MAIN_RESET_CYCLES, offset) - start, 1'b0);
            for (int k = 0; k < 24; k++) begin
                void'(queue_write(start - 4 + 6 * k, ADDR_BAND0 + 8'(4 * (k % 16)), 32'(k * 32'h0101_0101)));
                void'(queue_read(start - 2 + 6 * k, ADDR_BAND0 + 8'(4 * (k % 16))));
            end
            tag = queue_read(next_with_parity(start + MAIN_RESET_CYCLES, offset), ADDR_TARGET2);
            wait_for(tag);
            if (bench_result[tag % 4096].data != 32'h0000_7700 + 32'(offset))
                fail("configuration changed by the main reset");
            wait_idle();
            wait_for_alignment();
        end
    endtask

    task automatic responses_waiting_at_reset(input bit ready_in_reset, input int parity);
        int write_tag;
        int read_tag;
        int tags [2];
        int start;
        int release_at;
        int first_edge;                  // first axi_clk edge that samples s_axi_aresetn low
        int release_edge;                // first axi_clk edge that samples it high again
        int waited;
        axi_result_t result;

        // Write and read accepted, responses held back
        axi_write(ADDR_LIMIT_MAG, 32'h00C0_FFEE);
        u_master.hold_response = 1'b1;
        u_master.ready_in_reset = ready_in_reset;
        write_tag = queue_write(int'(cycle), ADDR_TARGET2, 32'h0000_6600 + 32'(parity));
        read_tag = queue_read(int'(cycle), ADDR_LIMIT_MAG);
        waited = 0;
        while (!(s_axi_bvalid && s_axi_rvalid) && waited < 40) begin
            @(negedge clk);
            waited++;
        end

        start = next_with_parity(int'(cycle) + 4, parity);
        release_at = start + AXI_RESET_CYCLES;
        first_edge = next_with_parity(start + 1, 1);
        release_edge = next_with_parity(release_at + 1, 1);
        schedule_reset(start, AXI_RESET_CYCLES, 1'b1);

        wait_cycle(first_edge - 1);
        if (!(s_axi_bvalid && s_axi_rvalid) || s_axi_bready || s_axi_rready)
            fail($sformatf("responses not waiting before the AXI reset (bvalid %0d rvalid %0d bready %0d rready %0d)",
                           s_axi_bvalid, s_axi_rvalid, s_axi_bready, s_axi_rready));

        // Readies and response valids stay low from the first edge in reset until the ready flops
        // leave reset, three axi_clk edges after the release edge.
        for (int t = first_edge; t < release_edge + 6; t++) begin
            wait_cycle(t);
            if (s_axi_bvalid || s_axi_rvalid)
                fail($sformatf("bvalid %0d rvalid %0d after the AXI reset was sampled at edge %0d", s_axi_bvalid,
                               s_axi_rvalid, first_edge));
            if (s_axi_awready || s_axi_wready || s_axi_arready)
                fail($sformatf("a ready high after the AXI reset was sampled at edge %0d", first_edge));
            if (t > first_edge && t < release_at && (s_axi_bready !== ready_in_reset || s_axi_rready !== ready_in_reset))
                fail($sformatf("bready %0d rready %0d during the AXI reset, expected %0d", s_axi_bready, s_axi_rready,
                               ready_in_reset));
            if (t == release_at) begin
                u_master.hold_response = 1'b0;
                u_master.ready_in_reset = 1'b0;
                tags[0] = queue_write(release_at, ADDR_GAIN, 32'h0000_0F00 + 32'(parity));
                tags[1] = queue_read(release_at, ADDR_GAIN);
            end
        end

        // Outcome of the waiting pair and of the first accesses
        wait_idle();
        result = bench_result[write_tag % 4096];
        if (!result.accepted || !result.abandoned)
            fail($sformatf("write waiting for bready at the AXI reset: accepted %0d, response %0d", result.accepted,
                           !result.abandoned));
        result = bench_result[read_tag % 4096];
        if (!result.accepted || !result.abandoned)
            fail($sformatf("read waiting for rready at the AXI reset: accepted %0d, response %0d", result.accepted,
                           !result.abandoned));
        foreach (tags[i]) begin
            result = bench_result[tags[i] % 4096];
            if (result.abandoned || result.accept_cycle != 32'(release_edge + 8))
                fail($sformatf("access started at the AXI reset release (edge %0d): accepted at edge %0d, response %0d",
                               release_edge, result.accept_cycle, !result.abandoned));
        end
        expect_read(ADDR_TARGET2, 32'h0, '1, "write waiting at the AXI reset");
        expect_read(ADDR_LIMIT_MAG, 32'h0, '1, "after the AXI reset");
        expect_read(ADDR_GAIN, 32'h0000_0F00 + 32'(parity), '1, "write at the AXI reset release");
    endtask

    task automatic report_sweep(input string kind, input int offset, input int start, input int tag);
        axi_result_t result;
        result = bench_result[tag % 4096];
        if (result.abandoned)
            $display("%s started in cycle %0d, s_axi_aresetn low from cycle %0d: %s, no response", kind, start,
                     start + offset, result.accepted ? $sformatf("accepted at edge %0d", result.accept_cycle) : "not accepted");
        else
            $display("%s started in cycle %0d, s_axi_aresetn low from cycle %0d: accepted at edge %0d, response at edge %0d",
                     kind, start, start + offset, result.accept_cycle, result.done_cycle);
    endtask

    task automatic expect_read_scoreboard(input logic [7:0] addr);
        logic [31:0] data;
        axi_read(addr, data);
    endtask

    task automatic wait_for_alignment();
        int limit;
        limit = int'(cycle) + 2000;
        while ((aligning || !reset_level(int'(cycle), 1'b0)) && int'(cycle) < limit) @(negedge clk);
        if (aligning) fail("no sum_valid after the main reset");
    endtask

    // TEST: AXI REGISTER MAP
    task automatic run_axi_map();
        logic [31:0] data;
        int          tags [8];
        int          block;
        int          start;
        use_random_bands = 1'b1;
        watchdog_cycles = 40000;
        schedule_reset(0, MAIN_RESET_CYCLES, 1'b0);
        schedule_reset(1, AXI_RESET_CYCLES, 1'b1);
        drive_cycle(0);
        wait_cycle(MAIN_RESET_CYCLES + 8);

        // Status before the first update
        expect_read(ADDR_UPDATE_COUNT, 32'h0, '1, "before the first update");
        expect_read(ADDR_UPDATE_CYCLE, 32'h0, '1, "before the first update");
        expect_read(ADDR_STATUS, 32'h0, '1, "after both resets");

        // Every offset read at its reset value, written, and read back
        for (int a = 0; a < 64; a++) expect_read_scoreboard(8'(4 * a));
        for (int a = 0; a < 64; a++) begin
            data = (a == 0) ? 32'hFFFF_FFFE : {8'(a), 8'(~a), 8'(a * 3), 8'(a * 5)};
            axi_write(8'(4 * a), data);
        end
        for (int a = 0; a < 64; a++) expect_read_scoreboard(8'(4 * a));

        // Byte strobes and the ignored address bits
        for (int strobe = 1; strobe < 16; strobe++) begin
            axi_write(ADDR_GAIN, 32'h1111_1111 * 32'(strobe), 4'(strobe));
            axi_write(ADDR_BAND0 + 8'h20 + 8'(strobe % 4), 32'hA5A5_0000 + 32'(strobe), 4'(strobe));
            expect_read_scoreboard(ADDR_GAIN);
            expect_read_scoreboard(ADDR_BAND0 + 8'h20 + 8'(strobe % 4));
        end

        // Address and data apart, and slow responses with transfers queued back to back
        axi_write(ADDR_TARGET0, 32'h0000_1234, 4'hF, 3);
        axi_write(ADDR_TARGET1, 32'h0000_4321, 4'hF, -3);
        u_master.response_delay = 3;
        for (int k = 0; k < 8; k++) begin
            void'(queue_write(int'(cycle), ADDR_BAND0 + 8'(4 * k), 32'h0F0F_0000 + 32'(k)));
            void'(queue_read(int'(cycle), ADDR_BAND0 + 8'(4 * k)));
        end
        wait_idle();
        u_master.response_delay = 0;
        expect_read_scoreboard(ADDR_TARGET0);
        expect_read_scoreboard(ADDR_TARGET1);

        // Write and read of one register at the same edge
        tags[0] = queue_write(int'(cycle) + 4, ADDR_TARGET2, 32'h0000_BEEF);
        tags[1] = queue_read(int'(cycle) + 4, ADDR_TARGET2);
        wait_for(tags[0]);
        wait_for(tags[1]);
        if (bench_result[tags[0] % 4096].accept_cycle != bench_result[tags[1] % 4096].accept_cycle)
            fail("the write and read meant for one edge were accepted at different edges");

        // Updates, one per block, in block cycle 808
        block = (int'(cycle) - block_origin) / BLOCK + 1;
        wait_cycle(block_cycle_at(block, 2000));
        expect_read(ADDR_UPDATE_COUNT, 32'(block + 1), '1, "one update per block");
        expect_read(ADDR_UPDATE_CYCLE, 32'd808, '1, "update cycle");

        // Commit, pending until the load edge that ends the block
        axi_write(ADDR_LIMIT_MAG, 32'd0);
        axi_write(ADDR_LIMIT_COUNT, 32'd300);
        axi_write(ADDR_CTRL, 32'h1);
        expect_read(ADDR_STATUS, 32'h1, 32'h1, "commit pending");
        wait_cycle(block_cycle_at(block + 1, 100));
        expect_read(ADDR_STATUS, 32'h0, 32'h1, "commit loaded");
        wait_cycle(block_cycle_at(block + 1, 2000));
        expect_read(ADDR_STATUS, 32'hE, 32'hE, "overlaps below the count limit skipped");

        // Two commits before one load edge cancel
        axi_write(ADDR_LIMIT_COUNT, 32'd0);
        axi_write(ADDR_CTRL, 32'h1);
        axi_write(ADDR_CTRL, 32'h1);
        expect_read(ADDR_STATUS, 32'h0, 32'h1, "two commits");
        wait_cycle(block_cycle_at(block + 3, 2000));
        expect_read(ADDR_STATUS, 32'hE, 32'hE, "no load after two commits");
        axi_write(ADDR_CTRL, 32'h1);
        wait_cycle(block_cycle_at(block + 5, 2000));
        expect_read(ADDR_STATUS, 32'h0, 32'hF, "count limit lifted");

        // A pending commit survives the main reset, released on either parity, and status clears
        for (int parity = 0; parity < 2; parity++) begin
            wait_cycle(block_cycle_at(parity == 0 ? block + 5 : 1, 3000));
            axi_write(ADDR_CTRL, 32'h1);
            start = next_with_parity(int'(cycle) + 10, parity);
            schedule_reset(start, MAIN_RESET_CYCLES, 1'b0);
            tags[0] = queue_read(start + 80, ADDR_STATUS);
            tags[1] = queue_read(start + 80, ADDR_UPDATE_COUNT);
            tags[2] = queue_read(start + MAIN_RESET_CYCLES, ADDR_STATUS);
            tags[3] = queue_read(start + MAIN_RESET_CYCLES, ADDR_UPDATE_CYCLE);
            check_read(tags[0], 32'h1, 32'hF, "commit pending during the main reset");
            check_read(tags[1], 32'h0, '1, "main reset clears the update count");
            check_read(tags[2], 32'h1, 32'h1, "commit pending in the first cycle after the main reset");
            check_read(tags[3], 32'h0, '1, "no update right after the main reset");
            wait_for_alignment();
            wait_cycle(block_cycle_at(0, 900));
            expect_read(ADDR_STATUS, 32'h1, 32'h1, "commit still pending in the first block after the main reset");
            wait_cycle(block_cycle_at(1, 100));
            expect_read(ADDR_STATUS, 32'h0, 32'h1, "pending commit loaded at the end of the first block");
        end

        // The AXI reset clears a pending commit
        axi_write(ADDR_CTRL, 32'h1);
        schedule_reset(int'(cycle) + 10, AXI_RESET_CYCLES, 1'b1);
        wait_cycle(int'(cycle) + 10 + AXI_RESET_CYCLES);
        expect_read(ADDR_STATUS, 32'h0, 32'h1, "AXI reset clears the commit");
        for (int a = 0; a < 64; a++) expect_read_scoreboard(8'(4 * a));
    endtask

    // MAIN SEQUENCE
    initial begin
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("test=%s", test_name));
        drive_cycle(0);
        if (case_name != "") begin
            run_case();
        end else if (test_name == "axi_reset_sweep") begin
            run_axi_reset_sweep();
        end else if (test_name == "axi_map") begin
            run_axi_map();
        end else begin
            fail($sformatf("no run named by +case=%s +test=%s", case_name, test_name));
        end
        finish_run();
    end

    task automatic finish_run();
        int total;
        repeat (4) @(negedge clk);
        total = errors + master_errors + monitor_errors;
        $display("AXI: %0d handshakes, %0d reads checked against the register map, %0d edges with the slave in reset",
                 u_monitor.handshakes, u_monitor.reads_checked, u_monitor.reset_edges);
        if (!axi_armed) begin
            total++;
            $display("ERROR: the AXI reset was never seen to act");
        end
        if (epoch < 0 || align_cycle[0] < 0) begin
            total++;
            $display("ERROR: no sum_valid after the main reset");
        end
        $display("FIGURE cycles %0d", cycle);
        if (timed_out) return;
        if (total == 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d errors)", total);
        $finish;
    endtask

    // WATCHDOG
    always @(negedge clk) begin
        if (int'(cycle) > watchdog_cycles && !timed_out) begin
            timed_out = 1'b1;
            $display("ERROR cycle %0d: watchdog, the run did not end", cycle);
            $display("BENCH FAIL");
            $finish;
        end
    end

endmodule
