// ---------------------------------------------------------------------------
// mpt_tile.v  One-channel message and node-update tile
// ---------------------------------------------------------------------------

module mpt_tile (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,

    input  wire         op_valid,
    input  wire [1:0]   op_kind,
    input  wire         op_last,
    input  wire [5:0]   op_first,
    input  wire [5:0]   op_second,
    input  wire [127:0] op_basis,
    input  wire [143:0] op_tensor_a,
    input  wire [143:0] op_tensor_b,

    input  wire         nu_valid,
    output wire         nu_ready,
    input  wire         nu_embedding,
    input  wire [5:0]   nu_atom,
    input  wire [179:0] nu_sum,
    input  wire [143:0] nu_tensor,

    input  wire         wt_write,
    input  wire [3:0]   wt_index,
    input  wire [31:0]  wt_data,
    input  wire         wt_swap,

    output wire         upd_valid,
    input  wire         upd_ready,
    output wire [5:0]   upd_atom,
    output wire [179:0] upd_sum,

    output wire         res_valid,
    output wire [5:0]   res_atom,
    output wire [143:0] res_tensor,

    output wire         busy
);

    // verilator lint_off UNUSEDPARAM
    `include "mpt_config.vh"
    // verilator lint_on UNUSEDPARAM

    // =======================================================================
    // Static schedule
    // =======================================================================

    // Multipliers 0 and 1 are the filter multipliers, multiplier 2 + l is
    // lane l. Products are numbered 0 to 23 for the filters W[k] * basis,
    // 24 to 32 for the first atom's messages and 33 to 41 for the second
    // atom's. They are laid out multiplier by multiplier over the embedding
    // interval, and the interaction pass adds its extra phases at the end,
    // so a slot holds the same product in both passes.
    localparam integer MULTIPLIERS     = LANES + 2;
    localparam integer MAX_INTERVAL    = INTER_INTERVAL;
    localparam integer EXTRA_PHASES    = INTER_INTERVAL - EMBED_INTERVAL;
    localparam integer FILTER_PRODUCTS = 24;
    localparam integer FIRST_PRODUCTS  = 33;
    localparam integer ALL_PRODUCTS    = 42;
    localparam integer FILTER_SLOTS    = 2 * EMBED_INTERVAL;
    localparam integer BLOCK_SLOTS     = FILTER_SLOTS + LANES * EMBED_INTERVAL;
    localparam integer IDLE            = 63;
    localparam integer NODE_LANES      = 6;
    localparam integer QUEUE_DEPTH     = (EMBED_INTERVAL < 4) ? 4 : 3;

    function integer slot_code;
        input integer multiplier;
        input integer phase;
        integer code;
        begin
            if (multiplier < 2)
                code = (phase < EMBED_INTERVAL) ? multiplier * EMBED_INTERVAL + phase : IDLE;
            else if (phase < EMBED_INTERVAL)
                code = FILTER_SLOTS + (multiplier - 2) * EMBED_INTERVAL + phase;
            else
                code = BLOCK_SLOTS + (multiplier - 2) * EXTRA_PHASES + phase - EMBED_INTERVAL;
            slot_code = (code < ALL_PRODUCTS) ? code : IDLE;
        end
    endfunction

    function integer code_multiplier;
        input integer code;
        begin
            if (code < FILTER_SLOTS)
                code_multiplier = code / EMBED_INTERVAL;
            else if (code < BLOCK_SLOTS)
                code_multiplier = 2 + (code - FILTER_SLOTS) / EMBED_INTERVAL;
            else
                code_multiplier = 2 + (code - BLOCK_SLOTS) / EXTRA_PHASES;
        end
    endfunction

    function integer code_phase;
        input integer code;
        begin
            if (code < FILTER_SLOTS)
                code_phase = code % EMBED_INTERVAL;
            else if (code < BLOCK_SLOTS)
                code_phase = (code - FILTER_SLOTS) % EMBED_INTERVAL;
            else
                code_phase = EMBED_INTERVAL + (code - BLOCK_SLOTS) % EXTRA_PHASES;
        end
    endfunction

    // Filter group of tensor value n
    function integer group_of;
        input integer n;
        begin
            group_of = (n == 0) ? 0 : (n < 4) ? 1 : 2;
        end
    endfunction

    // Saturation of an unsaturated filter sum
    function [19:0] saturate_filter;
        input [22:0] value;
        begin
            if (!value[22] && (value[21:19] != 3'b000))
                saturate_filter = 20'h7ffff;
            else if (value[22] && (value[21:19] != 3'b111))
                saturate_filter = 20'h80000;
            else
                saturate_filter = value[19:0];
        end
    endfunction

    function [19:0] saturate_product;
        input [27:0] value;
        begin
            if (!value[27] && (value[26:19] != 8'h00))
                saturate_product = 20'h7ffff;
            else if (value[27] && (value[26:19] != 8'hff))
                saturate_product = 20'h80000;
            else
                saturate_product = value[19:0];
        end
    endfunction

    function [19:0] saturate_sum;
        input [20:0] value;
        begin
            if (value[20] != value[19])
                saturate_sum = value[20] ? 20'h80000 : 20'h7ffff;
            else
                saturate_sum = value[19:0];
        end
    endfunction

    function [19:0] negate_saturate;
        input [19:0] value;
        begin
            if (value == 20'h80000)
                negate_saturate = 20'h7ffff;
            else
                negate_saturate = ~value + 20'd1;
        end
    endfunction

    assign scan_out = 8'd0;

    wire unused_inputs = ^{scan_in, op_kind[1]};

    // =======================================================================
    // Reset
    // =======================================================================

    // The reset pin drives this one flop, so the spread to every control
    // register and both weight sets gets a full cycle. The release comes a
    // cycle after the pin's. Nothing reaches the tile that early, because
    // ops and node updates follow a command, which the top holds for its
    // 128-cycle bank sweep, and weight writes follow a register transfer,
    // which waits for the core to be seen out of reset on cfg_clk.
    reg tile_rst_n;

    always @(posedge clk) begin
        tile_rst_n <= rst_n;
    end

    // =======================================================================
    // Filter weights
    // =======================================================================

    // A write in the cycle of a swap goes to the set that the swap makes
    // inactive, which is the set active before it.
    reg weight_set;

    always @(posedge clk) begin
        if (!tile_rst_n)
            weight_set <= 1'b0;
        else if (wt_swap)
            weight_set <= !weight_set;
    end

    wire write_set = wt_swap ? weight_set : !weight_set;

    wire [767:0] weight_words;
    wire [15:0]  weight_active [0:FILTER_PRODUCTS-1];

    genvar word;
    genvar set;
    generate
        for (set = 0; set < 2; set = set + 1) begin : g_weight_set
            for (word = 0; word < 12; word = word + 1) begin : g_weight_word
                wire word_clk;
                reg [31:0] pair;

                mpt_clock_gate u_gate (
                    .clk       (clk),
                    .enable    (!tile_rst_n || (wt_write && (wt_index == word) && (write_set == set))),
                    .scan_en   (scan_en),
                    .gated_clk (word_clk)
                );

                always @(posedge word_clk) begin
                    if (!tile_rst_n)
                        pair <= 32'd0;
                    else
                        pair <= wt_data;
                end

                assign weight_words[384*set + 32*word +: 32] = pair;
            end
        end

        for (word = 0; word < 12; word = word + 1) begin : g_weight_active
            wire [31:0] pair = weight_set ? weight_words[384 + 32*word +: 32] : weight_words[32*word +: 32];

            assign weight_active[2*word]   = pair[15:0];
            assign weight_active[2*word+1] = pair[31:16];
        end
    endgenerate

    // =======================================================================
    // Edge stages
    // =======================================================================

    // Stage A holds the edge whose filters are formed, stage B waits for its
    // filters to settle and stage C holds the edge whose messages are formed.
    reg        kind;
    reg        frame_run;
    reg [2:0]  phase;
    reg [1:0]  edge_tag;

    reg        a_valid;
    reg        a_last;
    reg [1:0]  a_tag;
    reg [5:0]  a_first;
    reg [5:0]  a_second;
    reg [127:0] a_basis;
    reg [143:0] a_tensor_a;
    reg [143:0] a_tensor_b;

    reg        b_valid;
    reg        b_last;
    reg [5:0]  b_first;
    reg [5:0]  b_second;
    reg [143:0] b_tensor_a;
    reg [143:0] b_tensor_b;

    reg        c_valid;
    reg        c_last;
    reg [5:0]  c_first;
    reg [5:0]  c_second;
    reg [143:0] c_tensor_a;
    reg [143:0] c_tensor_b;

    wire [2:0] interval  = kind ? INTER_INTERVAL[2:0] : EMBED_INTERVAL[2:0];
    wire       frame_end = frame_run && (phase == interval - 3'd1);
    wire       draining  = (a_valid && a_last) || (b_valid && b_last);
    wire       advance   = op_valid || (frame_end && draining);

    always @(posedge clk) begin
        if (!tile_rst_n) begin
            kind      <= 1'b0;
            frame_run <= 1'b0;
            phase     <= 3'd0;
            edge_tag  <= 2'd0;
            a_valid   <= 1'b0;
            b_valid   <= 1'b0;
            c_valid   <= 1'b0;
        end else begin
            if (op_valid) begin
                kind     <= op_kind[0];
                edge_tag <= edge_tag + 2'd1;
            end

            if (advance) begin
                frame_run <= 1'b1;
                phase     <= 3'd0;
                a_valid   <= op_valid;
                b_valid   <= a_valid;
                c_valid   <= b_valid;
            end else if (frame_end) begin
                frame_run <= 1'b0;
                c_valid   <= 1'b0;
            end else if (frame_run) begin
                phase <= phase + 3'd1;
            end
        end
    end

    // Stage data
    wire a_clk;
    wire a_b_clk;
    wire b_clk;
    wire b_b_clk;
    wire c_clk;
    wire c_b_clk;

    mpt_clock_gate u_gate_a (
        .clk       (clk),
        .enable    (op_valid),
        .scan_en   (scan_en),
        .gated_clk (a_clk)
    );

    mpt_clock_gate u_gate_a_b (
        .clk       (clk),
        .enable    (op_valid && op_kind[0]),
        .scan_en   (scan_en),
        .gated_clk (a_b_clk)
    );

    mpt_clock_gate u_gate_b (
        .clk       (clk),
        .enable    (advance && a_valid),
        .scan_en   (scan_en),
        .gated_clk (b_clk)
    );

    mpt_clock_gate u_gate_b_b (
        .clk       (clk),
        .enable    (advance && a_valid && kind),
        .scan_en   (scan_en),
        .gated_clk (b_b_clk)
    );

    mpt_clock_gate u_gate_c (
        .clk       (clk),
        .enable    (advance && b_valid),
        .scan_en   (scan_en),
        .gated_clk (c_clk)
    );

    mpt_clock_gate u_gate_c_b (
        .clk       (clk),
        .enable    (advance && b_valid && kind),
        .scan_en   (scan_en),
        .gated_clk (c_b_clk)
    );

    // Atoms and flags of an empty stage are stale and never read.
    always @(posedge a_clk) begin
        a_last     <= op_last;
        a_tag      <= edge_tag;
        a_first    <= op_first;
        a_second   <= op_second;
        a_basis    <= op_basis;
        a_tensor_a <= op_tensor_a;
    end

    always @(posedge a_b_clk) begin
        a_tensor_b <= op_tensor_b;
    end

    always @(posedge b_clk) begin
        b_last     <= a_last;
        b_first    <= a_first;
        b_second   <= a_second;
        b_tensor_a <= a_tensor_a;
    end

    always @(posedge b_b_clk) begin
        b_tensor_b <= a_tensor_b;
    end

    always @(posedge c_clk) begin
        c_last     <= b_last;
        c_first    <= b_first;
        c_second   <= b_second;
        c_tensor_a <= b_tensor_a;
    end

    always @(posedge c_b_clk) begin
        c_tensor_b <= b_tensor_b;
    end

    // =======================================================================
    // Multiplier operands
    // =======================================================================

    reg [22:0] filter_c [0:2];

    wire [19:0] filter_saturated [0:2];

    assign filter_saturated[0] = saturate_filter(filter_c[0]);
    assign filter_saturated[1] = saturate_filter(filter_c[1]);
    assign filter_saturated[2] = saturate_filter(filter_c[2]);

    wire [NODE_LANES-1:0]    node_enable;
    wire [NODE_LANES-1:0]    node_round;
    wire [NODE_LANES*18-1:0] node_a;
    wire [NODE_LANES*22-1:0] node_b;

    wire [MULTIPLIERS*40-1:0] multiplier_product;
    wire [MULTIPLIERS*28-1:0] multiplier_rounded;

    // Each multiplier's use of its outputs depends on LANES.
    wire unused_products = ^{multiplier_product, multiplier_rounded};

    genvar multiplier;
    genvar slot_phase;
    generate
        for (multiplier = 0; multiplier < MULTIPLIERS; multiplier = multiplier + 1) begin : g_multiplier
            wire [MAX_INTERVAL:0] enable_chain;
            wire [17:0]           a_chain [0:MAX_INTERVAL];
            wire [21:0]           b_chain [0:MAX_INTERVAL];

            assign enable_chain[0] = 1'b0;
            assign a_chain[0]      = 18'd0;
            assign b_chain[0]      = 22'd0;

            for (slot_phase = 0; slot_phase < MAX_INTERVAL; slot_phase = slot_phase + 1) begin : g_phase
                localparam integer CODE = slot_code(multiplier, slot_phase);

                wire        select;
                wire [17:0] candidate_a;
                wire [21:0] candidate_b;

                if (CODE < FILTER_PRODUCTS) begin : g_filter
                    assign select      = frame_run && (phase == slot_phase) && a_valid;
                    assign candidate_a = {{2{weight_active[CODE][15]}}, weight_active[CODE]};
                    assign candidate_b = {{6{a_basis[16*(CODE%8)+15]}}, a_basis[16*(CODE%8) +: 16]};
                end else if (CODE < FIRST_PRODUCTS) begin : g_first
                    localparam integer N = CODE - FILTER_PRODUCTS;
                    assign select      = frame_run && (phase == slot_phase) && c_valid;
                    assign candidate_a = {{2{c_tensor_a[16*N+15]}}, c_tensor_a[16*N +: 16]};
                    assign candidate_b = {{2{filter_saturated[group_of(N)][19]}}, filter_saturated[group_of(N)]};
                end else if (CODE < ALL_PRODUCTS) begin : g_second
                    localparam integer N = CODE - FIRST_PRODUCTS;
                    assign select      = frame_run && (phase == slot_phase) && c_valid && kind;
                    assign candidate_a = {{2{c_tensor_b[16*N+15]}}, c_tensor_b[16*N +: 16]};
                    assign candidate_b = {{2{filter_saturated[group_of(N)][19]}}, filter_saturated[group_of(N)]};
                end else begin : g_idle
                    assign select      = 1'b0;
                    assign candidate_a = 18'd0;
                    assign candidate_b = 22'd0;
                end

                assign enable_chain[slot_phase+1] = enable_chain[slot_phase] || select;
                assign a_chain[slot_phase+1]      = a_chain[slot_phase] | (select ? candidate_a : 18'd0);
                assign b_chain[slot_phase+1]      = b_chain[slot_phase] | (select ? candidate_b : 22'd0);
            end

            if (multiplier < 2) begin : g_filter_multiplier
                wire [19:0] rounded;

                mpt_tile_filter_multiplier u_multiplier (
                    .clk             (clk),
                    .rst_n           (tile_rst_n),
                    .scan_en         (scan_en),
                    .enable          (enable_chain[MAX_INTERVAL]),
                    .weight          (a_chain[MAX_INTERVAL][15:0]),
                    .basis           (b_chain[MAX_INTERVAL][15:0]),
                    .product_rounded (rounded)
                );

                assign multiplier_product[40*multiplier +: 40] = {{20{rounded[19]}}, rounded};
                assign multiplier_rounded[28*multiplier +: 28] = {{8{rounded[19]}}, rounded};
            end else begin : g_lane
                localparam integer LANE = multiplier - 2;

                wire        lane_enable;
                wire        lane_round;
                wire [17:0] lane_a;
                wire [21:0] lane_b;

                if (LANE < NODE_LANES) begin : g_shared
                    assign lane_enable = enable_chain[MAX_INTERVAL] || node_enable[LANE];
                    assign lane_round  = enable_chain[MAX_INTERVAL] || node_round[LANE];
                    assign lane_a      = a_chain[MAX_INTERVAL] | node_a[18*LANE +: 18];
                    assign lane_b      = b_chain[MAX_INTERVAL] | node_b[22*LANE +: 22];
                end else begin : g_message_only
                    assign lane_enable = enable_chain[MAX_INTERVAL];
                    assign lane_round  = 1'b1;
                    assign lane_a      = a_chain[MAX_INTERVAL];
                    assign lane_b      = b_chain[MAX_INTERVAL];
                end

                mpt_tile_lane u_lane (
                    .clk             (clk),
                    .rst_n           (tile_rst_n),
                    .scan_en         (scan_en),
                    .enable          (lane_enable),
                    .round           (lane_round),
                    .operand_a       (lane_a),
                    .operand_b       (lane_b),
                    .product         (multiplier_product[40*multiplier +: 40]),
                    .product_rounded (multiplier_rounded[28*multiplier +: 28])
                );
            end
        end
    endgenerate

    // =======================================================================
    // Result timing
    // =======================================================================

    // Products leave the multipliers three cycles after their slot.
    reg [2:0] slot_phase_delay [0:2];
    reg [2:0] filter_delay;
    reg [2:0] message_delay;
    reg [1:0] tag_delay [0:2];

    always @(posedge clk) begin
        if (!tile_rst_n) begin
            filter_delay  <= 3'd0;
            message_delay <= 3'd0;
        end else begin
            filter_delay  <= {filter_delay[1:0], frame_run && a_valid};
            message_delay <= {message_delay[1:0], frame_run && c_valid};
        end
    end

    always @(posedge clk) begin
        slot_phase_delay[0] <= phase;
        slot_phase_delay[1] <= slot_phase_delay[0];
        slot_phase_delay[2] <= slot_phase_delay[1];
        tag_delay[0]        <= a_tag;
        tag_delay[1]        <= tag_delay[0];
        tag_delay[2]        <= tag_delay[1];
    end

    wire [2:0] result_phase   = slot_phase_delay[2];
    wire       result_filter  = filter_delay[2];
    wire       result_message = message_delay[2];
    wire [1:0] result_tag     = tag_delay[2];
    wire       result_first   = (result_phase == 3'd0);
    wire       result_last    = (result_phase == interval - 3'd1);

    // =======================================================================
    // Filter sums
    // =======================================================================

    wire [22:0] filter_sum [0:2];

    genvar group;
    generate
        for (group = 0; group < 3; group = group + 1) begin : g_group
            wire [22:0] sum_chain [0:MULTIPLIERS];

            assign sum_chain[0] = 23'd0;

            for (multiplier = 0; multiplier < MULTIPLIERS; multiplier = multiplier + 1) begin : g_input
                wire [MAX_INTERVAL-1:0] hit;

                for (slot_phase = 0; slot_phase < MAX_INTERVAL; slot_phase = slot_phase + 1) begin : g_phase
                    localparam integer CODE = slot_code(multiplier, slot_phase);

                    if (CODE < FILTER_PRODUCTS && CODE / 8 == group) begin : g_used
                        assign hit[slot_phase] = (result_phase == slot_phase);
                    end else begin : g_unused
                        assign hit[slot_phase] = 1'b0;
                    end
                end

                wire [19:0] rounded = multiplier_rounded[28*multiplier +: 20];

                assign sum_chain[multiplier+1] = sum_chain[multiplier] + ((|hit) ? {{3{rounded[19]}}, rounded} : 23'd0);
            end

            assign filter_sum[group] = sum_chain[MULTIPLIERS];
        end
    endgenerate

    reg  [22:0] filter_accumulator [0:2];
    reg  [22:0] filter_a [0:2];
    reg  [22:0] filter_b [0:2];

    wire [22:0] filter_total [0:2];

    assign filter_total[0] = filter_accumulator[0] + filter_sum[0];
    assign filter_total[1] = filter_accumulator[1] + filter_sum[1];
    assign filter_total[2] = filter_accumulator[2] + filter_sum[2];

    wire accumulator_clk;

    mpt_clock_gate u_gate_accumulator (
        .clk       (clk),
        .enable    (result_filter),
        .scan_en   (scan_en),
        .gated_clk (accumulator_clk)
    );

    always @(posedge accumulator_clk) begin
        filter_accumulator[0] <= result_first ? filter_sum[0] : filter_total[0];
        filter_accumulator[1] <= result_first ? filter_sum[1] : filter_total[1];
        filter_accumulator[2] <= result_first ? filter_sum[2] : filter_total[2];
    end

    // The finished filters go to the stage that holds their edge now. The tag
    // finds it, because stalls in the edge stream move the edge on at times
    // that the schedule does not fix.
    wire finish     = result_filter && result_last;
    wire finish_a   = finish && a_valid && (a_tag == result_tag);
    wire finish_b   = finish && !finish_a;
    wire write_a    = finish_a && !advance;
    wire write_b    = (finish_a && advance) || (finish_b && !advance);
    wire write_c    = finish_b && advance;

    wire filter_a_clk;
    wire filter_b_clk;
    wire filter_c_clk;

    mpt_clock_gate u_gate_filter_a (
        .clk       (clk),
        .enable    (write_a),
        .scan_en   (scan_en),
        .gated_clk (filter_a_clk)
    );

    mpt_clock_gate u_gate_filter_b (
        .clk       (clk),
        .enable    (write_b || advance),
        .scan_en   (scan_en),
        .gated_clk (filter_b_clk)
    );

    mpt_clock_gate u_gate_filter_c (
        .clk       (clk),
        .enable    (write_c || advance),
        .scan_en   (scan_en),
        .gated_clk (filter_c_clk)
    );

    always @(posedge filter_a_clk) begin
        filter_a[0] <= filter_total[0];
        filter_a[1] <= filter_total[1];
        filter_a[2] <= filter_total[2];
    end

    always @(posedge filter_b_clk) begin
        filter_b[0] <= write_b ? filter_total[0] : filter_a[0];
        filter_b[1] <= write_b ? filter_total[1] : filter_a[1];
        filter_b[2] <= write_b ? filter_total[2] : filter_a[2];
    end

    always @(posedge filter_c_clk) begin
        filter_c[0] <= write_c ? filter_total[0] : filter_b[0];
        filter_c[1] <= write_c ? filter_total[1] : filter_b[1];
        filter_c[2] <= write_c ? filter_total[2] : filter_b[2];
    end

    // =======================================================================
    // Messages
    // =======================================================================

    wire [179:0] message_first;
    wire [179:0] message_second;

    genvar value;
    generate
        for (value = 0; value < 9; value = value + 1) begin : g_message
            localparam integer FIRST_MULTIPLIER  = code_multiplier(FILTER_PRODUCTS + value);
            localparam integer FIRST_PHASE       = code_phase(FILTER_PRODUCTS + value);
            localparam integer SECOND_MULTIPLIER = code_multiplier(FIRST_PRODUCTS + value);
            localparam integer SECOND_PHASE      = code_phase(FIRST_PRODUCTS + value);

            wire first_write  = result_message && (result_phase == FIRST_PHASE[2:0]);
            wire second_write = result_message && kind && (result_phase == SECOND_PHASE[2:0]);

            wire [27:0] first_product = multiplier_rounded[28*FIRST_MULTIPLIER +: 28];

            wire first_clk;
            wire second_clk;

            mpt_clock_gate u_gate_first (
                .clk       (clk),
                .enable    (first_write),
                .scan_en   (scan_en),
                .gated_clk (first_clk)
            );

            mpt_clock_gate u_gate_second (
                .clk       (clk),
                .enable    (second_write),
                .scan_en   (scan_en),
                .gated_clk (second_clk)
            );

            reg [19:0] first;
            reg [19:0] second;

            always @(posedge first_clk) begin
                first <= saturate_product(first_product);
            end

            always @(posedge second_clk) begin
                second <= saturate_product(multiplier_rounded[28*SECOND_MULTIPLIER +: 28]);
            end

            assign message_first[20*value +: 20] = first;

            if (value >= 1 && value <= 3) begin : g_negate
                assign message_second[20*value +: 20] = kind ? second : negate_saturate(first);
            end else begin : g_copy
                assign message_second[20*value +: 20] = kind ? second : first;
            end
        end
    endgenerate

    // =======================================================================
    // Running sum and update order
    // =======================================================================

    reg  [5:0] message_atom_first;
    reg  [5:0] message_atom_second;
    reg        message_atom_last;
    reg  [5:0] commit_first;
    reg  [5:0] commit_second;
    reg        commit_last;

    wire message_start = frame_run && c_valid && (phase == 3'd0);
    wire result_start  = result_message && result_first;

    always @(posedge clk) begin
        if (message_start) begin
            message_atom_first  <= c_first;
            message_atom_second <= c_second;
            message_atom_last   <= c_last;
        end

        if (result_start) begin
            commit_first  <= message_atom_first;
            commit_second <= message_atom_second;
            commit_last   <= message_atom_last;
        end
    end

    reg        flush_event;
    reg        commit_event;
    reg        final_event;
    reg        have_previous;
    reg        flushed;
    reg  [5:0] previous_first;

    wire flush_push = flush_event && have_previous && (commit_first != previous_first);

    always @(posedge clk) begin
        if (!tile_rst_n) begin
            flush_event   <= 1'b0;
            commit_event  <= 1'b0;
            final_event   <= 1'b0;
            have_previous <= 1'b0;
            flushed       <= 1'b0;
        end else begin
            flush_event  <= result_start;
            commit_event <= result_message && result_last;
            final_event  <= commit_event && commit_last;

            if (flush_event)
                flushed <= flush_push;

            if (commit_event)
                have_previous <= 1'b1;
            else if (final_event)
                have_previous <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (commit_event)
            previous_first <= commit_first;
    end

    reg [179:0] running_sum;

    wire running_clk;

    mpt_clock_gate u_gate_running (
        .clk       (clk),
        .enable    (commit_event),
        .scan_en   (scan_en),
        .gated_clk (running_clk)
    );

    integer n;

    always @(posedge running_clk) begin
        for (n = 0; n < 9; n = n + 1) begin
            if (flushed || !have_previous)
                running_sum[20*n +: 20] <= message_first[20*n +: 20];
            else
                running_sum[20*n +: 20] <= saturate_sum({running_sum[20*n+19], running_sum[20*n +: 20]}
                                                      + {message_first[20*n+19], message_first[20*n +: 20]});
        end
    end

    // =======================================================================
    // Update queue
    // =======================================================================

    // An edge pushes at most twice, 4 and I + 3 cycles after its messages
    // start, so no I cycles in a row hold more than two pushes (the final
    // flush takes the place of the next edge's flush). With I of 4 or more
    // and the column path granting the pair's tiles alternately, at most two
    // entries are queued, and the third covers a grant that waits two
    // cycles. An interval of 3 gets a fourth entry, and it stays in bounds
    // only for an edge list sorted by first atom.
    wire         push      = flush_push || commit_event || final_event;
    wire [185:0] push_data = commit_event ? {commit_second, message_second}
                                          : {previous_first, running_sum};
    wire         queue_empty;
    wire [185:0] head_data;

    mpt_tile_update_fifo #(
        .DEPTH (QUEUE_DEPTH),
        .WIDTH (186)
    ) u_update_fifo (
        .clk        (clk),
        .rst_n      (tile_rst_n),
        .scan_en    (scan_en),
        .push       (push),
        .push_data  (push_data),
        .pop        (upd_valid && upd_ready),
        .head_valid (upd_valid),
        .head_data  (head_data),
        .empty      (queue_empty)
    );

    assign upd_atom = head_data[185:180];
    assign upd_sum  = head_data[179:0];

    // =======================================================================
    // Node update
    // =======================================================================

    wire         node_busy;
    wire [104:0] node_product;
    wire [161:0] node_rounded;

    genvar node_lane;
    generate
        for (node_lane = 0; node_lane < NODE_LANES; node_lane = node_lane + 1) begin : g_node_lane
            if (node_lane < 3) begin : g_product
                assign node_product[35*node_lane +: 35] = multiplier_product[40*(node_lane+2) +: 35];
            end
            assign node_rounded[27*node_lane +: 27] = multiplier_rounded[28*(node_lane+2) +: 27];
        end
    endgenerate

    mpt_tile_node u_node (
        .clk          (clk),
        .rst_n        (tile_rst_n),
        .scan_en      (scan_en),
        .nu_valid     (nu_valid),
        .nu_ready     (nu_ready),
        .nu_embedding (nu_embedding),
        .nu_atom      (nu_atom),
        .nu_sum       (nu_sum),
        .nu_tensor    (nu_tensor),
        .lane_enable  (node_enable),
        .lane_round   (node_round),
        .lane_a       (node_a),
        .lane_b       (node_b),
        .lane_product (node_product),
        .lane_rounded (node_rounded),
        .res_valid    (res_valid),
        .res_atom     (res_atom),
        .res_tensor   (res_tensor),
        .busy         (node_busy)
    );

    // =======================================================================
    // Busy
    // =======================================================================

    reg busy_reg;

    always @(posedge clk) begin
        if (!tile_rst_n)
            busy_reg <= 1'b0;
        else
            busy_reg <= op_valid || a_valid || b_valid || c_valid || frame_run
                     || (|filter_delay) || (|message_delay)
                     || flush_event || commit_event || final_event
                     || !queue_empty || node_busy || nu_valid;
    end

    assign busy = busy_reg;

endmodule
