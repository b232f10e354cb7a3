// Rotation of a complex sample by a phase, through the quarter-wave sine table.
module brc_rotator #(
    parameter int ADDEND = 0,  // added to both products before the output bits are taken
    parameter int SHIFT = 0,
    parameter int WIDTH = 25
) (
    input  logic                    clk,
    input  logic [9:0]              index,
    input  logic signed [11:0]      in_i,
    input  logic signed [11:0]      in_q,
    output logic signed [WIDTH-1:0] out_re,
    output logic signed [WIDTH-1:0] out_im
);

    // Both products fit 25 bits, so the rows add up modulo 2^25 to the exact result.
    localparam int SUM_WIDTH = 25;
    localparam int ROWS = 27;

    // QUARTER-WAVE TABLE
    function automatic logic [11:0] quarter_entry(input int r);
        real angle;
        angle = 2.0 * 3.14159265358979323846 * (real'(r) + 0.5) / 1024.0;
        return 12'($rtoi($floor(4095.0 * $sin(angle) + 0.5)));
    endfunction

    logic [11:0] quarter_wave [256];

    for (genvar r = 0; r < 256; r++) begin : g_entry
        localparam logic [11:0] ENTRY = quarter_entry(r);

        assign quarter_wave[r] = ENTRY;
    end

    // SINE AND COSINE
    // Sine takes entry r in quadrants 0 and 2 and entry 255 - r in 1 and 3, and cosine the other.
    logic [1:0]         quadrant;
    logic [11:0]        sine_entry;
    logic [11:0]        cosine_entry;
    logic signed [12:0] sine_now;
    logic signed [12:0] cosine_now;

    assign quadrant = index[9:8];
    assign sine_entry = quarter_wave[index[7:0] ^ {8{quadrant[0]}}];
    assign cosine_entry = quarter_wave[~index[7:0] ^ {8{quadrant[0]}}];

    assign sine_now = quadrant[1] ? -13'(sine_entry) : 13'(sine_entry);
    assign cosine_now = (quadrant[1] ^ quadrant[0]) ? -13'(cosine_entry) : 13'(cosine_entry);

    logic signed [12:0] sine;
    logic signed [12:0] cosine;
    logic signed [11:0] sample_i;
    logic signed [11:0] sample_q;

    always_ff @(posedge clk) begin
        sine <= sine_now;
        cosine <= cosine_now;
        sample_i <= in_i;
        sample_q <= in_q;
    end

    // PARTIAL PRODUCT ROWS
    // Row k of a * b is a & b[k] at 2^k, and row 12 is subtracted. Each row keeps 12 bits with
    // its sign bit inverted, which adds 2^11 at its weight, so every row is a plain unsigned
    // number and the constant row takes back the sum of those offsets. A subtracted row is
    // complemented and gets one more unit at its weight from the constant.
    function automatic logic [SUM_WIDTH-1:0] row_constant(input bit negate_second);
        logic [SUM_WIDTH-1:0] value;
        value = SUM_WIDTH'(ADDEND);
        for (int product = 0; product < 2; product++) begin
            for (int k = 0; k < 13; k++) begin
                value = value - (SUM_WIDTH'(1) << (11 + k));
                if ((k == 12) ^ (product == 1 && negate_second))
                    value = value + (SUM_WIDTH'(1) << k);
            end
        end
        return value;
    endfunction

    function automatic logic [SUM_WIDTH-1:0] product_row(
        input logic [11:0] multiplicand,
        input logic        multiplier_bit,
        input int          k,
        input bit          subtract
    );
        logic [11:0] bits;
        bits = multiplicand & {12{multiplier_bit}};
        if (subtract)
            return SUM_WIDTH'({bits[11], ~bits[10:0]}) << k;
        return SUM_WIDTH'({~bits[11], bits[10:0]}) << k;
    endfunction

    logic [SUM_WIDTH-1:0] re_rows [ROWS];  // i * cosine - q * sine
    logic [SUM_WIDTH-1:0] im_rows [ROWS];  // i * sine + q * cosine

    for (genvar k = 0; k < 13; k++) begin : g_row
        assign re_rows[2*k] = product_row(sample_i, cosine[k], k, k == 12);
        assign re_rows[2*k+1] = product_row(sample_q, sine[k], k, k != 12);
        assign im_rows[2*k] = product_row(sample_i, sine[k], k, k == 12);
        assign im_rows[2*k+1] = product_row(sample_q, cosine[k], k, k == 12);
    end

    localparam logic [SUM_WIDTH-1:0] RE_CONSTANT = row_constant(1'b1);
    localparam logic [SUM_WIDTH-1:0] IM_CONSTANT = row_constant(1'b0);

    assign re_rows[ROWS-1] = RE_CONSTANT;
    assign im_rows[ROWS-1] = IM_CONSTANT;

    // COMPRESSOR TREES
    function automatic int rows_after(input int levels);
        int count;
        count = ROWS;
        for (int level = 0; level < levels; level++)
            count = 2 * (count / 3) + count % 3;
        return count;
    endfunction

    function automatic int levels_to_two();
        int levels;
        levels = 0;
        while (rows_after(levels) > 2)
            levels++;
        return levels;
    endfunction

    localparam int LEVELS = levels_to_two();

    // Each level lists the rows it passes on first, then the carries and then the sums. From the
    // third level on, a compressor takes one row from each third of that list, so the latest row
    // goes through the last XOR only.
    for (genvar part = 0; part < 2; part++) begin : g_part
        for (genvar level = 0; level <= LEVELS; level++) begin : g_level
            localparam int COUNT = rows_after(level);

            logic [SUM_WIDTH-1:0] rows [COUNT];

            if (level == 0 && part == 0) begin : g_first_re
                assign rows = re_rows;
            end else if (level == 0) begin : g_first_im
                assign rows = im_rows;
            end else begin : g_reduce
                localparam int ABOVE = rows_after(level - 1);
                localparam int GROUPS = ABOVE / 3;
                localparam int REST = ABOVE - 3 * GROUPS;

                for (genvar group = 0; group < GROUPS; group++) begin : g_group
                    logic [SUM_WIDTH-1:0] a;
                    logic [SUM_WIDTH-1:0] b;
                    logic [SUM_WIDTH-1:0] c;

                    if (level <= 2) begin : g_adjacent
                        assign a = g_level[level-1].rows[3*group];
                        assign b = g_level[level-1].rows[3*group+1];
                        assign c = g_level[level-1].rows[3*group+2];
                    end else begin : g_spread
                        assign a = g_level[level-1].rows[group];
                        assign b = g_level[level-1].rows[GROUPS+group];
                        assign c = g_level[level-1].rows[2*GROUPS+group];
                    end

                    assign rows[REST+group] = ((a & b) | (a & c) | (b & c)) << 1;
                    assign rows[REST+GROUPS+group] = (a ^ b) ^ c;
                end

                for (genvar rest = 0; rest < REST; rest++) begin : g_pass
                    assign rows[rest] = g_level[level-1].rows[3*GROUPS+rest];
                end
            end
        end
    end

    logic [SUM_WIDTH-1:0] re_sum;
    logic [SUM_WIDTH-1:0] re_carry;
    logic [SUM_WIDTH-1:0] im_sum;
    logic [SUM_WIDTH-1:0] im_carry;

    always_ff @(posedge clk) begin
        re_sum <= g_part[0].g_level[LEVELS].rows[0];
        re_carry <= g_part[0].g_level[LEVELS].rows[1];
        im_sum <= g_part[1].g_level[LEVELS].rows[0];
        im_carry <= g_part[1].g_level[LEVELS].rows[1];
    end

    // RESULT
    assign out_re = WIDTH'((re_sum + re_carry) >> SHIFT);
    assign out_im = WIDTH'((im_sum + im_carry) >> SHIFT);

endmodule
