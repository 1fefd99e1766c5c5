// ---------------------------------------------------------------------------
// mpt_edge_intake.v  Edge stream intake and edge buffer writes
// ---------------------------------------------------------------------------

module mpt_edge_intake (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Edge stream, from its slice
    input  wire         stream_valid,
    output reg          stream_ready,
    input  wire [63:0]  stream_data,

    input  wire         start,

    // Edge buffer write
    output reg          buffer_enable,
    output reg  [7:0]   buffer_address,
    output wire [255:0] buffer_data,

    // Queue to the feeder, entries {edge, end, record}
    output wire         head_valid,
    output wire [61:0]  head,
    output wire         second_valid,
    output wire         second_edge,
    input  wire         pop,

    output reg  [10:0]  edge_count,
    output reg          overflow_set
);

    localparam integer DEPTH = 4;

    // Record register
    wire       accept = stream_valid & stream_ready;
    reg        record_valid;
    reg [63:0] record;
    reg        active;
    wire       record_clk;

    mpt_clock_gate u_record_gate (
        .clk       (clk),
        .enable    (accept),
        .scan_en   (scan_en),
        .gated_clk (record_clk)
    );

    always @(posedge record_clk) begin
        record <= stream_data;
    end

    // Record rules
    wire carries_edge = ~record[61];
    wire ends_domain  = record[60];
    wire room_left    = (edge_count != 11'd1024);
    wire store        = record_valid & carries_edge & room_left;
    wire push         = store | (record_valid & ends_domain);

    // Queue
    wire [64*DEPTH-1:0] entries;
    reg [1:0]  write_pointer;
    reg [1:0]  read_pointer;
    reg [2:0]  count;

    wire [1:0] second_pointer = read_pointer + 2'd1;

    assign head_valid   = (count != 3'd0);
    assign head         = entries[64*read_pointer +: 62];
    assign second_valid = (count > 3'd1);
    assign second_edge  = entries[64*second_pointer + 61];

    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_entry
            wire entry_clk;

            mpt_clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (push & (write_pointer == slot)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            // The reserved bits ride along for the buffer word.
            reg [63:0] held_entry;

            always @(posedge entry_clk) begin
                held_entry <= {record[63:62], store, ends_domain, record[59:0]};
            end

            assign entries[64*slot +: 64] = held_entry;
        end
    endgenerate

    // Control
    wire [2:0] fill      = count + {2'd0, record_valid} + {2'd0, accept};
    wire       ready_now = active & ~(accept & stream_data[60]) & ~start;

    always @(posedge clk) begin
        if (!rst_n)
            stream_ready <= 1'b0;
        else if (start)
            stream_ready <= 1'b1;
        else
            stream_ready <= ready_now & (fill <= 3'd1);
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            record_valid  <= 1'b0;
            active        <= 1'b0;
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            count         <= 3'd0;
            edge_count    <= 11'd0;
            overflow_set  <= 1'b0;
        end else if (start) begin
            record_valid  <= 1'b0;
            active        <= 1'b1;
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            count         <= 3'd0;
            edge_count    <= 11'd0;
            overflow_set  <= 1'b0;
        end else begin
            record_valid <= accept;
            overflow_set <= record_valid & carries_edge & ~room_left;
            if (accept & stream_data[60])
                active <= 1'b0;
            if (push)
                write_pointer <= write_pointer + 2'd1;
            if (pop)
                read_pointer <= read_pointer + 2'd1;
            count <= count + {2'd0, push} - {2'd0, pop};
            if (store)
                edge_count <= edge_count + 11'd1;
        end
    end

    // Word packing
    // Buffer word
    // Queue slot k holds edge k of the word being filled, because only
    // stored edges enter the queue before the end of the domain. The word
    // is written in the cycle after its last edge enters, before that slot
    // can be reused, with the record flags of a stored edge.
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_word
            wire [63:0] entry = entries[64*slot +: 64];

            assign buffer_data[64*slot +: 64] = {entry[63:62], ~entry[61], entry[60:0]};
        end
    endgenerate

    // Buffer write
    // A partial last word is written when the domain ends, with stale
    // records above the last edge.
    wire [1:0] stored_low = edge_count[1:0] + {1'b0, store};
    wire       write_word = (store & (edge_count[1:0] == 2'd3))
                          | (record_valid & ends_domain & (stored_low != 2'd0));

    always @(posedge clk) begin
        if (!rst_n)
            buffer_enable <= 1'b0;
        else
            buffer_enable <= write_word;
    end

    always @(posedge clk) begin
        if (write_word)
            buffer_address <= edge_count[9:2];
    end

endmodule
