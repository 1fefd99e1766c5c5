// ---------------------------------------------------------------------------
// mpt_tensor_input.v  Tensor load from the input AXI4-Stream
// ---------------------------------------------------------------------------

module mpt_tensor_input (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // AXI4-Stream, from its slice
    input  wire         beat_valid,
    output reg          beat_ready,
    input  wire [127:0] beat_data,
    input  wire         beat_last,

    input  wire         start,
    output reg          done,
    output reg          tlast_error_set,

    // Tensor store write, one SRAM a beat
    output reg  [2:0]   store_enable,
    output reg  [7:0]   store_address,
    output reg  [127:0] store_data
);

    // Beat position: value 3k + s of atom a, the position after it, and
    // whether it is the last
    reg  [5:0] atom;
    reg  [1:0] bank;
    reg  [1:0] slot;
    reg  [5:0] next_atom;
    reg  [1:0] next_bank;
    reg  [1:0] next_slot;
    reg        final_beat;
    reg        active;

    wire accept = beat_valid & beat_ready;
    wire data_clk;

    // Position two beats ahead, from the held next position
    wire       next_slot_wraps = (next_slot == 2'd2);
    wire       next_bank_wraps = (next_bank == 2'd2);
    wire [1:0] after_slot      = next_slot_wraps ? 2'd0 : next_slot + 2'd1;
    wire [1:0] after_bank      = next_slot_wraps ? (next_bank_wraps ? 2'd0 : next_bank + 2'd1) : next_bank;
    wire [5:0] after_atom      = (next_slot_wraps & next_bank_wraps) ? next_atom + 6'd1 : next_atom;
    wire       next_is_final   = (next_atom == 6'd63) & next_bank_wraps & next_slot_wraps;

    // Beat register, written to the store in the following cycle
    mpt_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (accept),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always @(posedge data_clk) begin
        store_data    <= beat_data;
        store_address <= {atom, slot};
    end

    // Ready to the slice
    always @(posedge clk) begin
        if (!rst_n)
            beat_ready <= 1'b0;
        else if (start)
            beat_ready <= 1'b1;
        else
            beat_ready <= active & ~(accept & final_beat);
    end

    // Beat position
    wire position_clk;

    mpt_clock_gate u_position_gate (
        .clk       (clk),
        .enable    (accept | start | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (position_clk)
    );

    always @(posedge position_clk) begin
        if (!rst_n | start) begin
            atom       <= 6'd0;
            bank       <= 2'd0;
            slot       <= 2'd0;
            next_atom  <= 6'd0;
            next_bank  <= 2'd0;
            next_slot  <= 2'd1;
            final_beat <= 1'b0;
        end else begin
            atom       <= next_atom;
            bank       <= next_bank;
            slot       <= next_slot;
            next_atom  <= after_atom;
            next_bank  <= after_bank;
            next_slot  <= after_slot;
            final_beat <= next_is_final;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            active          <= 1'b0;
            store_enable    <= 3'd0;
            done            <= 1'b0;
            tlast_error_set <= 1'b0;
        end else if (start) begin
            active          <= 1'b1;
            store_enable    <= 3'd0;
            done            <= 1'b0;
            tlast_error_set <= 1'b0;
        end else begin
            store_enable    <= {3{accept}} & (3'b001 << bank);
            done            <= accept & final_beat;
            tlast_error_set <= accept & (beat_last != final_beat);
            if (accept & final_beat)
                active <= 1'b0;
        end
    end

endmodule
