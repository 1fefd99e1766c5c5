// ---------------------------------------------------------------------------
// mpt_tile_update_fifo.v  Bank update queue
// ---------------------------------------------------------------------------

module mpt_tile_update_fifo #(
    parameter integer DEPTH = 3,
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
    // Pointers
    // =======================================================================

    // One-hot pointers, so that the head is an AND-OR of the entries and a
    // push writes its entry in place.
    reg [DEPTH-1:0] write_pointer;
    reg [DEPTH-1:0] read_pointer;
    reg [2:0]       count;
    reg             nonempty;

    wire [2:0] count_next = count + {2'd0, push} - {2'd0, pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= {{(DEPTH-1){1'b0}}, 1'b1};
            read_pointer  <= {{(DEPTH-1){1'b0}}, 1'b1};
            count         <= 3'd0;
            nonempty      <= 1'b0;
        end else begin
            if (push)
                write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
            if (pop)
                read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
            count    <= count_next;
            nonempty <= (count_next != 3'd0);
        end
    end

    assign head_valid = nonempty;
    assign empty      = !nonempty;

    // =======================================================================
    // Entries
    // =======================================================================

    wire [WIDTH-1:0] head_chain [0:DEPTH];

    assign head_chain[0] = {WIDTH{1'b0}};

    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
            wire            entry_clk;
            reg [WIDTH-1:0] data;

            mpt_clock_gate u_gate (
                .clk       (clk),
                .enable    (push && write_pointer[index]),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= push_data;
            end

            assign head_chain[index+1] = head_chain[index] | ({WIDTH{read_pointer[index]}} & data);
        end
    endgenerate

    assign head_data = head_chain[DEPTH];

endmodule
