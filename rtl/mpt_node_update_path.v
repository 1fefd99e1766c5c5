// ---------------------------------------------------------------------------
// mpt_node_update_path.v  Node-update operands and tensor write-back
// ---------------------------------------------------------------------------

module mpt_node_update_path (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    input  wire          start,
    input  wire          embedding,
    output reg           done,

    // Column units
    output reg           fetch,
    output reg  [5:0]    fetch_atom,
    output reg           present,
    input  wire [3:0]    sums_ready,
    input  wire [3:0]    taken,

    // Tiles, and the column registers that hold tensors and results
    input  wire [7:0]    res_valid,
    output wire [2:0]    tensor_load,
    input  wire [1151:0] held_tensor,

    // Tensor store
    output reg  [2:0]    store_enable,
    output reg           store_write,
    output reg  [7:0]    store_address,
    output wire [383:0]  store_data
);

    localparam [2:0] STATE_IDLE    = 3'd0;
    localparam [2:0] STATE_FETCH   = 3'd1;
    localparam [2:0] STATE_GATHER  = 3'd2;
    localparam [2:0] STATE_TAKE    = 3'd3;
    localparam [2:0] STATE_RESULTS = 3'd4;
    localparam [2:0] STATE_WRITE   = 3'd5;

    reg  [2:0] state;
    reg  [5:0] atom;
    reg  [1:0] slot;
    reg        reads_done;
    reg  [7:0] results_held;
    reg  [2:0] arrive;

    // Atom sequence
    always @(posedge clk) begin
        if (!rst_n) begin
            state         <= STATE_IDLE;
            atom          <= 6'd0;
            slot          <= 2'd0;
            reads_done    <= 1'b0;
            fetch         <= 1'b0;
            fetch_atom    <= 6'd0;
            present       <= 1'b0;
            done          <= 1'b0;
            store_enable  <= 3'b000;
            store_write   <= 1'b0;
            arrive        <= 3'b000;
        end else begin
            fetch        <= 1'b0;
            present      <= 1'b0;
            done         <= 1'b0;
            store_enable <= 3'b000;
            store_write  <= 1'b0;
            arrive       <= {3{store_enable[0] & ~store_write}} & (3'b001 << store_address[1:0]);

            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        atom  <= 6'd0;
                        state <= STATE_FETCH;
                    end
                end

                STATE_FETCH: begin
                    fetch      <= 1'b1;
                    fetch_atom <= atom;
                    slot       <= 2'd0;
                    reads_done <= embedding;
                    state      <= STATE_GATHER;
                end

                STATE_GATHER: begin
                    if (!reads_done) begin
                        store_enable <= 3'b111;
                        if (slot == 2'd2)
                            reads_done <= 1'b1;
                        slot <= slot + 2'd1;
                    end else if ((sums_ready == 4'hF) & (arrive == 3'b000) & ~store_enable[0] & ~fetch) begin
                        present <= 1'b1;
                        state   <= STATE_TAKE;
                    end
                end

                // The next atom's sums are fetched while the tiles work
                STATE_TAKE: begin
                    if ((taken == 4'hF) & ~present) begin
                        fetch      <= (atom != 6'd63);
                        fetch_atom <= atom + 6'd1;
                        state      <= STATE_RESULTS;
                    end
                end

                STATE_RESULTS: begin
                    slot <= 2'd0;
                    if (results_held == 8'hFF)
                        state <= STATE_WRITE;
                end

                STATE_WRITE: begin
                    store_enable <= 3'b111;
                    store_write  <= 1'b1;
                    slot         <= slot + 2'd1;
                    if (slot == 2'd2) begin
                        atom       <= atom + 6'd1;
                        slot       <= 2'd0;
                        reads_done <= embedding;
                        if (atom == 6'd63) begin
                            done  <= 1'b1;
                            state <= STATE_IDLE;
                        end else begin
                            state <= STATE_GATHER;
                        end
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Request address
    wire request_clk;

    mpt_clock_gate u_request_gate (
        .clk       (clk),
        .enable    ((state == STATE_GATHER) | (state == STATE_WRITE)),
        .scan_en   (scan_en),
        .gated_clk (request_clk)
    );

    always @(posedge request_clk) begin
        store_address <= {atom, slot};
    end

    // Results held
    always @(posedge clk) begin
        if (!rst_n)
            results_held <= 8'd0;
        else if (present)
            results_held <= 8'd0;
        else
            results_held <= results_held | res_valid;
    end

    // Tensor reads load slot s of every tile's tensor B register in the
    // columns, and the results replace it there.
    assign tensor_load = arrive;

    wire [1151:0] slot_words;

    genvar tile;
    genvar part;
    genvar value;
    generate
        for (tile = 0; tile < 8; tile = tile + 1) begin : g_tile
            for (part = 0; part < 3; part = part + 1) begin : g_slot
                for (value = 0; value < 3; value = value + 1) begin : g_value
                    assign slot_words[384*part + 128*value + 16*tile +: 16] = held_tensor[144*tile + 16*(3*value + part) +: 16];
                end
            end
        end
    endgenerate

    // Write data, value 3k + s to SRAM k, zero outside a write
    reg [2:0] write_slot;

    always @(posedge clk) begin
        if (!rst_n)
            write_slot <= 3'b000;
        else
            write_slot <= {3{state == STATE_WRITE}} & (3'b001 << slot);
    end

    assign store_data = ({384{write_slot[0]}} & slot_words[383:0])
                      | ({384{write_slot[1]}} & slot_words[767:384])
                      | ({384{write_slot[2]}} & slot_words[1151:768]);

endmodule
