// ---------------------------------------------------------------------------
// mpt_feeder.v  Edge replay, tensor prefetch and operand registers
// ---------------------------------------------------------------------------

module mpt_feeder (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    input  wire [2:0]    pass_code,
    input  wire          start,
    input  wire [10:0]   edge_count,
    output reg           done,
    output reg           first_read,

    // Intake queue, pass 2
    input  wire          intake_head_valid,
    input  wire [61:0]   intake_head,
    input  wire          intake_second_valid,
    input  wire          intake_second_edge,
    output wire          intake_pop,

    // Edge buffer read, passes 3 and 4
    output reg           buffer_enable,
    output reg  [7:0]    buffer_address,
    input  wire [255:0]  buffer_data,

    // Tensor store read, pass 4
    output reg           store_enable,
    output reg  [7:0]    store_address,
    output reg  [2:0]    neighbour_load,
    output reg  [2:0]    own_load,

    // Geometry unit
    output reg           geometry_valid,
    output reg  [15:0]   geometry_dx,
    output reg  [15:0]   geometry_dy,
    output reg  [15:0]   geometry_dz,
    input  wire          geometry_out_valid,
    input  wire [127:0]  geometry_out_basis,
    input  wire [143:0]  geometry_out_edge_tensor,

    // Operands to the column units
    output wire          feed_valid,
    output wire          feed_kind,
    output wire          feed_embedding,
    output wire          feed_last,
    output wire [5:0]    feed_first,
    output wire [5:0]    feed_second,
    output wire [127:0]  feed_basis,
    output wire [143:0]  feed_edge_tensor
);

    `include "mpt_config.vh"

    // Cycles from geometry_valid to geometry_out_valid. This must equal the
    // geometry unit's own latency, because the tensor reads are timed from
    // the launch to arrive with its output.
    localparam integer GEOMETRY_LATENCY = 29;

    // ------------------------------------------------------------------
    // Pass mode
    // ------------------------------------------------------------------

    reg running;
    reg interaction;
    reg replay;

    always @(posedge clk) begin
        if (!rst_n) begin
            interaction <= 1'b0;
            replay      <= 1'b0;
        end else if (start) begin
            interaction <= (pass_code == 3'd4);
            replay      <= (pass_code == 3'd3) | (pass_code == 3'd4);
        end
    end

    // ------------------------------------------------------------------
    // Edge buffer replay
    // ------------------------------------------------------------------

    wire [239:0] records;
    reg  [1:0]  head;
    reg  [2:0]  count;
    reg  [8:0]  words_left;
    reg  [7:0]  next_word;
    reg         read_last;
    reg         arrive_word;
    reg         arrive_last;

    wire [8:0]  words_total = edge_count[10:2] + {8'd0, edge_count[1:0] != 2'd0};
    wire [2:0]  tail_valid  = (edge_count[1:0] == 2'd0) ? 3'd4 : {1'b0, edge_count[1:0]};
    wire [2:0]  word_valid  = arrive_last ? tail_valid : 3'd4;

    // Record queue, one word of four records. The next word is read as the
    // last record launches and lands before the next launch is due.
    wire word_clk;

    mpt_clock_gate u_word_gate (
        .clk       (clk),
        .enable    (arrive_word),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
    );

    genvar position;
    generate
        for (position = 0; position < 4; position = position + 1) begin : g_record
            reg [59:0] held_record;

            always @(posedge word_clk) begin
                held_record <= buffer_data[64*position +: 60];
            end

            assign records[60*position +: 60] = held_record;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Launch
    // ------------------------------------------------------------------

    // The geometry unit takes an edge every five cycles at most. A run
    // switch in the interaction pass reads the first atom's tensor as well
    // as the neighbour's, six reads that need six cycles between launches.
    localparam [2:0] EMBED_STEP  = (EMBED_INTERVAL < 5) ? 3'd5 : EMBED_INTERVAL[2:0];
    localparam [2:0] INTER_STEP  = (INTER_INTERVAL < 5) ? 3'd5 : INTER_INTERVAL[2:0];
    localparam [2:0] SWITCH_STEP = (INTER_INTERVAL < 6) ? 3'd6 : INTER_INTERVAL[2:0];

    reg  [2:0]  since_launch;
    reg  [10:0] edges_left;
    reg         first_launch;
    reg         feeding;
    reg  [5:0]  previous_first;

    wire [59:0] replay_head   = records[60*head +: 60];

    wire        stream_edge   = intake_head_valid & intake_head[61] & (intake_head[60] | intake_second_valid);
    wire        stream_marker = intake_head_valid & ~intake_head[61];
    wire        stream_last   = intake_head[60] | ~intake_second_edge;

    wire        source_ready  = replay ? (count != 3'd0) : stream_edge;
    wire [59:0] launch_record = replay ? replay_head : intake_head[59:0];
    wire        switch_run    = first_launch | (launch_record[5:0] != previous_first);
    wire [2:0]  interval      = ~interaction ? EMBED_STEP : switch_run ? SWITCH_STEP : INTER_STEP;
    wire        launch        = running & feeding & (since_launch >= interval) & source_ready;
    wire        launch_last   = replay ? (edges_left == 11'd1) : stream_last;
    wire        finish_stream = running & feeding & ~replay & stream_marker;
    wire        finish_replay = running & feeding & replay & (edges_left == 11'd0);

    assign intake_pop = launch & ~replay | finish_stream;

    wire read_word = running & replay & (words_left != 9'd0) & ~buffer_enable & ~arrive_word
                   & ((count == 3'd0) | (count == 3'd1) & launch);

    reg  [4:0] outstanding;

    always @(posedge clk) begin
        if (!rst_n) begin
            running         <= 1'b0;
            feeding         <= 1'b0;
            since_launch    <= 3'd7;
            edges_left      <= 11'd0;
            first_launch    <= 1'b1;
            head            <= 2'd0;
            count           <= 3'd0;
            words_left      <= 9'd0;
            next_word       <= 8'd0;
            buffer_enable   <= 1'b0;
            read_last       <= 1'b0;
            arrive_word     <= 1'b0;
            arrive_last     <= 1'b0;
            first_read      <= 1'b0;
            outstanding     <= 5'd0;
            done            <= 1'b0;
        end else if (start) begin
            running         <= 1'b1;
            feeding         <= 1'b1;
            since_launch    <= 3'd7;
            edges_left      <= edge_count;
            first_launch    <= 1'b1;
            head            <= 2'd0;
            count           <= 3'd0;
            words_left      <= words_total;
            next_word       <= 8'd0;
            buffer_enable   <= 1'b0;
            read_last       <= 1'b0;
            arrive_word     <= 1'b0;
            arrive_last     <= 1'b0;
            first_read      <= 1'b0;
            outstanding     <= 5'd0;
            done            <= 1'b0;
        end else begin
            // Replay reads
            buffer_enable <= read_word;
            read_last     <= read_word & (words_left == 9'd1);
            arrive_word   <= buffer_enable;
            arrive_last   <= read_last;
            if (read_word) begin
                words_left     <= words_left - 9'd1;
                next_word      <= next_word + 8'd1;
                buffer_address <= next_word;
            end
            count      <= count + (arrive_word ? word_valid : 3'd0) - {2'd0, launch & replay};
            first_read <= (read_word & (words_left == words_total)) | (launch & ~replay & first_launch);

            // Edge launch
            if (launch) begin
                since_launch <= 3'd1;
                edges_left   <= edges_left - 11'd1;
                first_launch <= 1'b0;
                if (replay)
                    head <= head + 2'd1;
            end else if (since_launch != 3'd7) begin
                since_launch <= since_launch + 3'd1;
            end
            if ((launch & launch_last) | finish_stream | finish_replay)
                feeding <= 1'b0;

            // Completion once the last operands have left
            outstanding <= outstanding + {4'd0, launch} - {4'd0, feed_valid};
            done        <= running & ~feeding & (outstanding == 5'd0) & ~done;
            if (running & ~feeding & (outstanding == 5'd0))
                running <= 1'b0;
        end
    end

    // Geometry inputs
    wire geometry_clk;

    mpt_clock_gate u_geometry_gate (
        .clk       (clk),
        .enable    (launch),
        .scan_en   (scan_en),
        .gated_clk (geometry_clk)
    );

    always @(posedge geometry_clk) begin
        geometry_dx    <= launch_record[27:12];
        geometry_dy    <= launch_record[43:28];
        geometry_dz    <= launch_record[59:44];
        previous_first <= launch_record[5:0];
    end

    always @(posedge clk) begin
        if (!rst_n)
            geometry_valid <= 1'b0;
        else
            geometry_valid <= launch;
    end

    // ------------------------------------------------------------------
    // Edge tags
    // ------------------------------------------------------------------

    // Atoms and flags of each launched edge wait here for its tensor reads
    // and its operands. At most seven edges are in flight.
    reg  [2:0]  write_pointer;
    reg  [2:0]  read_pointer;
    reg  [2:0]  operand_pointer;
    wire [13:0] pending [0:7];
    wire        due;

    always @(posedge clk) begin
        if (!rst_n | start) begin
            write_pointer   <= 3'd0;
            read_pointer    <= 3'd0;
            operand_pointer <= 3'd0;
        end else begin
            if (launch)
                write_pointer <= write_pointer + 3'd1;
            if (due)
                read_pointer <= read_pointer + 3'd1;
            if (geometry_out_valid)
                operand_pointer <= operand_pointer + 3'd1;
        end
    end

    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_pending
            wire        entry_clk;
            reg  [13:0] held_tag;

            mpt_clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (launch & (write_pointer == entry)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                held_tag <= {switch_run, launch_last, launch_record[11:0]};
            end

            assign pending[entry] = held_tag;
        end
    endgenerate

    // verilator lint_off UNUSEDSIGNAL
    wire [13:0] due_tag     = pending[read_pointer];
    wire [13:0] operand_tag = pending[operand_pointer];
    // verilator lint_on UNUSEDSIGNAL

    // ------------------------------------------------------------------
    // Tensor reads
    // ------------------------------------------------------------------

    // The column registers take each read straight from the tensor store.
    // The six arrival cycles end with the cycle in which the operands leave,
    // and the first follows the previous edge's operands at the tile pins,
    // so the reads wait here for GEOMETRY_LATENCY - 6 cycles.
    localparam integer READ_DELAY = GEOMETRY_LATENCY - 6;

    reg  [READ_DELAY-1:0] read_delay;
    wire                  delay_clk;

    mpt_clock_gate u_delay_gate (
        .clk       (clk),
        .enable    (running & interaction | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (delay_clk)
    );

    always @(posedge delay_clk) begin
        if (!rst_n)
            read_delay <= {READ_DELAY{1'b0}};
        else
            read_delay <= {read_delay[READ_DELAY-2:0], launch & interaction};
    end

    assign due = read_delay[READ_DELAY-1];

    // Read sequence: own slots 0 to 2 on a run switch, then neighbour slots
    reg  [4:0] read_step;
    reg        read_own;
    reg  [5:0] own_atom;
    reg  [5:0] neighbour_atom;
    reg        request_own;
    reg        request_neighbour;
    reg  [2:0] request_slot;

    // At a launch interval of five cycles an edge that keeps the first atom
    // is due in the cycle of the previous edge's last neighbour read, so
    // only a due with an own read takes slot 0.
    wire       own_next       = (due & due_tag[13]) | (read_own & (read_step[0] | read_step[1]));
    wire       neighbour_next = read_step[2] | read_step[3] | read_step[4];
    wire [2:0] slot_next      = {read_step[1] | read_step[4], read_step[0] | read_step[3], (due & due_tag[13]) | read_step[2]};
    wire [5:0] atom_next      = ~own_next ? neighbour_atom : due ? due_tag[5:0] : own_atom;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_step         <= 5'd0;
            store_enable      <= 1'b0;
            request_own       <= 1'b0;
            request_neighbour <= 1'b0;
            own_load          <= 3'd0;
            neighbour_load    <= 3'd0;
        end else begin
            read_step         <= {read_step[3:0], due};
            store_enable      <= own_next | neighbour_next;
            request_own       <= own_next;
            request_neighbour <= neighbour_next;
            own_load          <= {3{request_own}} & request_slot;
            neighbour_load    <= {3{request_neighbour}} & request_slot;
        end
    end

    wire atoms_clk;
    wire request_clk;

    mpt_clock_gate u_atoms_gate (
        .clk       (clk),
        .enable    (due),
        .scan_en   (scan_en),
        .gated_clk (atoms_clk)
    );

    mpt_clock_gate u_request_gate (
        .clk       (clk),
        .enable    (own_next | neighbour_next),
        .scan_en   (scan_en),
        .gated_clk (request_clk)
    );

    always @(posedge atoms_clk) begin
        read_own       <= due_tag[13];
        own_atom       <= due_tag[5:0];
        neighbour_atom <= due_tag[11:6];
    end

    always @(posedge request_clk) begin
        store_address <= {atom_next, slot_next[2], slot_next[1]};
        request_slot  <= slot_next;
    end

    // ------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------

    // The geometry unit's output registers are the feeder's operand
    // registers, and the tag comes with them.
    assign feed_valid       = geometry_out_valid;
    assign feed_kind        = interaction;
    assign feed_embedding   = ~interaction;
    assign feed_last        = operand_tag[12];
    assign feed_second      = operand_tag[11:6];
    assign feed_first       = operand_tag[5:0];
    assign feed_basis       = geometry_out_basis;
    assign feed_edge_tensor = geometry_out_edge_tensor;

endmodule
