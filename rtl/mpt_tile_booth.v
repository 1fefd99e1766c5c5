// ---------------------------------------------------------------------------
// mpt_tile_booth.v  Radix-4 Booth partial products in carry-save form
// ---------------------------------------------------------------------------

module mpt_tile_booth #(
    parameter integer A_WIDTH   = 18,
    parameter integer B_WIDTH   = 22,
    parameter integer P_WIDTH   = 40,
    parameter integer ROUND_BIT = 11
) (
    input  wire [A_WIDTH-1:0] a,
    input  wire [B_WIDTH-1:0] b,
    input  wire               round,
    output wire [P_WIDTH-1:0] sum,
    output wire [P_WIDTH-1:0] carry
);

    // =======================================================================
    // Sizes
    // =======================================================================

    localparam integer DIGITS    = A_WIDTH / 2;
    localparam integer ROWS      = DIGITS + 1;
    localparam integer ROW_WIDTH = B_WIDTH + 2;

    function integer rows_after;
        input integer rows;
        input integer levels;
        integer count;
        integer level;
        begin
            count = rows;
            for (level = 0; level < levels; level = level + 1)
                if (count > 2)
                    count = 2 * (count / 3) + count % 3;
            rows_after = count;
        end
    endfunction

    function integer levels_for;
        input integer rows;
        integer count;
        begin
            count      = rows;
            levels_for = 0;
            while (count > 2) begin
                count      = 2 * (count / 3) + count % 3;
                levels_for = levels_for + 1;
            end
        end
    endfunction

    localparam integer LEVELS = levels_for(ROWS);

    // Each row carries its inverted sign one bit above its top, and this
    // constant removes the 2**(B_WIDTH + 1 + 2i) that the inversion adds.
    function [P_WIDTH-1:0] sign_constant;
        input integer digits;
        reg   [P_WIDTH-1:0] term;
        integer digit;
        begin
            sign_constant = {P_WIDTH{1'b0}};
            for (digit = 0; digit < digits; digit = digit + 1) begin
                term          = {{(P_WIDTH-1){1'b0}}, 1'b1} << (B_WIDTH + 1 + 2 * digit);
                sign_constant = sign_constant - term;
            end
        end
    endfunction

    localparam [P_WIDTH-1:0] SIGN_CONSTANT = sign_constant(DIGITS);

    // =======================================================================
    // Partial products
    // =======================================================================

    // Rows of every tree level, level-major in one vector
    wire [P_WIDTH*ROWS*(LEVELS+1)-1:0] tree;
    wire [P_WIDTH-1:0]                 negate_bits;
    wire [A_WIDTH:0]                   a_extended = {a, 1'b0};

    genvar digit;
    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : g_digit
            wire [2:0] triplet = a_extended[2*digit +: 3];
            wire       one     = triplet[1] ^ triplet[0];
            wire       two     = (triplet == 3'b100) || (triplet == 3'b011);
            wire       negate  = triplet[2];

            wire [B_WIDTH:0] single   = {b[B_WIDTH-1], b};
            wire [B_WIDTH:0] double   = {b, 1'b0};
            wire [B_WIDTH:0] selected = ({(B_WIDTH+1){one}} & single) | ({(B_WIDTH+1){two}} & double);
            wire [B_WIDTH:0] product  = selected ^ {(B_WIDTH+1){negate}};

            wire [ROW_WIDTH-1:0] row_bits = {~product[B_WIDTH], product};
            wire [P_WIDTH-1:0]   placed   = {{(P_WIDTH-ROW_WIDTH){1'b0}}, row_bits} << (2 * digit);

            assign tree[P_WIDTH*digit +: P_WIDTH] = placed;
            assign negate_bits[2*digit]           = negate;

            if (2 * digit + 1 < P_WIDTH) begin : g_gap
                assign negate_bits[2*digit+1] = (2 * digit + 1 == ROUND_BIT) ? round : 1'b0;
            end
        end

    endgenerate

    genvar position;
    generate
        for (position = 2 * DIGITS; position < P_WIDTH; position = position + 1) begin : g_high
            assign negate_bits[position] = (position == ROUND_BIT) ? round : 1'b0;
        end
    endgenerate

    assign tree[P_WIDTH*DIGITS +: P_WIDTH] = SIGN_CONSTANT | negate_bits;

    // =======================================================================
    // Carry-save tree
    // =======================================================================

    genvar level;
    genvar group;
    genvar rest;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            localparam integer COUNT  = rows_after(ROWS, level);
            localparam integer GROUPS = COUNT / 3;
            localparam integer LEFT   = COUNT % 3;
            localparam integer BASE   = P_WIDTH * ROWS * level;
            localparam integer NEXT   = P_WIDTH * ROWS * (level + 1);

            for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                wire [P_WIDTH-1:0] x = tree[BASE + P_WIDTH*(3*group)   +: P_WIDTH];
                wire [P_WIDTH-1:0] y = tree[BASE + P_WIDTH*(3*group+1) +: P_WIDTH];
                wire [P_WIDTH-1:0] z = tree[BASE + P_WIDTH*(3*group+2) +: P_WIDTH];
                wire [P_WIDTH-2:0] majority = (x[P_WIDTH-2:0] & y[P_WIDTH-2:0])
                                            | (x[P_WIDTH-2:0] & z[P_WIDTH-2:0])
                                            | (y[P_WIDTH-2:0] & z[P_WIDTH-2:0]);

                assign tree[NEXT + P_WIDTH*(2*group)   +: P_WIDTH] = x ^ y ^ z;
                assign tree[NEXT + P_WIDTH*(2*group+1) +: P_WIDTH] = {majority, 1'b0};
            end

            for (rest = 0; rest < LEFT; rest = rest + 1) begin : g_pass
                assign tree[NEXT + P_WIDTH*(2*GROUPS+rest) +: P_WIDTH] = tree[BASE + P_WIDTH*(3*GROUPS+rest) +: P_WIDTH];
            end

            if (2 * GROUPS + LEFT < ROWS) begin : g_unused_rows
                assign tree[NEXT + P_WIDTH*(2*GROUPS+LEFT) +: P_WIDTH*(ROWS-2*GROUPS-LEFT)] = {(P_WIDTH*(ROWS-2*GROUPS-LEFT)){1'b0}};
            end
        end
    endgenerate

    // Rows past the count of their level are zero and unused.
    wire unused_rows = ^tree;

    assign sum   = tree[P_WIDTH*ROWS*LEVELS +: P_WIDTH];
    assign carry = tree[P_WIDTH*ROWS*LEVELS + P_WIDTH +: P_WIDTH];

endmodule
