// ---------------------------------------------------------------------------
// mpt_feeder_column.v  Column operand registers for one tile pair
// ---------------------------------------------------------------------------

module mpt_feeder_column (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Edge operands from the feeder
    input  wire         feed_valid,
    input  wire         feed_kind,
    input  wire         feed_embedding,
    input  wire         feed_last,
    input  wire [5:0]   feed_first,
    input  wire [5:0]   feed_second,
    input  wire [127:0] feed_basis,
    input  wire [143:0] feed_edge_tensor,

    // Tensor store reads and node-update results, one slot of three values
    input  wire [2:0]   neighbour_load,
    input  wire [2:0]   tensor_b_load,
    input  wire [47:0]  north_store,
    input  wire [47:0]  south_store,
    input  wire         north_res_valid,
    input  wire [143:0] north_res_tensor,
    input  wire         south_res_valid,
    input  wire [143:0] south_res_tensor,

    // Edge operands to the tiles
    output reg          op_valid,
    output reg  [1:0]   op_kind,
    output reg          op_last,
    output reg  [5:0]   op_first,
    output reg  [5:0]   op_second,
    output reg  [127:0] op_basis,
    output wire [143:0] north_tensor_a,
    output wire [143:0] south_tensor_a,
    output wire [143:0] north_tensor_b,
    output wire [143:0] south_tensor_b,

    // Node-update control
    input  wire         fetch,
    input  wire [5:0]   fetch_atom,
    input  wire         fetch_embedding,
    input  wire         present,
    output wire         sums_ready,
    output wire         taken,

    // Column read path
    output reg          read_valid,
    input  wire         read_ready,
    output reg          read_tile,
    output reg  [5:0]   read_atom,
    input  wire         sum_valid,
    input  wire         sum_tile,

    // Node-update operands to the tiles
    output reg          north_nu_valid,
    input  wire         north_nu_ready,
    output reg          south_nu_valid,
    input  wire         south_nu_ready,
    output reg  [5:0]   nu_atom,
    output reg          nu_embedding
);

    // Edge operands
    wire operand_clk;

    mpt_clock_gate u_operand_gate (
        .clk       (clk),
        .enable    (feed_valid),
        .scan_en   (scan_en),
        .gated_clk (operand_clk)
    );

    always @(posedge operand_clk) begin
        op_kind   <= {1'b0, feed_kind};
        op_last   <= feed_last;
        op_first  <= feed_first;
        op_second <= feed_second;
        op_basis  <= feed_basis;
    end

    always @(posedge clk) begin
        if (!rst_n)
            op_valid <= 1'b0;
        else
            op_valid <= feed_valid;
    end

    // Tensor operands, by slot
    // Tensor A takes the edge tensor or the neighbour's tensor. Tensor B
    // takes the first atom's tensor, or the node-update tensor and then its
    // results, and is cleared in the embedding passes. Both hold between
    // loads, and the tiles sample them only with op_valid or nu_valid.
    wire embed_load = feed_valid & feed_embedding;

    genvar slot;
    genvar part;
    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : g_slot
            wire a_clk;
            wire north_b_clk;
            wire south_b_clk;

            mpt_clock_gate u_a_gate (
                .clk       (clk),
                .enable    (neighbour_load[slot] | embed_load),
                .scan_en   (scan_en),
                .gated_clk (a_clk)
            );

            mpt_clock_gate u_north_b_gate (
                .clk       (clk),
                .enable    (tensor_b_load[slot] | north_res_valid | embed_load),
                .scan_en   (scan_en),
                .gated_clk (north_b_clk)
            );

            mpt_clock_gate u_south_b_gate (
                .clk       (clk),
                .enable    (tensor_b_load[slot] | south_res_valid | embed_load),
                .scan_en   (scan_en),
                .gated_clk (south_b_clk)
            );

            // Value 3k + slot
            for (part = 0; part < 3; part = part + 1) begin : g_part
                localparam integer LOW = 16 * (3 * part + slot);

                reg [15:0] north_a;
                reg [15:0] south_a;
                reg [15:0] north_b;
                reg [15:0] south_b;

                always @(posedge a_clk) begin
                    north_a <= neighbour_load[slot] ? north_store[16*part +: 16] : feed_edge_tensor[LOW +: 16];
                    south_a <= neighbour_load[slot] ? south_store[16*part +: 16] : feed_edge_tensor[LOW +: 16];
                end

                always @(posedge north_b_clk) begin
                    north_b <= ({16{tensor_b_load[slot]}} & north_store[16*part +: 16])
                             | ({16{north_res_valid}} & north_res_tensor[LOW +: 16]);
                end

                always @(posedge south_b_clk) begin
                    south_b <= ({16{tensor_b_load[slot]}} & south_store[16*part +: 16])
                             | ({16{south_res_valid}} & south_res_tensor[LOW +: 16]);
                end

                assign north_tensor_a[LOW +: 16] = north_a;
                assign south_tensor_a[LOW +: 16] = south_a;
                assign north_tensor_b[LOW +: 16] = north_b;
                assign south_tensor_b[LOW +: 16] = south_b;
            end
        end
    endgenerate

    // Sum reads, north tile first
    reg north_sum_held;
    reg south_sum_held;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid     <= 1'b0;
            read_tile      <= 1'b0;
            north_sum_held <= 1'b0;
            south_sum_held <= 1'b0;
        end else begin
            if (fetch) begin
                read_valid <= 1'b1;
                read_tile  <= 1'b0;
            end else if (read_valid & read_ready) begin
                read_valid <= ~read_tile;
                read_tile  <= 1'b1;
            end
            if (fetch)
                north_sum_held <= 1'b0;
            else if (sum_valid & ~sum_tile)
                north_sum_held <= 1'b1;
            if (fetch)
                south_sum_held <= 1'b0;
            else if (sum_valid & sum_tile)
                south_sum_held <= 1'b1;
        end
    end

    assign sums_ready = north_sum_held & south_sum_held;

    // The tiles see a new atom only when it is presented, so the next atom's
    // sums can be fetched while they still work on this one.
    wire read_clk;
    wire present_clk;

    mpt_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (fetch),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    mpt_clock_gate u_present_gate (
        .clk       (clk),
        .enable    (present),
        .scan_en   (scan_en),
        .gated_clk (present_clk)
    );

    always @(posedge read_clk) begin
        read_atom <= fetch_atom;
    end

    always @(posedge present_clk) begin
        nu_atom      <= read_atom;
        nu_embedding <= fetch_embedding;
    end

    // Node-update handshake
    // Operands are offered only after the tile has shown nu_ready, which it
    // holds until it takes them, so nu_valid is never high while it is low.
    reg north_pending;
    reg south_pending;

    wire north_take = north_nu_valid & north_nu_ready;
    wire south_take = south_nu_valid & south_nu_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            north_pending  <= 1'b0;
            south_pending  <= 1'b0;
            north_nu_valid <= 1'b0;
            south_nu_valid <= 1'b0;
        end else begin
            if (present)
                north_pending <= 1'b1;
            else if (north_take)
                north_pending <= 1'b0;
            if (present)
                south_pending <= 1'b1;
            else if (south_take)
                south_pending <= 1'b0;
            north_nu_valid <= north_pending & north_nu_ready & ~north_take;
            south_nu_valid <= south_pending & south_nu_ready & ~south_take;
        end
    end

    assign taken = ~north_pending & ~south_pending;

endmodule
