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
    input  wire [383:0]  store_data,

    // Geometry unit
    output reg           geometry_valid,
    output reg  [15:0]   geometry_dx,
    output reg  [15:0]   geometry_dy,
    output reg  [15:0]   geometry_dz,
    output reg  [15:0]   geometry_tag,
    input  wire          geometry_out_valid,
    input  wire [15:0]   geometry_out_tag,
    input  wire [127:0]  geometry_out_basis,
    input  wire [143:0]  geometry_out_edge_tensor,

    // Operands to the column units
    output reg           feed_valid,
    output reg           feed_kind,
    output reg           feed_embedding,
    output reg           feed_last,
    output reg  [5:0]    feed_first,
    output reg  [5:0]    feed_second,
    output reg  [127:0]  feed_basis,
    output reg  [143:0]  feed_edge_tensor,
    output wire [1151:0] feed_neighbour,
    output wire [1151:0] feed_own
);

    `include "mpt_config.vh"

    // Cycles from geometry_valid to geometry_out_valid. This must equal the
    // geometry unit's own latency, because the tensor reads are planned at
    // launch and timed to arrive with its output.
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

    wire [479:0] records;
    wire [7:0]   run_start;
    wire [7:0]   run_parity;
    reg  [2:0]  head;
    reg  [3:0]  count;
    reg  [8:0]  words_left;
    reg  [7:0]  next_word;
    reg         read_last;
    reg         arrive_word;
    reg         arrive_last;
    reg         first_word;
    reg         tail_half;
    reg  [5:0]  previous_first;
    reg         previous_parity;

    wire [8:0]  words_total = edge_count[10:2] + {8'd0, edge_count[1:0] != 2'd0};
    wire [2:0]  tail_valid  = (edge_count[1:0] == 2'd0) ? 3'd4 : {1'b0, edge_count[1:0]};
    wire [2:0]  word_valid  = arrive_last ? tail_valid : 3'd4;
    wire        read_word   = running & replay & (words_left != 9'd0)
                            & ~buffer_enable & ~arrive_word & (count <= 4'd4);

    // Run starts and parities of the arriving word
    wire [5:0] word_first [0:3];
    wire [3:0] word_start;
    wire [3:0] word_parity;

    assign word_first[0] = buffer_data[5:0];
    assign word_first[1] = buffer_data[69:64];
    assign word_first[2] = buffer_data[133:128];
    assign word_first[3] = buffer_data[197:192];

    assign word_start[0]  = first_word | (word_first[0] != previous_first);
    assign word_start[1]  = (word_first[1] != word_first[0]);
    assign word_start[2]  = (word_first[2] != word_first[1]);
    assign word_start[3]  = (word_first[3] != word_first[2]);
    assign word_parity[0] = previous_parity ^ word_start[0];
    assign word_parity[1] = word_parity[0] ^ word_start[1];
    assign word_parity[2] = word_parity[1] ^ word_start[2];
    assign word_parity[3] = word_parity[2] ^ word_start[3];

    // Queue halves, four records each
    genvar half;
    genvar position;
    generate
        for (half = 0; half < 2; half = half + 1) begin : g_half
            wire half_clk;

            mpt_clock_gate u_half_gate (
                .clk       (clk),
                .enable    (arrive_word & (tail_half == half)),
                .scan_en   (scan_en),
                .gated_clk (half_clk)
            );

            for (position = 0; position < 4; position = position + 1) begin : g_record
                reg [59:0] held_record;
                reg        held_start;
                reg        held_parity;

                always @(posedge half_clk) begin
                    held_record <= buffer_data[64*position +: 60];
                    held_start  <= word_start[position];
                    held_parity <= word_parity[position];
                end

                assign records[60*(4*half + position) +: 60] = held_record;
                assign run_start[4*half + position]          = held_start;
                assign run_parity[4*half + position]         = held_parity;
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Launch
    // ------------------------------------------------------------------

    reg  [2:0]  wait_count;
    reg  [10:0] edges_left;
    reg         first_launch;
    reg         feeding;
    reg         current_parity;
    reg  [1:0]  planned_0;
    reg  [1:0]  planned_1;
    reg  [1:0]  hold_0;
    reg  [1:0]  hold_1;
    reg         launch_delay_1;
    reg         launch_delay_2;
    reg  [4:0]  outstanding;

    wire [59:0] replay_head   = records[60*head +: 60];
    wire        head_start    = run_start[head];
    wire        head_parity   = run_parity[head];
    wire        entry_ready   = head_parity ? (planned_1 == 2'd3) : (planned_0 == 2'd3);

    wire        stream_edge   = intake_head_valid & intake_head[61] & (intake_head[60] | intake_second_valid);
    wire        stream_marker = intake_head_valid & ~intake_head[61];
    wire        stream_last   = intake_head[60] | ~intake_second_edge;

    wire        replay_ready  = (count != 4'd0) & (~interaction | ~head_start | entry_ready);
    wire        source_ready  = replay ? replay_ready : stream_edge;
    wire        launch        = running & feeding & (wait_count == 3'd0) & source_ready;
    wire        launch_last   = replay ? (edges_left == 11'd1) : stream_last;
    wire [59:0] launch_record = replay ? replay_head : intake_head[59:0];
    wire        finish_stream = running & feeding & ~replay & stream_marker;
    wire        finish_replay = running & feeding & replay & (edges_left == 11'd0);

    assign intake_pop = launch & ~replay | finish_stream;

    localparam [2:0] INTER_STEP = INTER_INTERVAL[2:0];
    localparam [2:0] EMBED_STEP = EMBED_INTERVAL[2:0];

    wire [2:0] interval = interaction ? INTER_STEP : EMBED_STEP;

    always @(posedge clk) begin
        if (!rst_n) begin
            running         <= 1'b0;
            feeding         <= 1'b0;
            wait_count      <= 3'd0;
            edges_left      <= 11'd0;
            first_launch    <= 1'b1;
            head            <= 3'd0;
            count           <= 4'd0;
            words_left      <= 9'd0;
            next_word       <= 8'd0;
            first_word      <= 1'b1;
            tail_half       <= 1'b0;
            buffer_enable   <= 1'b0;
            read_last       <= 1'b0;
            arrive_word     <= 1'b0;
            arrive_last     <= 1'b0;
            previous_first  <= 6'd0;
            previous_parity <= 1'b1;
            current_parity  <= 1'b1;
            launch_delay_1  <= 1'b0;
            launch_delay_2  <= 1'b0;
            first_read      <= 1'b0;
            outstanding     <= 5'd0;
            done            <= 1'b0;
        end else if (start) begin
            running         <= 1'b1;
            feeding         <= 1'b1;
            wait_count      <= 3'd0;
            edges_left      <= edge_count;
            first_launch    <= 1'b1;
            head            <= 3'd0;
            count           <= 4'd0;
            words_left      <= words_total;
            next_word       <= 8'd0;
            first_word      <= 1'b1;
            tail_half       <= 1'b0;
            buffer_enable   <= 1'b0;
            read_last       <= 1'b0;
            arrive_word     <= 1'b0;
            arrive_last     <= 1'b0;
            previous_first  <= 6'd0;
            previous_parity <= 1'b1;
            current_parity  <= 1'b1;
            launch_delay_1  <= 1'b0;
            launch_delay_2  <= 1'b0;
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
            if (arrive_word) begin
                first_word      <= 1'b0;
                tail_half       <= ~tail_half;
                previous_first  <= word_first[3];
                previous_parity <= word_parity[3];
            end
            count      <= count + (arrive_word ? {1'b0, word_valid} : 4'd0) - {3'd0, launch & replay};
            first_read <= (read_word & (words_left == words_total)) | (launch & ~replay & first_launch);

            // Edge launch
            launch_delay_1 <= launch & interaction;
            launch_delay_2 <= launch_delay_1;
            if (launch) begin
                wait_count  <= interval - 3'd1;
                edges_left  <= edges_left - 11'd1;
                first_launch <= 1'b0;
                if (replay)
                    head <= head + 3'd1;
                if (interaction & head_start)
                    current_parity <= head_parity;
            end else if (wait_count != 3'd0) begin
                wait_count <= wait_count - 3'd1;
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
        geometry_dx  <= launch_record[27:12];
        geometry_dy  <= launch_record[43:28];
        geometry_dz  <= launch_record[59:44];
        geometry_tag <= {2'b00, replay ? head_parity : 1'b0, launch_last, launch_record[11:6], launch_record[5:0]};
    end

    always @(posedge clk) begin
        if (!rst_n)
            geometry_valid <= 1'b0;
        else
            geometry_valid <= launch;
    end

    // ------------------------------------------------------------------
    // Own-tensor prefetch planning
    // ------------------------------------------------------------------

    // The next run start in the queue belongs to the run after the current
    // one, whose entry is the one not in use.
    reg        next_found;
    reg  [5:0] next_atom;
    reg  [2:0] probe;
    integer    step;

    always @(*) begin
        next_found = 1'b0;
        next_atom  = 6'd0;
        probe      = 3'd0;
        for (step = 7; step >= 0; step = step - 1) begin
            probe = head + step[2:0];
            if ((step < count) & run_start[probe]) begin
                next_found = 1'b1;
                next_atom  = records[60*probe +: 6];
            end
        end
    end

    wire       target         = ~current_parity;
    wire [1:0] target_planned = target ? planned_1 : planned_0;
    wire [1:0] target_hold    = target ? hold_1 : hold_0;
    wire       slot_free      = ~(launch | launch_delay_1 | launch_delay_2);
    wire       plan           = running & interaction & slot_free & next_found
                              & (target_planned != 2'd3) & (target_hold == 2'd0);
    wire       switch_run     = launch & interaction & head_start;
    wire       use_0          = launch & interaction & ~head_parity;
    wire       use_1          = launch & interaction & head_parity;

    // An entry is refilled no sooner than three cycles after its last edge
    // launched, which lands the new data after that edge's operands left.
    always @(posedge clk) begin
        if (!rst_n | start) begin
            planned_0 <= 2'd0;
            planned_1 <= 2'd0;
            hold_0    <= 2'd0;
            hold_1    <= 2'd0;
        end else begin
            if (switch_run & head_parity)
                planned_0 <= 2'd0;
            else if (plan & ~target)
                planned_0 <= planned_0 + 2'd1;
            if (switch_run & ~head_parity)
                planned_1 <= 2'd0;
            else if (plan & target)
                planned_1 <= planned_1 + 2'd1;
            if (use_0)
                hold_0 <= 2'd2;
            else if (hold_0 != 2'd0)
                hold_0 <= hold_0 - 2'd1;
            if (use_1)
                hold_1 <= 2'd2;
            else if (hold_1 != 2'd0)
                hold_1 <= hold_1 - 2'd1;
        end
    end

    // ------------------------------------------------------------------
    // Tensor reads
    // ------------------------------------------------------------------

    // Neighbour reads take the three cycles from each launch, and own-tensor
    // reads the cycles between. Each planned read waits in a chain so that
    // the neighbour's third slot arrives with the geometry output.
    localparam integer PLAN_STAGES = GEOMETRY_LATENCY - 3;

    reg  [5:0] neighbour_atom;

    always @(posedge geometry_clk) begin
        neighbour_atom <= launch_record[11:6];
    end

    wire        neighbour_plan = interaction & (launch | launch_delay_1 | launch_delay_2);
    wire [1:0]  neighbour_slot = launch ? 2'd0 : (launch_delay_1 ? 2'd1 : 2'd2);
    wire [5:0]  neighbour_read = launch ? launch_record[11:6] : neighbour_atom;

    // Command: valid, own tensor, entry, slot, atom
    wire [10:0] command = neighbour_plan ? {2'b10, 1'b0, neighbour_slot, neighbour_read}
                                         : {plan, 1'b1, target, target_planned, next_atom};

    reg  [11*PLAN_STAGES-1:0] plan_chain;
    wire                      plan_clk;

    mpt_clock_gate u_plan_gate (
        .clk       (clk),
        .enable    (running & interaction | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (plan_clk)
    );

    always @(posedge plan_clk) begin
        if (!rst_n)
            plan_chain <= {11*PLAN_STAGES{1'b0}};
        else
            plan_chain <= {plan_chain[11*PLAN_STAGES-12:0], command};
    end

    wire [10:0] due = plan_chain[11*PLAN_STAGES-1 -: 11];

    // Read owner: bit 3 own tensor, bit 2 entry, bits 1:0 slot
    reg  [3:0] request_owner;
    reg        arrive;
    reg  [3:0] arrive_owner;

    always @(posedge clk) begin
        if (!rst_n) begin
            store_enable <= 1'b0;
            arrive       <= 1'b0;
        end else begin
            store_enable <= due[10];
            arrive       <= store_enable;
        end
    end

    wire request_clk;

    mpt_clock_gate u_request_gate (
        .clk       (clk),
        .enable    (due[10] | store_enable),
        .scan_en   (scan_en),
        .gated_clk (request_clk)
    );

    always @(posedge request_clk) begin
        store_address <= {due[5:0], due[7:6]};
        request_owner <= due[9:6];
        arrive_owner  <= request_owner;
    end

    // Neighbour and own tensor registers, by slot
    wire [1151:0] neighbour_words;
    wire [1151:0] own_words_0;
    wire [1151:0] own_words_1;

    genvar part;
    generate
        for (part = 0; part < 3; part = part + 1) begin : g_part
            wire        neighbour_clk;
            wire        own_clk_0;
            wire        own_clk_1;
            reg [383:0] neighbour_value;
            reg [383:0] own_value_0;
            reg [383:0] own_value_1;

            mpt_clock_gate u_neighbour_gate (
                .clk       (clk),
                .enable    (arrive & (arrive_owner == {2'b00, part[1:0]})),
                .scan_en   (scan_en),
                .gated_clk (neighbour_clk)
            );

            mpt_clock_gate u_own_gate_0 (
                .clk       (clk),
                .enable    (arrive & (arrive_owner == {2'b10, part[1:0]})),
                .scan_en   (scan_en),
                .gated_clk (own_clk_0)
            );

            mpt_clock_gate u_own_gate_1 (
                .clk       (clk),
                .enable    (arrive & (arrive_owner == {2'b11, part[1:0]})),
                .scan_en   (scan_en),
                .gated_clk (own_clk_1)
            );

            always @(posedge neighbour_clk) begin
                neighbour_value <= store_data;
            end

            always @(posedge own_clk_0) begin
                own_value_0 <= store_data;
            end

            always @(posedge own_clk_1) begin
                own_value_1 <= store_data;
            end

            // Value 3k + s comes from SRAM k
            assign neighbour_words[128*part +: 128]       = neighbour_value[127:0];
            assign neighbour_words[128*(part + 3) +: 128] = neighbour_value[255:128];
            assign neighbour_words[128*(part + 6) +: 128] = neighbour_value[383:256];
            assign own_words_0[128*part +: 128]           = own_value_0[127:0];
            assign own_words_0[128*(part + 3) +: 128]     = own_value_0[255:128];
            assign own_words_0[128*(part + 6) +: 128]     = own_value_0[383:256];
            assign own_words_1[128*part +: 128]           = own_value_1[127:0];
            assign own_words_1[128*(part + 3) +: 128]     = own_value_1[255:128];
            assign own_words_1[128*(part + 6) +: 128]     = own_value_1[383:256];
        end
    endgenerate

    // ------------------------------------------------------------------
    // Operand registers
    // ------------------------------------------------------------------

    reg       own_select_0;
    reg       own_select_1;
    wire      operand_clk;

    mpt_clock_gate u_operand_gate (
        .clk       (clk),
        .enable    (geometry_out_valid),
        .scan_en   (scan_en),
        .gated_clk (operand_clk)
    );

    always @(posedge operand_clk) begin
        feed_first       <= geometry_out_tag[5:0];
        feed_second      <= geometry_out_tag[11:6];
        feed_last        <= geometry_out_tag[12];
        feed_kind        <= interaction;
        feed_embedding   <= ~interaction;
        own_select_0     <= interaction & ~geometry_out_tag[13];
        own_select_1     <= interaction & geometry_out_tag[13];
        feed_basis       <= geometry_out_basis;
        feed_edge_tensor <= geometry_out_edge_tensor;
    end

    // Operands leave in the cycle after the geometry output
    always @(posedge clk) begin
        if (!rst_n)
            feed_valid <= 1'b0;
        else
            feed_valid <= geometry_out_valid;
    end

    // Per-tile channels
    // The entry is chosen by a pair of one-hot selects, which also give zero
    // in the embedding passes.
    wire [1151:0] own_words = ({1152{own_select_0}} & own_words_0) | ({1152{own_select_1}} & own_words_1);

    genvar tile;
    genvar value;
    generate
        for (tile = 0; tile < 8; tile = tile + 1) begin : g_tile
            for (value = 0; value < 9; value = value + 1) begin : g_value
                assign feed_neighbour[144*tile + 16*value +: 16] = neighbour_words[128*value + 16*tile +: 16];
                assign feed_own[144*tile + 16*value +: 16]       = own_words[128*value + 16*tile +: 16];
            end
        end
    endgenerate

endmodule
