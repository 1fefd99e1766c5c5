// ---------------------------------------------------------------------------
// mpt_tile_update_fifo.v  Bank update queue with registered head
// ---------------------------------------------------------------------------

module mpt_tile_update_fifo #(
    parameter integer DEPTH = 4,
    parameter integer WIDTH = 186
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire             head_valid,
    output wire [WIDTH-1:0] head_data,
    output wire             empty
);

    // =======================================================================
    // Occupancy
    // =======================================================================

    // Entry 0 is the head, so the outputs come straight from registers. A pop
    // shifts every entry down by one.
    reg  [DEPTH-1:0] occupied;
    wire [DEPTH-1:0] shifted = pop ? {1'b0, occupied[DEPTH-1:1]} : occupied;

    always @(posedge clk) begin
        if (!rst_n)
            occupied <= {DEPTH{1'b0}};
        else if (push)
            occupied <= {shifted[DEPTH-2:0], 1'b1};
        else
            occupied <= shifted;
    end

    assign head_valid = occupied[0];
    assign empty      = !occupied[0];

    // =======================================================================
    // Entries
    // =======================================================================

    wire [WIDTH-1:0] entry [0:DEPTH];

    assign entry[DEPTH] = {WIDTH{1'b0}};

    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
            wire write_here;
            wire shift_here;
            wire entry_clk;

            if (index == 0) begin : g_first
                assign write_here = push && !shifted[0];
            end else begin : g_next
                assign write_here = push && !shifted[index] && shifted[index-1];
            end

            if (index < DEPTH - 1) begin : g_shift
                assign shift_here = pop && occupied[index+1];
            end else begin : g_top
                assign shift_here = 1'b0;
            end

            mpt_clock_gate u_gate (
                .clk       (clk),
                .enable    (write_here || shift_here),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            reg [WIDTH-1:0] data;

            always @(posedge entry_clk) begin
                data <= write_here ? push_data : entry[index+1];
            end

            assign entry[index] = data;
        end
    endgenerate

    assign head_data = entry[0];

endmodule
