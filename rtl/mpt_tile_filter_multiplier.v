// ---------------------------------------------------------------------------
// mpt_tile_filter_multiplier.v  Pipelined 16 by 16 filter product
// ---------------------------------------------------------------------------

module mpt_tile_filter_multiplier (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,
    input  wire [15:0] weight,
    input  wire [15:0] basis,
    output wire [19:0] product_rounded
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

    reg [15:0] weight_reg;
    reg [15:0] basis_reg;

    always @(posedge operand_clk) begin
        weight_reg <= weight;
        basis_reg  <= basis;
    end

    // =======================================================================
    // Partial products
    // =======================================================================

    // The rounding constant 2**11 enters the tree.
    wire [31:0] tree_sum;
    wire [31:0] tree_carry;

    mpt_tile_booth #(
        .A_WIDTH   (16),
        .B_WIDTH   (16),
        .P_WIDTH   (32),
        .ROUND_BIT (11)
    ) u_booth (
        .a     (weight_reg),
        .b     (basis_reg),
        .round (1'b1),
        .sum   (tree_sum),
        .carry (tree_carry)
    );

    reg [31:0] partial_sum;
    reg [31:0] partial_carry;

    always @(posedge partial_clk) begin
        partial_sum   <= tree_sum;
        partial_carry <= tree_carry;
    end

    // =======================================================================
    // Final add and rounding
    // =======================================================================

    wire [31:0] sum = partial_sum + partial_carry;

    reg [19:0] rounded_reg;

    always @(posedge sum_clk) begin
        rounded_reg <= {sum[31:13], sum[12] & (sum[11:0] != 12'd0)};
    end

    assign product_rounded = rounded_reg;

endmodule
