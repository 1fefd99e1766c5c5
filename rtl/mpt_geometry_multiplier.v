// ---------------------------------------------------------------------------
// mpt_geometry_multiplier.v  Carry-save multiplier with added rows
// ---------------------------------------------------------------------------

// sum + carry equals a * b plus the ADDENDS rows of addend, modulo
// 2**WIDTH. The caller registers both vectors and adds them a cycle later.
module mpt_geometry_multiplier #(
    parameter integer A_WIDTH  = 16,
    parameter integer B_WIDTH  = 16,
    parameter integer A_SIGNED = 0,
    parameter integer B_SIGNED = 0,
    parameter integer WIDTH    = 32,
    parameter integer ADDENDS  = 1
) (
    input  wire [A_WIDTH-1:0]       a,
    input  wire [B_WIDTH-1:0]       b,
    input  wire [ADDENDS*WIDTH-1:0] addend,
    output wire [WIDTH-1:0]         sum,
    output wire [WIDTH-1:0]         carry
);

    // =======================================================================
    // Tree shape
    // =======================================================================

    function integer reduced;
        input integer count;
        begin
            reduced = (count > 2) ? 2 * (count / 3) + count % 3 : count;
        end
    endfunction

    function integer rows_at;
        input integer count;
        input integer level;
        integer step;
        begin
            rows_at = count;
            for (step = 0; step < level; step = step + 1)
                rows_at = reduced(rows_at);
        end
    endfunction

    function integer depth;
        input integer count;
        integer step;
        begin
            depth = 0;
            for (step = 0; step < 32; step = step + 1)
                if (rows_at(count, step) > 2)
                    depth = step + 1;
        end
    endfunction

    localparam integer BOTH_SIGNED  = (A_SIGNED != 0 && B_SIGNED != 0) ? 1 : 0;
    localparam integer A_ROW        = B_WIDTH;
    localparam integer B_ROW        = A_ROW + A_SIGNED;
    localparam integer BOTH_ROW     = B_ROW + B_SIGNED;
    localparam integer CONSTANT_ROW = BOTH_ROW + BOTH_SIGNED;
    localparam integer ADDEND_ROW   = CONSTANT_ROW + 1;
    localparam integer ROWS         = ADDEND_ROW + ADDENDS;
    localparam integer LEVELS       = depth(ROWS);

    // The constant parts of the sign corrections are summed into one row.
    localparam [63:0] A_CONSTANT = (A_SIGNED != 0) ? (64'd1 << A_WIDTH) - (64'd1 << (A_WIDTH + B_WIDTH)) : 64'd0;
    localparam [63:0] B_CONSTANT = (B_SIGNED != 0) ? (64'd1 << B_WIDTH) - (64'd1 << (A_WIDTH + B_WIDTH)) : 64'd0;
    localparam [63:0] CONSTANT   = A_CONSTANT + B_CONSTANT;

    // Row r of level l is tree[l * ROWS + r].
    // verilator lint_off UNUSEDSIGNAL
    wire [WIDTH-1:0] tree [0:(LEVELS+1)*ROWS-1];
    // verilator lint_on UNUSEDSIGNAL

    wire [WIDTH-1:0] a_wide = {{(WIDTH-A_WIDTH){1'b0}}, a};

    // =======================================================================
    // Partial products
    // =======================================================================

    // Signed operands are taken as unsigned, and each sign bit subtracts
    // the other operand at its weight. A subtraction is an inverted row
    // of the operand's own width plus a constant.
    genvar row;
    generate
        for (row = 0; row < B_WIDTH; row = row + 1) begin : g_row
            assign tree[row] = ({WIDTH{b[row]}} & a_wide) << row;
        end

        if (A_SIGNED != 0) begin : g_a_sign
            wire [WIDTH-1:0] b_wide = {{(WIDTH-B_WIDTH){1'b0}}, b};

            assign tree[A_ROW] = (~({WIDTH{a[A_WIDTH-1]}} & b_wide) & {{(WIDTH-B_WIDTH){1'b0}}, {B_WIDTH{1'b1}}}) << A_WIDTH;
        end

        if (B_SIGNED != 0) begin : g_b_sign
            assign tree[B_ROW] = (~({WIDTH{b[B_WIDTH-1]}} & a_wide) & {{(WIDTH-A_WIDTH){1'b0}}, {A_WIDTH{1'b1}}}) << B_WIDTH;
        end

        if (BOTH_SIGNED != 0) begin : g_both_sign
            assign tree[BOTH_ROW] = {{(WIDTH-1){1'b0}}, a[A_WIDTH-1] & b[B_WIDTH-1]} << (A_WIDTH + B_WIDTH);
        end
    endgenerate

    assign tree[CONSTANT_ROW] = CONSTANT[WIDTH-1:0];

    genvar extra;
    generate
        for (extra = 0; extra < ADDENDS; extra = extra + 1) begin : g_addend
            assign tree[ADDEND_ROW+extra] = addend[extra*WIDTH+WIDTH-1:extra*WIDTH];
        end
    endgenerate

    // =======================================================================
    // Carry-save reduction
    // =======================================================================

    genvar level;
    genvar slot;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            localparam integer COUNT  = rows_at(ROWS, level);
            localparam integer GROUPS = COUNT / 3;
            localparam integer NEXT   = reduced(COUNT);
            localparam integer BASE   = level * ROWS;

            for (slot = 0; slot < ROWS; slot = slot + 1) begin : g_slot
                localparam integer TARGET = BASE + ROWS + slot;

                if (slot < 2 * GROUPS) begin : g_compress
                    localparam integer FIRST = BASE + 3 * (slot / 2);
                    wire [WIDTH-1:0] x = tree[FIRST];
                    wire [WIDTH-1:0] y = tree[FIRST+1];
                    wire [WIDTH-1:0] z = tree[FIRST+2];

                    if (slot % 2 == 0) begin : g_sum
                        assign tree[TARGET] = x ^ y ^ z;
                    end else begin : g_carry
                        assign tree[TARGET] = ((x & y) | (x & z) | (y & z)) << 1;
                    end
                end else if (slot < NEXT) begin : g_pass
                    assign tree[TARGET] = tree[BASE+GROUPS+slot];
                end else begin : g_empty
                    assign tree[TARGET] = {WIDTH{1'b0}};
                end
            end
        end
    endgenerate

    assign sum   = tree[LEVELS*ROWS];
    assign carry = tree[LEVELS*ROWS+1];

endmodule
