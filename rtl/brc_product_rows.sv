// Carry-save product of a signed and an unsigned 16-bit operand plus a constant, as two rows.
module brc_product_rows #(
    parameter logic [30:0] ADDEND = '0
) (
    input  logic [15:0] multiplicand,  // signed
    input  logic [15:0] multiplier,    // unsigned
    output logic [30:0] sum_row,
    output logic [30:0] carry_row
);

    // The two rows add up to multiplicand * multiplier + ADDEND modulo 2^31.

    // Rows per level of 3:2 compressors, 17 rows down to 2
    function automatic int level_count(input int level);
        int count;
        count = 17;
        for (int step = 0; step < level; step++)
            count = 2 * (count / 3) + count % 3;
        return count;
    endfunction

    function automatic int level_base(input int level);
        int base;
        base = 0;
        for (int step = 0; step < level; step++)
            base = base + level_count(step);
        return base;
    endfunction

    localparam int LEVELS = 6;
    localparam int ROWS = level_base(LEVELS) + 2;

    logic [ROWS-1:0][30:0] tree;

    // PARTIAL PRODUCTS
    // The sign bit of each row is inverted, and the constant 2^15 (modulo 2^31) makes up for it:
    // -b * 2^m = ~b * 2^m - 2^m, and the sixteen -2^m sum to 2^15 - 2^31.
    for (genvar row = 0; row < 16; row++) begin : g_row
        logic [15:0] bits;

        assign bits = {~(multiplier[row] & multiplicand[15]), {15{multiplier[row]}} & multiplicand[14:0]};
        assign tree[row] = 31'({bits, 15'd0} >> (15 - row));
    end

    assign tree[16] = 31'd32768 + ADDEND;

    // COMPRESSOR TREE
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int COUNT = level_count(level);
        localparam int BASE = level_base(level);
        localparam int NEXT = level_base(level + 1);
        localparam int GROUPS = COUNT / 3;

        for (genvar group = 0; group < GROUPS; group++) begin : g_group
            logic [30:0] a;
            logic [30:0] b;
            logic [30:0] c;

            assign a = tree[BASE + 3*group];
            assign b = tree[BASE + 3*group + 1];
            assign c = tree[BASE + 3*group + 2];
            assign tree[NEXT + 2*group] = a ^ b ^ c;
            assign tree[NEXT + 2*group + 1] = {(a[29:0] & b[29:0]) | (a[29:0] & c[29:0]) | (b[29:0] & c[29:0]),
                                               1'b0};
        end

        for (genvar rest = 3 * GROUPS; rest < COUNT; rest++) begin : g_pass
            assign tree[NEXT + 2*GROUPS + rest - 3*GROUPS] = tree[BASE + rest];
        end
    end

    assign sum_row = tree[ROWS-2];
    assign carry_row = tree[ROWS-1];

endmodule
