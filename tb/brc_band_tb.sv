module brc_band_tb;

    localparam int BLOCK = 4096;
    localparam int WINDOW = 256;
    localparam int RESET_CYCLES = 128;           // minimum length of the specification
    localparam int LOWER_CYCLE = 522;            // tone transfers at the pins
    localparam int UPPER_CYCLE = 778;
    localparam int LOAD_CYCLE = 806;             // the spine's phase_load
    localparam int CLEAR_DELAY = 2;              // rst_n falls to the partition's outputs cleared
    localparam int MAX_CYCLES = 1 << 16;
    localparam int MAX_BLOCKS = 64;
    localparam int PRINT_LIMIT = 20;

    // RUN SELECTION
    real period_ns = 0.8889;
    int  band_number = 0;
    int  seed = 1;
    int  errors = 0;
    int  messages = 0;

    // CLOCK
    logic clk = 1'b0;
    int   cycle = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
        forever begin
            #(period_ns / 2.0) clk = 1'b1;
            #(period_ns / 2.0) clk = 1'b0;
        end
    end

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string message);
        errors++;
        messages++;
        if (messages <= PRINT_LIMIT) $display("ERROR cycle %0d: %s", cycle, message);
    endtask

    // DESIGN
    logic [11:0]  in_i = '0;
    logic [11:0]  in_q = '0;
    logic         in_valid = 1'b0;
    logic         rst_n = 1'b0;
    logic [1:0]   band_id = 2'd0;
    logic         blk_sync = 1'b0;
    logic [31:0]  cfg_nco_freq = '0;
    logic [15:0]  cfg_nco_phase = '0;
    logic [31:0]  cfg_tone_lower = '0;
    logic [31:0]  cfg_tone_upper = '0;
    logic [15:0]  phase_corr = '0;
    logic         phase_load = 1'b0;
    logic [103:0] out_data;
    logic         out_valid;
    logic [19:0]  tone_re;
    logic [19:0]  tone_im;
    logic [8:0]   tone_count;
    logic         tone_upper;
    logic         tone_valid;
    logic [7:0]   scan_out;

    brc_band dut (
        .in_i           (in_i),
        .in_q           (in_q),
        .in_valid       (in_valid),
        .clk            (clk),
        .rst_n          (rst_n),
        .band_id        (band_id),
        .blk_sync       (blk_sync),
        .cfg_nco_freq   (cfg_nco_freq),
        .cfg_nco_phase  (cfg_nco_phase),
        .cfg_tone_lower (cfg_tone_lower),
        .cfg_tone_upper (cfg_tone_upper),
        .phase_corr     (phase_corr),
        .phase_load     (phase_load),
        .out_data       (out_data),
        .out_valid      (out_valid),
        .tone_re        (tone_re),
        .tone_im        (tone_im),
        .tone_count     (tone_count),
        .tone_upper     (tone_upper),
        .tone_valid     (tone_valid),
        .scan_en        (1'b0),
        .scan_in        (8'h0),
        .scan_out       (scan_out)
    );

    // SINE TABLE
    localparam real PI = 3.14159265358979323846;

    int quarter_wave [256];

    initial begin
        for (int r = 0; r < 256; r++)
            quarter_wave[r] = $rtoi($floor(4095.0 * $sin(2.0 * PI * (real'(r) + 0.5) / 1024.0) + 0.5));
    end

    function automatic int table_sin(input logic [9:0] index);
        case (index[9:8])
            2'd0: return quarter_wave[index[7:0]];
            2'd1: return quarter_wave[255 - index[7:0]];
            2'd2: return -quarter_wave[index[7:0]];
            default: return -quarter_wave[255 - index[7:0]];
        endcase
    endfunction

    function automatic int table_cos(input logic [9:0] index);
        return table_sin(index + 10'd256);
    endfunction

    // SCHEDULE
    // Main resets by start cycle, and the block patterns of each run.
    int reset_start[$];
    int run_cycles = 0;

    // Window pattern of each block: 0 random with one in eight invalid, 1 every sample valid,
    // 2 every sample invalid, 3 a full-scale tone on the lower reference, 4 valid but for 64
    // samples in the middle.
    int block_pattern [MAX_BLOCKS];

    function automatic logic in_reset(input int at_cycle);
        foreach (reset_start[i])
            if (at_cycle >= reset_start[i] && at_cycle < reset_start[i] + RESET_CYCLES) return 1'b1;
        return 1'b0;
    endfunction

    // DRIVER AND REFERENCE
    // The bench acts as the spine: blk_sync every 4096 cycles from one cycle after rst_n rises,
    // configuration changed only in block cycle 0, and phase_load in block cycle 806.
    int          origin = -1;                    // cycle of step 0 of the current epoch
    int          block_index = 0;                // block of the epoch, counted from its own step 0
    logic [31:0] accumulator = '0;               // A(s) for the step at the pins
    logic [15:0] correction = '0;                // C(s)
    logic [31:0] window_phase = '0;              // PHI of block cycle 0
    logic [31:0] lower_word = '0;
    logic [31:0] upper_word = '0;
    logic [31:0] frequency_word = '0;
    logic [15:0] offset_word = '0;
    longint      sum_re [2];
    longint      sum_im [2];
    int          valid_count = 0;

    // Expected transfers, by cycle
    int          expect_cycle[$];
    logic [19:0] expect_re[$];
    logic [19:0] expect_im[$];
    logic [8:0]  expect_count[$];
    logic        expect_upper[$];

    logic        pin_valid_history [MAX_CYCLES];
    int          transfers_checked = 0;
    int          tone_blocks = 0;

    function automatic logic [31:0] pass_phase(input int pass, input int c);
        return window_phase + 32'(c) * (frequency_word - (pass == 0 ? lower_word : upper_word));
    endfunction

    task automatic drive_cycle(input int t);
        logic        resetting;
        int          c;
        int          pattern;
        logic        valid;
        logic [11:0] sample_i;
        logic [11:0] sample_q;
        logic        load;
        logic [15:0] load_value;
        real         angle;

        resetting = in_reset(t);
        load = 1'b0;
        load_value = phase_corr;

        // A new epoch starts one cycle after rst_n rises
        if (resetting) begin
            origin = -1;
        end else if (in_reset(t - 1)) begin
            origin = t + 1;
            accumulator = '0;
            correction = '0;
        end

        // A load in mid-reset must be ignored
        if (resetting && in_reset(t - RESET_CYCLES / 2) && !in_reset(t - RESET_CYCLES / 2 - 1)) begin
            load = 1'b1;
            load_value = 16'($urandom);
        end

        valid = 1'b0;
        sample_i = '0;
        sample_q = '0;
        blk_sync <= 1'b0;
        if (origin >= 0 && t >= origin) begin
            c = (t - origin) % BLOCK;
            block_index = (t - origin) / BLOCK;
            pattern = block_pattern[block_index % MAX_BLOCKS];

            // Block start, with a new configuration and a load in some blocks
            if (c == 0) begin
                blk_sync <= 1'b1;
                if (block_index % 2 == 1) begin
                    frequency_word = $urandom;
                    offset_word = 16'($urandom);
                    lower_word = $urandom;
                    upper_word = $urandom;
                end
                if (block_index % 3 == 2) begin
                    load = 1'b1;
                    load_value = 16'($urandom);
                end
            end
            if (c == LOAD_CYCLE) begin
                load = 1'b1;
                load_value = 16'($urandom);
            end

            // The step's phase, with a load in its own cycle already in force
            if (load) correction = load_value;
            if (c == 0) begin
                window_phase = accumulator + {offset_word + correction, 16'h0};
                foreach (sum_re[p]) begin
                    sum_re[p] = 0;
                    sum_im[p] = 0;
                end
                valid_count = 0;
            end

            if (c < WINDOW) begin
                case (pattern)
                    1: valid = 1'b1;
                    2: valid = 1'b0;
                    3: valid = 1'b1;
                    4: valid = c < 96 || c >= 160;
                    default: valid = ($urandom % 8) != 0;
                endcase
                if (pattern == 3) begin
                    angle = -2.0 * PI * real'(pass_phase(0, c)) / 4294967296.0;
                    sample_i = 12'($rtoi($floor(2047.0 * $cos(angle) + 0.5)));
                    sample_q = 12'($rtoi($floor(2047.0 * $sin(angle) + 0.5)));
                end else begin
                    sample_i = 12'($urandom);
                    sample_q = 12'($urandom);
                end
            end else begin
                valid = ($urandom % 8) != 0;
                sample_i = 12'($urandom);
                sample_q = 12'($urandom);
            end

            // Correlation of the window, as the specification defines it
            if (c < WINDOW && valid) begin
                valid_count++;
                for (int pass = 0; pass < 2; pass++) begin
                    logic [9:0] index;
                    longint     co;
                    longint     si;
                    index = 10'(pass_phase(pass, c) >> 22);
                    co = longint'(table_cos(index));
                    si = longint'(table_sin(index));
                    sum_re[pass] += longint'($signed(sample_i)) * co - longint'($signed(sample_q)) * si;
                    sum_im[pass] += longint'($signed(sample_i)) * si + longint'($signed(sample_q)) * co;
                end
            end

            // Both results of the block, unless a reset comes first
            if (c == WINDOW - 1) begin
                for (int pass = 0; pass < 2; pass++) begin
                    int   at;
                    logic cut;
                    at = t - c + (pass == 0 ? LOWER_CYCLE : UPPER_CYCLE);
                    cut = 1'b0;
                    for (int k = t; k <= at; k++) if (in_reset(k)) cut = 1'b1;
                    if (!cut && at < run_cycles) begin
                        expect_cycle.push_back(at);
                        expect_re.push_back(20'((sum_re[pass] + 4096) >>> 13));
                        expect_im.push_back(20'((sum_im[pass] + 4096) >>> 13));
                        expect_count.push_back(9'(valid_count));
                        expect_upper.push_back(1'(pass));
                    end
                end
                if (pattern == 3) tone_blocks++;
            end

            accumulator = accumulator + frequency_word;
        end

        rst_n <= !resetting;
        phase_load <= load;
        phase_corr <= load_value;
        cfg_nco_freq <= frequency_word;
        cfg_nco_phase <= offset_word;
        cfg_tone_lower <= lower_word;
        cfg_tone_upper <= upper_word;
        in_valid <= valid;
        in_i <= sample_i;
        in_q <= sample_q;
        if (t < MAX_CYCLES) pin_valid_history[t] = valid;
    endtask

    // PORT CHECKS
    // Outputs are sampled at the falling edge, before the drives of that edge.
    int          latency = -1;
    int          first_valid_step = -1;
    logic [19:0] held_re = '0;
    logic [19:0] held_im = '0;
    logic [8:0]  held_count = '0;
    logic        held_upper = 1'b0;
    logic        held_known = 1'b0;

    task automatic check_cycle(input int t);
        logic cleared;
        logic expected_valid;

        // Reset: outputs cleared two cycles after rst_n falls
        cleared = 1'b0;
        foreach (reset_start[i])
            if (t >= reset_start[i] + CLEAR_DELAY && t < reset_start[i] + RESET_CYCLES + CLEAR_DELAY)
                cleared = 1'b1;
        if (cleared) begin
            if (tone_valid !== 1'b0) fail("tone_valid high during the main reset");
            if (out_valid !== 1'b0) fail("out_valid high during the main reset");
            if ({tone_re, tone_im, tone_count, tone_upper} !== '0)
                fail($sformatf("tone outputs not cleared by the main reset: re %0d im %0d count %0d upper %0d",
                               $signed(tone_re), $signed(tone_im), tone_count, tone_upper));
            held_re = '0;
            held_im = '0;
            held_count = '0;
            held_upper = 1'b0;
            held_known = 1'b1;
            return;
        end
        if (t < CLEAR_DELAY + RESET_CYCLES) return;

        // Tone transfers
        if (expect_cycle.size() > 0 && expect_cycle[0] < t) begin
            fail($sformatf("no tone transfer in cycle %0d", expect_cycle[0]));
            void'(expect_cycle.pop_front());
            void'(expect_re.pop_front());
            void'(expect_im.pop_front());
            void'(expect_count.pop_front());
            void'(expect_upper.pop_front());
        end
        if (tone_valid === 1'b1) begin
            if (expect_cycle.size() == 0 || expect_cycle[0] != t) begin
                fail($sformatf("tone_valid high outside a transfer cycle (tone_upper %0d, count %0d)", tone_upper,
                               tone_count));
            end else begin
                transfers_checked++;
                if (tone_upper !== expect_upper[0] || tone_count !== expect_count[0] || tone_re !== expect_re[0]
                    || tone_im !== expect_im[0])
                    fail($sformatf("tone result: upper %0d count %0d re %0d im %0d, expected %0d %0d %0d %0d",
                                   tone_upper, tone_count, $signed(tone_re), $signed(tone_im), expect_upper[0],
                                   expect_count[0], $signed(expect_re[0]), $signed(expect_im[0])));
                void'(expect_cycle.pop_front());
                void'(expect_re.pop_front());
                void'(expect_im.pop_front());
                void'(expect_count.pop_front());
                void'(expect_upper.pop_front());
            end
            held_re = tone_re;
            held_im = tone_im;
            held_count = tone_count;
            held_upper = tone_upper;
            held_known = 1'b1;
        end else if (tone_valid !== 1'b0) begin
            fail("tone_valid unknown");
        end else if (held_known
                     && {tone_re, tone_im, tone_count, tone_upper} !== {held_re, held_im, held_count, held_upper}) begin
            fail("tone outputs changed between transfers");
            held_re = tone_re;
            held_im = tone_im;
            held_count = tone_count;
            held_upper = tone_upper;
        end

        // out_valid follows the valid bit of each step from step 0 on, by the latency of the first epoch
        if (origin < 0) return;
        if (first_valid_step < 0) begin
            for (int k = origin; k < t; k++) begin
                if (pin_valid_history[k]) begin
                    first_valid_step = k;
                    break;
                end
            end
        end
        if (latency < 0) begin
            if (out_valid === 1'b1) begin
                if (first_valid_step < 0) fail("out_valid high before any valid step");
                else latency = t - first_valid_step;
                $display("out_valid latency %0d cycles from the pins", latency);
            end
            return;
        end
        expected_valid = t - latency >= origin && pin_valid_history[t - latency];
        if (out_valid !== expected_valid)
            fail($sformatf("out_valid %0d, expected %0d from the step at the pins in cycle %0d", out_valid,
                           expected_valid, t - latency));
    endtask

    always @(negedge clk) begin
        check_cycle(cycle);
        drive_cycle(cycle);
    end

    // RUNS
    // Resets in mid-window, in the first pass and in the second pass, each at the minimum length.
    initial begin
        void'($value$plusargs("band_id=%d", band_number));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        band_id = 2'(band_number);
        foreach (block_pattern[i]) block_pattern[i] = 0;
        block_pattern[1] = 3;
        block_pattern[2] = 4;
        reset_start.push_back(0);
        if (seed % 2 == 1) begin
            block_pattern[0] = 1;
            reset_start.push_back(RESET_CYCLES + 1 + 3 * BLOCK + 100);
            reset_start.push_back(reset_start[1] + RESET_CYCLES + 1 + 2 * BLOCK + 650);
            run_cycles = reset_start[2] + RESET_CYCLES + 1 + BLOCK + 900;
        end else begin
            block_pattern[0] = 2;
            reset_start.push_back(RESET_CYCLES + 1 + 2 * BLOCK + 300);
            reset_start.push_back(reset_start[1] + RESET_CYCLES + 1 + 3 * BLOCK + 600);
            run_cycles = reset_start[2] + RESET_CYCLES + 1 + BLOCK + 900;
        end
        $display("band_id %0d, seed %0d, %0d cycles, main resets from cycles %0d, %0d and %0d", band_number, seed,
                 run_cycles, reset_start[0], reset_start[1], reset_start[2]);

        while (cycle < run_cycles) @(negedge clk);
        if (expect_cycle.size() > 0) fail($sformatf("%0d tone transfers missing at the end", expect_cycle.size()));
        if (latency < 0) fail("out_valid never rose");
        if (tone_blocks == 0) fail("no block with a full-scale tone");
        $display("%0d tone transfers checked, out_valid latency %0d cycles", transfers_checked, latency);
        $display("FIGURE cycles %0d", cycle);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

    // WATCHDOG
    always @(negedge clk) begin
        if (run_cycles > 0 && cycle > run_cycles + 1000) begin
            $display("ERROR cycle %0d: watchdog, the run did not end", cycle);
            $display("BENCH FAIL");
            $finish;
        end
    end

endmodule
