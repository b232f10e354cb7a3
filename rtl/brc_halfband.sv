// Halfband interpolator by two with an optional quarter-rate shift.
module brc_halfband
    import brc_coeff_pkg::*;
#(
    parameter int HB1_TAPS = 11,
    parameter int STAGE = 1,
    localparam int LANES = 1 << (STAGE - 1),
    localparam int IN_WIDTH = STAGE == 1 ? 13 : 14,
    localparam int OUT_WIDTH = STAGE == 3 ? 13 : 14,
    localparam int OUT_PARTS = STAGE == 3 ? 1 : 2
) (
    input  logic                                           clk,
    input  logic                                           reset,
    input  logic                                           shift_up,    // d is +j, else -j
    input  logic                                           shift_none,  // no shift, HB1 and HB2 only
    input  logic                                           in_valid,
    input  logic                                           in_odd,      // odd step
    input  logic [LANES-1:0][1:0][IN_WIDTH-1:0]            in_data,     // lane, real and imaginary
    output logic                                           out_valid,
    output logic [2*LANES-1:0][OUT_PARTS-1:0][OUT_WIDTH-1:0] out_data
);

    localparam int TAPS = STAGE == 1 ? HB1_TAPS : STAGE == 2 ? 2 * HB1_TAPS + 1 : 4 * HB1_TAPS + 3;
    localparam int OUTER = (TAPS + 1) / 2;
    localparam int PAIRS = OUTER / 2;
    localparam int CENTRE = (TAPS - 3) / 4;
    localparam int PAIR_WIDTH = IN_WIDTH + 1;
    localparam int DIGITS = 17;
    localparam int FILTER_PARTS = STAGE == 3 ? 1 : 2;
    localparam int FILTER_DEPTH = LANES + OUTER - 1;
    localparam int CENTRE_DEPTH = 4 * LANES + CENTRE;

    // COEFFICIENTS
    function automatic int coefficient(input int index);
        return int'(hb_coeff(HB1_TAPS, STAGE, index));
    endfunction

    // Canonical signed digits of a coefficient: the positions of its +1 or of its -1 digits.
    function automatic logic [DIGITS-1:0] digit_mask(input int value, input bit minus);
        int rest;
        logic [DIGITS-1:0] mask;
        rest = value;
        mask = '0;
        for (int position = 0; position < DIGITS; position++) begin
            if (((rest % 4) + 4) % 4 == 1) begin
                mask[position] = !minus;
                rest = rest - 1;
            end else if (((rest % 4) + 4) % 4 == 3) begin
                mask[position] = minus;
                rest = rest + 1;
            end
            rest = rest / 2;
        end
        return mask;
    endfunction

    // Rows are ordered by digit position and then by pair, so each compressor adds rows of
    // nearly the same weight.
    function automatic int row_index(input int pair, input int position);
        int count;
        logic [DIGITS-1:0] digits;
        count = 0;
        for (int other = 0; other < PAIRS; other++) begin
            digits = digit_mask(coefficient(other), 1'b0) | digit_mask(coefficient(other), 1'b1);
            for (int place = 0; place < DIGITS; place++)
                if (digits[place] && (place < position || (place == position && other < pair)))
                    count++;
        end
        return count;
    endfunction

    localparam int TERMS = row_index(0, DIGITS);
    localparam int ROWS = TERMS + 1;

    function automatic int sum_width();
        longint bound;
        int width;
        bound = longint'(1) << 14;
        for (int pair = 0; pair < PAIRS; pair++)
            bound = bound + (longint'(coefficient(pair)) << IN_WIDTH) * (coefficient(pair) < 0 ? -1 : 1);
        width = 1;
        while ((longint'(1) << (width - 1)) <= bound)
            width++;
        return width;
    endfunction

    localparam int SUM_WIDTH = sum_width();
    localparam int ROUNDED_WIDTH = SUM_WIDTH - 15;
    localparam int CLAMP_WIDTH = (ROUNDED_WIDTH > IN_WIDTH ? ROUNDED_WIDTH : IN_WIDTH) + 1;
    localparam int OUT_MAX = (1 << (OUT_WIDTH - 1)) - 1;

    // Every row is a pair with its sign bit inverted, which adds 2^(PAIR_WIDTH-1) at its weight.
    // A -1 digit takes the complement of the pair and one more unit at its weight. The constant
    // row takes these back and adds the rounding half, which is one less for a negated output.
    function automatic logic [SUM_WIDTH-1:0] row_constant(input bit negate);
        logic [SUM_WIDTH-1:0] value;
        logic [DIGITS-1:0] plus;
        logic [DIGITS-1:0] minus;
        value = negate ? SUM_WIDTH'((1 << 14) - 1) : SUM_WIDTH'(1 << 14);
        for (int pair = 0; pair < PAIRS; pair++) begin
            plus = digit_mask(coefficient(pair), negate);
            minus = digit_mask(coefficient(pair), !negate);
            for (int position = 0; position < DIGITS; position++) begin
                if (plus[position] || minus[position])
                    value = value - (SUM_WIDTH'(1) << (PAIR_WIDTH - 1 + position));
                if (minus[position])
                    value = value + (SUM_WIDTH'(1) << position);
            end
        end
        return value;
    endfunction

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

    // VALID AND STEP PARITY
    logic [3:0] valid_pipe;
    logic [3:0] odd_pipe;

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_pipe <= '0;
            odd_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[2:0], in_valid};
            odd_pipe <= {odd_pipe[2:0], in_odd};
        end
    end

    assign out_valid = valid_pipe[3];

    // DELAY LINES
    // Entry m holds input sample LANES*s + LANES-1-m of the newest step s.
    for (genvar part = 0; part < 2; part++) begin : g_line
        localparam bit FILTERED = part < FILTER_PARTS;
        localparam bit CENTRED = STAGE != 3 || part == 1;
        localparam int DEPTH = FILTERED && CENTRED ? (FILTER_DEPTH > CENTRE_DEPTH ? FILTER_DEPTH : CENTRE_DEPTH)
                             : FILTERED ? FILTER_DEPTH : CENTRE_DEPTH;

        logic [IN_WIDTH-1:0] taps [DEPTH];

        for (genvar lane = 0; lane < LANES; lane++) begin : g_input
            always_ff @(posedge clk) begin
                taps[LANES-1-lane] <= in_data[lane][part];
            end
        end

        for (genvar m = LANES; m < DEPTH; m++) begin : g_shift
            always_ff @(posedge clk) begin
                taps[m] <= taps[m-LANES];
            end
        end
    end

    // FILTERED BRANCHES
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        // The fixed shift of HB3 negates the filtered output of an odd lane, and its rows take the
        // negated coefficients instead.
        localparam bit NEGATE = STAGE == 3 && lane % 2 == 1;

        logic [FILTER_PARTS-1:0][ROUNDED_WIDTH-1:0] rounded;

        for (genvar part = 0; part < FILTER_PARTS; part++) begin : g_filter

            // Symmetric pairs
            logic [PAIR_WIDTH-1:0] pairs [PAIRS];

            for (genvar pair = 0; pair < PAIRS; pair++) begin : g_sum
                always_ff @(posedge clk) begin
                    pairs[pair] <= PAIR_WIDTH'($signed(g_line[part].taps[LANES-1-lane+pair]))
                                 + PAIR_WIDTH'($signed(g_line[part].taps[LANES-1-lane+OUTER-1-pair]));
                end
            end

            // Rows of the shifted pairs
            logic [SUM_WIDTH-1:0] first_rows [ROWS];

            for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
                localparam logic [DIGITS-1:0] PLUS = digit_mask(coefficient(pair), NEGATE);
                localparam logic [DIGITS-1:0] MINUS = digit_mask(coefficient(pair), !NEGATE);

                for (genvar position = 0; position < DIGITS; position++) begin : g_digit
                    localparam int ROW = row_index(pair, position);

                    if (PLUS[position]) begin : g_plus
                        assign first_rows[ROW] =
                            SUM_WIDTH'({~pairs[pair][PAIR_WIDTH-1], pairs[pair][PAIR_WIDTH-2:0]}) << position;
                    end else if (MINUS[position]) begin : g_minus
                        assign first_rows[ROW] =
                            SUM_WIDTH'({pairs[pair][PAIR_WIDTH-1], ~pairs[pair][PAIR_WIDTH-2:0]}) << position;
                    end
                end
            end

            localparam logic [SUM_WIDTH-1:0] CONSTANT_ROW = row_constant(NEGATE);

            assign first_rows[TERMS] = CONSTANT_ROW;

            // Compressor tree down to two rows
            // Each level lists the rows it passes on first, then the carries and then the sums,
            // which is roughly their order of arrival. From the third level on, a compressor takes
            // one row from each third of that list, so the latest row goes through the last XOR
            // only. The first two levels group neighbouring rows, which line up in weight.
            for (genvar level = 0; level <= LEVELS; level++) begin : g_level
                localparam int COUNT = rows_after(level);

                logic [SUM_WIDTH-1:0] rows [COUNT];

                if (level == 0) begin : g_first
                    assign rows = first_rows;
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

            logic [SUM_WIDTH-1:0] sum_row;
            logic [SUM_WIDTH-1:0] carry_row;

            always_ff @(posedge clk) begin
                sum_row <= g_level[LEVELS].rows[0];
                carry_row <= g_level[LEVELS].rows[1];
            end

            // Carry-propagate adder and rounding
            always_ff @(posedge clk) begin
                rounded[part] <= ROUNDED_WIDTH'((sum_row + carry_row) >> 15);
            end
        end
    end

    // OUTPUT LANES
    localparam logic signed [CLAMP_WIDTH-1:0] CLAMP_HIGH = CLAMP_WIDTH'(OUT_MAX);
    localparam logic signed [CLAMP_WIDTH-1:0] CLAMP_LOW = -CLAMP_HIGH;

    function automatic logic [OUT_WIDTH-1:0] saturate(input logic signed [CLAMP_WIDTH-1:0] value);
        if (value > CLAMP_HIGH)
            return CLAMP_HIGH[OUT_WIDTH-1:0];
        if (value < CLAMP_LOW)
            return CLAMP_LOW[OUT_WIDTH-1:0];
        return value[OUT_WIDTH-1:0];
    endfunction

    for (genvar lane = 0; lane < LANES; lane++) begin : g_out
        localparam int TAP = 3 * LANES + LANES - 1 - lane + CENTRE;

        logic negate_filtered;
        logic centre_times_j;  // else times -j

        // Output n is multiplied by d^n, or passes unchanged with no shift. The filtered output,
        // with even n, is negated where bit 1 of n is set (in HB3 by its rows), and a centre tap,
        // with odd n, is turned by j where bit 1 of n differs from the sign of d.
        assign negate_filtered = !shift_none && (STAGE == 1 ? odd_pipe[3] : STAGE == 2 && lane % 2 == 1);
        assign centre_times_j = (STAGE == 1 ? odd_pipe[3] : lane % 2 == 1) ^ (STAGE == 3 || shift_up);

        for (genvar part = 0; part < OUT_PARTS; part++) begin : g_part
            logic signed [CLAMP_WIDTH-1:0] filtered;
            logic signed [CLAMP_WIDTH-1:0] across;
            logic signed [CLAMP_WIDTH-1:0] turned;
            logic signed [CLAMP_WIDTH-1:0] centre;
            logic [OUT_WIDTH-1:0]          clamped;

            // The centre tap turns by j or -j, which crosses the real and imaginary parts.
            assign filtered = CLAMP_WIDTH'($signed(g_lane[lane].rounded[part]));
            assign across = CLAMP_WIDTH'($signed(g_line[1-part].taps[TAP]));
            assign turned = (centre_times_j ^ (part == 1)) ? -across : across;
            assign clamped = saturate(filtered);

            // HB3 always shifts, and its delay line keeps no real centre tap.
            if (STAGE == 3) begin : g_turned
                assign centre = turned;
            end else begin : g_select
                assign centre = shift_none ? CLAMP_WIDTH'($signed(g_line[part].taps[TAP])) : turned;
            end

            assign out_data[2*lane][part] = negate_filtered ? -clamped : clamped;
            assign out_data[2*lane+1][part] = saturate(centre);
        end
    end

endmodule
