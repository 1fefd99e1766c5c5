// ---------------------------------------------------------------------------
// mpt_tile_lane.v  Pipelined 18 by 22 signed multiplier lane
// ---------------------------------------------------------------------------

module mpt_tile_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        round,
    input  wire [17:0] operand_a,
    input  wire [21:0] operand_b,
    output wire [39:0] product,
    output wire [27:0] product_rounded
);

    // =======================================================================
    // Stage enables
    // =======================================================================

    reg stage_1_enable;
    reg stage_2_enable;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_1_enable <= 1'b0;
            stage_2_enable <= 1'b0;
        end else begin
            stage_1_enable <= enable;
            stage_2_enable <= stage_1_enable;
        end
    end

    wire operand_clk;
    wire partial_clk;
    wire sum_clk;

    mpt_clock_gate u_gate_operand (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .gated_clk (operand_clk)
    );

    mpt_clock_gate u_gate_partial (
        .clk       (clk),
        .enable    (stage_1_enable),
        .scan_en   (scan_en),
        .gated_clk (partial_clk)
    );

    mpt_clock_gate u_gate_sum (
        .clk       (clk),
        .enable    (stage_2_enable),
        .scan_en   (scan_en),
        .gated_clk (sum_clk)
    );

    // =======================================================================
    // Operand registers
    // =======================================================================

    reg [17:0] a_reg;
    reg [21:0] b_reg;
    reg        round_1;

    always @(posedge operand_clk) begin
        a_reg   <= operand_a;
        b_reg   <= operand_b;
        round_1 <= round;
    end

    // =======================================================================
    // Partial products
    // =======================================================================

    // The rounding constant 2**11 enters the tree, so the final add leaves
    // x + 2**11 for the rne step.
    wire [39:0] tree_sum;
    wire [39:0] tree_carry;

    mpt_tile_booth #(
        .A_WIDTH   (18),
        .B_WIDTH   (22),
        .P_WIDTH   (40),
        .ROUND_BIT (11)
    ) u_booth (
        .a     (a_reg),
        .b     (b_reg),
        .round (round_1),
        .sum   (tree_sum),
        .carry (tree_carry)
    );

    reg [39:0] partial_sum;
    reg [39:0] partial_carry;
    reg        round_2;

    always @(posedge partial_clk) begin
        partial_sum   <= tree_sum;
        partial_carry <= tree_carry;
        round_2       <= round_1;
    end

    // =======================================================================
    // Final add
    // =======================================================================

    wire [39:0] sum = partial_sum + partial_carry;

    reg [39:0] sum_reg;
    reg        tie_reg;

    always @(posedge sum_clk) begin
        sum_reg <= sum;
        tie_reg <= round_2 && (sum[11:0] == 12'd0);
    end

    // A tie (x mod 2**12 = 2**11) leaves x + 2**11 with its low 12 bits zero,
    // and round-half-even then clears the result's LSB.
    assign product         = sum_reg;
    assign product_rounded = {sum_reg[39:13], sum_reg[12] & ~tie_reg};

endmodule
