// ---------------------------------------------------------------------------
// mpt_tile_node.v  Node update sequencer on the tile lanes
// ---------------------------------------------------------------------------

module mpt_tile_node (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           scan_en,

    input  wire           nu_valid,
    output wire           nu_ready,
    input  wire           nu_embedding,
    input  wire [5:0]     nu_atom,
    input  wire [179:0]   nu_sum,
    input  wire [143:0]   nu_tensor,

    output wire [5:0]     lane_enable,
    output wire [5:0]     lane_round,
    output wire [107:0]   lane_a,
    output wire [131:0]   lane_b,
    input  wire [104:0]   lane_product,
    input  wire [161:0]   lane_rounded,

    output wire           res_valid,
    output wire [5:0]     res_atom,
    output wire [143:0]   res_tensor,

    output wire           busy
);

    // =======================================================================
    // Constants
    // =======================================================================

    localparam [3:0] IDLE      = 4'd0;
    localparam [3:0] Y_ISSUE   = 4'd1;
    localparam [3:0] Y_WAIT    = 4'd2;
    localparam [3:0] SCALE     = 4'd3;
    localparam [3:0] P_ISSUE   = 4'd4;
    localparam [3:0] P_WAIT    = 4'd5;
    localparam [3:0] NORM_D    = 4'd6;
    localparam [3:0] NORM_E    = 4'd7;
    localparam [3:0] NORM_M    = 4'd8;
    localparam [3:0] NEWTON    = 4'd9;
    localparam [3:0] OUT_ISSUE = 4'd10;

    // Offset that makes the trace dividend positive, 3 * 2**29
    localparam [32:0] TRACE_OFFSET = 33'h060000000;

    // Reciprocal seed for i of 0 to 63
    function integer seed_value;
        input integer index;
        begin
            seed_value = (16777216 + 129 + 2 * index) / (2 * (129 + 2 * index));
        end
    endfunction

    function [15:0] saturate_16;
        input [34:0] value;
        begin
            if (!value[34] && (value[33:15] != 19'h00000))
                saturate_16 = 16'h7fff;
            else if (value[34] && (value[33:15] != 19'h7ffff))
                saturate_16 = 16'h8000;
            else
                saturate_16 = value[15:0];
        end
    endfunction

    // Radix-4 digit of a division by 3, quotient digit and remainder
    function [3:0] divide_digit;
        input [1:0] remainder;
        input [1:0] digit;
        reg   [3:0] partial;
        begin
            partial = {remainder, digit};
            if (partial >= 4'd9)
                divide_digit = {2'd3, partial[1:0] - 2'd1};
            else if (partial >= 4'd6)
                divide_digit = {2'd2, partial[1:0] - 2'd2};
            else if (partial >= 4'd3)
                divide_digit = {2'd1, partial[1:0] - 2'd3};
            else
                divide_digit = {2'd0, partial[1:0]};
        end
    endfunction

    // =======================================================================
    // Sequencer state
    // =======================================================================

    reg  [3:0] state;
    reg  [3:0] count;
    reg  [1:0] row;
    reg  [1:0] column;
    reg        ready_reg;
    reg        pending;
    reg        pending_embedding;

    wire take = nu_valid && ready_reg;

    // =======================================================================
    // Operand capture
    // =======================================================================

    // The sums and the tensor are registered as they arrive and the matrix
    // elements are formed on the way to the lanes. The embedding pass takes
    // the identity for X (v0 of 1.0) and drops the M X half of each sum, so
    // Y = M passes through the lanes exactly.
    reg [5:0]   atom;
    reg [5:0]   captured_atom;
    reg         embedding;
    reg [179:0] captured_sum;
    reg [143:0] captured_tensor;

    wire capture_clk;

    mpt_clock_gate u_gate_capture (
        .clk       (clk),
        .enable    (take),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always @(posedge capture_clk) begin
        captured_atom   <= nu_atom;
        captured_sum    <= nu_sum;
        captured_tensor <= nu_embedding ? 144'd4096 : nu_tensor;
    end

    // Element (row, column) of the matrix of nine values, each sign-extended
    // to 22 bits
    function [21:0] matrix_element;
        input [197:0] values;
        input [1:0]   element_row;
        input [1:0]   element_column;
        reg   [3:0]   first;
        reg   [3:0]   second;
        reg           negate;
        reg   [21:0]  third;
        reg   [21:0]  second_value;
        begin
            case ({element_row, element_column})
                4'b0000: begin first = 4'd0; second = 4'd4; negate = 1'b0; end
                4'b0001: begin first = 4'd5; second = 4'd1; negate = 1'b0; end
                4'b0010: begin first = 4'd6; second = 4'd2; negate = 1'b0; end
                4'b0100: begin first = 4'd5; second = 4'd1; negate = 1'b1; end
                4'b0101: begin first = 4'd0; second = 4'd7; negate = 1'b0; end
                4'b0110: begin first = 4'd8; second = 4'd3; negate = 1'b0; end
                4'b1000: begin first = 4'd6; second = 4'd2; negate = 1'b1; end
                4'b1001: begin first = 4'd8; second = 4'd3; negate = 1'b1; end
                default: begin first = 4'd0; second = 4'd4; negate = 1'b1; end
            endcase
            third          = ({element_row, element_column} == 4'b1010) ? values[22*7 +: 22] : 22'd0;
            second_value   = values[22*second +: 22] ^ {22{negate}};
            matrix_element = values[22*first +: 22] + second_value + {21'd0, negate} - third;
        end
    endfunction

    wire [197:0] sum_values;
    wire [197:0] tensor_values;

    genvar value_index;
    generate
        for (value_index = 0; value_index < 9; value_index = value_index + 1) begin : g_value
            wire [19:0] sum_value    = captured_sum[20*value_index +: 20];
            wire [15:0] tensor_value = captured_tensor[16*value_index +: 16];

            assign sum_values[22*value_index +: 22]    = {{2{sum_value[19]}}, sum_value};
            assign tensor_values[22*value_index +: 22] = {{6{tensor_value[15]}}, tensor_value};
        end
    endgenerate

    // =======================================================================
    // Per-atom registers
    // =======================================================================

    // Every Y element is a sum of six products of at most 9 * 2**22, so Y
    // fits 30 bits, k is at most 13 and D stays below 2**62.
    wire [29:0] y_matrix [0:8];
    reg  [3:0]  shift_k;
    reg  [35:0] norm_p;
    reg  [61:0] norm_d;
    reg  [5:0]  norm_e;
    reg  [15:0] norm_m;
    reg  [16:0] reciprocal;
    reg  [5:0]  round_shift;
    reg  [34:0] sticky_mask;
    reg  [29:0] quotient;
    reg         w0_ready;
    wire [29:0] w0_value;

    // =======================================================================
    // Lane operands
    // =======================================================================

    // Y uses lanes 0 to 5, the squares and the outputs lanes 0 to 2 and the
    // Newton steps lane 0. For Y, lane k of 0 to 2 takes X[row][k] and
    // M[k][column], and lane 3 + k takes X[k][column] and M[row][k].
    wire [17:0] x_row    [0:2];
    wire [21:0] m_column [0:2];
    wire [17:0] x_column [0:2];
    wire [21:0] m_row    [0:2];

    genvar operand_lane;
    generate
        for (operand_lane = 0; operand_lane < 3; operand_lane = operand_lane + 1) begin : g_operand
            wire [21:0] x_row_full    = matrix_element(tensor_values, row, operand_lane);
            wire [21:0] x_column_full = matrix_element(tensor_values, operand_lane, column);

            // X elements fit 18 bits.
            wire unused_bits = ^{x_row_full[21:18], x_column_full[21:18]};

            assign x_row[operand_lane]    = x_row_full[17:0];
            assign x_column[operand_lane] = x_column_full[17:0];
            assign m_column[operand_lane] = matrix_element(sum_values, operand_lane, column);
            assign m_row[operand_lane]    = matrix_element(sum_values, row, operand_lane);
        end
    endgenerate

    // Newton operands come straight from the lane 0 product.
    wire [18:0] newton_c = 19'h20000 - lane_product[33:15];
    wire [16:0] newton_y = lane_product[32:16];
    wire [16:0] seed;

    reg  [5:0]   issue_enable;
    reg  [5:0]   issue_round;
    reg  [107:0] issue_a;
    reg  [131:0] issue_b;
    reg          issue_y;
    reg          issue_p;
    reg          issue_out;

    wire [17:0] scaled [0:2];

    integer lane;

    always @(*) begin
        lane         = 0;
        issue_enable = 6'd0;
        issue_round  = 6'd0;
        issue_a      = 108'd0;
        issue_b      = 132'd0;
        issue_y      = 1'b0;
        issue_p      = 1'b0;
        issue_out    = 1'b0;

        case (state)
            Y_ISSUE: begin
                issue_y      = 1'b1;
                issue_enable = embedding ? 6'b000111 : 6'b111111;
                issue_round  = 6'b111111;
                for (lane = 0; lane < 3; lane = lane + 1) begin
                    issue_a[18*lane +: 18]     = x_row[lane];
                    issue_b[22*lane +: 22]     = m_column[lane];
                    issue_a[18*(lane+3) +: 18] = x_column[lane];
                    issue_b[22*(lane+3) +: 22] = m_row[lane];
                end
            end

            P_ISSUE: begin
                issue_p      = 1'b1;
                issue_enable = 6'b000111;
                for (lane = 0; lane < 3; lane = lane + 1) begin
                    issue_a[18*lane +: 18] = scaled[lane];
                    issue_b[22*lane +: 22] = {{4{scaled[lane][17]}}, scaled[lane]};
                end
            end

            NEWTON: begin
                if (count == 4'd0 || count == 4'd6) begin
                    issue_enable  = 6'b000001;
                    issue_a[17:0] = {1'b0, (count == 4'd0) ? seed : newton_y};
                    issue_b[21:0] = {6'd0, norm_m};
                end else if (count == 4'd3 || count == 4'd9) begin
                    issue_enable  = 6'b000001;
                    issue_a[17:0] = {1'b0, reciprocal};
                    issue_b[21:0] = {{3{newton_c[18]}}, newton_c};
                end
            end

            OUT_ISSUE: begin
                issue_out    = 1'b1;
                issue_enable = 6'b000111;
                for (lane = 0; lane < 3; lane = lane + 1) begin
                    issue_a[18*lane +: 18] = scaled[lane];
                    issue_b[22*lane +: 22] = {5'd0, reciprocal};
                end
            end

            default: ;
        endcase
    end

    // Squares read Y slots lane, lane + 3 and lane + 6 in turn. Outputs
    // read w0, w3, w6 (lane 0), w1, w4, w7 (lane 1) and w2, w5, w8 (lane 2)
    // from the slots the split left them in. Both are shifted down by k.
    genvar scale_lane;
    generate
        for (scale_lane = 0; scale_lane < 3; scale_lane = scale_lane + 1) begin : g_scale
            wire [1:0]  pick_y   = count[1:0];
            wire [1:0]  pick_w   = (scale_lane == 0) ? count[1:0]
                                 : (count == 4'd1) ? 2'd2 : (count == 4'd2) ? 2'd1 : 2'd0;
            wire [1:0]  pick     = (state == P_ISSUE) ? pick_y : pick_w;
            wire [29:0] first    = (scale_lane == 0 && state == OUT_ISSUE) ? w0_value : y_matrix[scale_lane];
            wire [29:0] second   = y_matrix[scale_lane+3];
            wire [29:0] third    = y_matrix[scale_lane+6];
            wire [29:0] source   = (pick == 2'd0) ? first : (pick == 2'd1) ? second : third;
            wire [29:0] shifted  = $signed(source) >>> shift_k;

            // Scaled values fit 18 bits, as the block scale guarantees.
            wire unused_bits = ^shifted[29:18];

            assign scaled[scale_lane] = shifted[17:0];
        end
    endgenerate

    assign lane_enable = issue_enable;
    assign lane_round  = issue_round;
    assign lane_a      = issue_a;
    assign lane_b      = issue_b;

    // =======================================================================
    // Result timing
    // =======================================================================

    // Products leave the lanes three cycles after issue.
    reg [2:0] y_delay;
    reg [2:0] p_delay;
    reg [2:0] out_delay;
    reg [3:0] index_delay [0:2];

    always @(posedge clk) begin
        if (!rst_n) begin
            y_delay   <= 3'd0;
            p_delay   <= 3'd0;
            out_delay <= 3'd0;
        end else begin
            y_delay   <= {y_delay[1:0], issue_y};
            p_delay   <= {p_delay[1:0], issue_p};
            out_delay <= {out_delay[1:0], issue_out};
        end
    end

    always @(posedge clk) begin
        index_delay[0] <= count;
        index_delay[1] <= index_delay[0];
        index_delay[2] <= index_delay[1];
    end

    wire       result_y     = y_delay[2];
    wire       result_p     = p_delay[2];
    wire       result_out   = out_delay[2];
    wire [3:0] result_index = index_delay[2];

    // =======================================================================
    // Sum tree
    // =======================================================================

    // A Y element adds six rounded products. P adds three raw squares a
    // cycle to its running value.
    wire [35:0] tree_input [0:5];

    genvar input_lane;
    generate
        for (input_lane = 0; input_lane < 6; input_lane = input_lane + 1) begin : g_tree_input
            wire [26:0] rounded     = lane_rounded[27*input_lane +: 27];
            wire [35:0] rounded_y   = {{9{rounded[26]}}, rounded};

            if (input_lane < 3) begin : g_shared
                assign tree_input[input_lane] = result_y ? rounded_y : {1'b0, lane_product[35*input_lane +: 35]};
            end else if (input_lane == 3) begin : g_running
                assign tree_input[input_lane] = result_y ? (embedding ? 36'd0 : rounded_y)
                                              : (result_index == 4'd0) ? 36'd0 : norm_p;
            end else begin : g_y_only
                assign tree_input[input_lane] = (result_y && !embedding) ? rounded_y : 36'd0;
            end
        end
    endgenerate

    wire [35:0] tree_total = tree_input[0] + tree_input[1] + tree_input[2]
                           + tree_input[3] + tree_input[4] + tree_input[5];

    wire norm_p_clk;

    mpt_clock_gate u_gate_norm_p (
        .clk       (clk),
        .enable    (result_p),
        .scan_en   (scan_en),
        .gated_clk (norm_p_clk)
    );

    always @(posedge norm_p_clk) begin
        norm_p <= tree_total;
    end

    // =======================================================================
    // Y matrix
    // =======================================================================

    // After the squares are issued the split values replace the Y elements
    // that no later step reads. w0 stays in the divider's quotient.
    wire [29:0] split_value;
    wire        split_write_slot [0:8];

    genvar y_element;
    generate
        for (y_element = 0; y_element < 9; y_element = y_element + 1) begin : g_y
            wire load_product = result_y && (result_index == y_element);
            wire load_split   = split_write_slot[y_element];
            wire y_clk;

            mpt_clock_gate u_gate (
                .clk       (clk),
                .enable    (load_product || load_split),
                .scan_en   (scan_en),
                .gated_clk (y_clk)
            );

            reg [29:0] value;

            always @(posedge y_clk) begin
                if (load_split)
                    value <= split_value;
                else
                    value <= tree_total[29:0];
            end

            assign y_matrix[y_element] = value;
        end
    endgenerate

    // =======================================================================
    // Block scale
    // =======================================================================

    // One's complement of negative elements, so that the leading one gives
    // the bits that Y >> k must drop.
    reg [29:0] magnitude;
    reg [4:0]  length;
    integer    element;
    integer    bit_index;

    always @(*) begin
        magnitude = 30'd0;
        for (element = 0; element < 9; element = element + 1)
            magnitude = magnitude | (y_matrix[element] ^ {30{y_matrix[element][29]}});
        length = 5'd0;
        for (bit_index = 0; bit_index < 30; bit_index = bit_index + 1)
            if (magnitude[bit_index])
                length = bit_index[4:0] + 5'd1;
    end

    // A length above 16 has bit 4 set, so k = length - 16 is its low bits.
    always @(posedge clk) begin
        if (state == SCALE)
            shift_k <= (length > 5'd16) ? length[3:0] : 4'd0;
    end

    // =======================================================================
    // Split
    // =======================================================================

    // One adder forms the trace and the six sums and differences in turn.
    // Steps 0 to 2 give tr + 1 + 3 * 2**29 for the divider, steps 3 to 8
    // the halved values and steps 9 and 10 w4 and w7 once w0 is known.
    reg  [3:0]  split_step;
    reg         split_run;
    reg  [32:0] split_sum;
    reg  [3:0]  split_target;
    reg         split_halve;
    reg         split_write;

    reg  [32:0] split_a;
    reg  [32:0] split_b;
    reg         split_carry;

    wire [32:0] y_xx = {{3{y_matrix[0][29]}}, y_matrix[0]};
    wire [32:0] y_xy = {{3{y_matrix[1][29]}}, y_matrix[1]};
    wire [32:0] y_xz = {{3{y_matrix[2][29]}}, y_matrix[2]};
    wire [32:0] y_yx = {{3{y_matrix[3][29]}}, y_matrix[3]};
    wire [32:0] y_yy = {{3{y_matrix[4][29]}}, y_matrix[4]};
    wire [32:0] y_yz = {{3{y_matrix[5][29]}}, y_matrix[5]};
    wire [32:0] y_zx = {{3{y_matrix[6][29]}}, y_matrix[6]};
    wire [32:0] y_zy = {{3{y_matrix[7][29]}}, y_matrix[7]};
    wire [32:0] y_zz = {{3{y_matrix[8][29]}}, y_matrix[8]};
    wire [32:0] w_0  = {{3{w0_value[29]}}, w0_value};

    always @(*) begin
        split_a     = 33'd0;
        split_b     = 33'd0;
        split_carry = 1'b0;
        case (split_step)
            4'd0: begin
                split_a     = y_xx;
                split_b     = y_yy;
                split_carry = 1'b1;
            end
            4'd1: begin
                split_a = split_sum;
                split_b = y_zz;
            end
            4'd2: begin
                split_a = split_sum;
                split_b = TRACE_OFFSET;
            end
            4'd3, 4'd4: begin
                split_a = y_xy;
                split_b = y_yx;
            end
            4'd5, 4'd6: begin
                split_a = y_xz;
                split_b = y_zx;
            end
            4'd7, 4'd8: begin
                split_a = y_yz;
                split_b = y_zy;
            end
            4'd9: begin
                split_a = y_xx;
                split_b = w_0;
            end
            default: begin
                split_a = y_yy;
                split_b = w_0;
            end
        endcase

        // Steps 3, 5 and 7 subtract, and so do 9 and 10.
        if ((split_step >= 4'd3 && split_step[0]) || split_step >= 4'd9) begin
            split_b     = ~split_b;
            split_carry = 1'b1;
        end
    end

    wire [32:0] split_result = split_a + split_b + {32'd0, split_carry};

    // Steps 9 and 10 wait for the divider.
    wire split_hold = (split_step == 4'd9) && !w0_ready;
    wire split_clk;

    mpt_clock_gate u_gate_split (
        .clk       (clk),
        .enable    (split_run && !split_hold),
        .scan_en   (scan_en),
        .gated_clk (split_clk)
    );

    always @(posedge split_clk) begin
        split_sum    <= split_result;
        split_target <= split_step;
        split_halve  <= (split_step >= 4'd3) && (split_step <= 4'd8);
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            split_run   <= 1'b0;
            split_step  <= 4'd0;
            split_write <= 1'b0;
        end else begin
            split_write <= split_run && !split_hold && (split_step >= 4'd3);
            if (state == SCALE) begin
                split_run  <= 1'b1;
                split_step <= 4'd0;
            end else if (split_run && !split_hold) begin
                split_step <= split_step + 4'd1;
                if (split_step == 4'd10)
                    split_run <= 1'b0;
            end
        end
    end

    // rne(d, 1) adds the LSB of d / 2 when d is odd.
    assign split_value = split_halve ? split_sum[30:1] + {29'd0, split_sum[1] & split_sum[0]}
                                     : split_sum[29:0];

    // =======================================================================
    // Division by three
    // =======================================================================

    reg  [31:0] dividend;
    reg  [1:0]  remainder;
    reg  [1:0]  divide_count;
    reg         divide_run;

    reg  [7:0]  quotient_byte;
    reg  [1:0]  remainder_next;
    reg  [3:0]  digit_result;
    integer     digit;

    always @(*) begin
        remainder_next = remainder;
        quotient_byte  = 8'd0;
        for (digit = 0; digit < 4; digit = digit + 1) begin
            digit_result   = divide_digit(remainder_next, dividend[31-2*digit -: 2]);
            quotient_byte  = {quotient_byte[5:0], digit_result[3:2]};
            remainder_next = digit_result[1:0];
        end
    end

    wire divide_load = split_run && (split_step == 4'd2);
    wire divide_clk;

    mpt_clock_gate u_gate_divide (
        .clk       (clk),
        .enable    (divide_load || divide_run),
        .scan_en   (scan_en),
        .gated_clk (divide_clk)
    );

    always @(posedge divide_clk) begin
        if (divide_load) begin
            dividend  <= split_result[31:0];
            quotient  <= 30'd0;
            remainder <= 2'd0;
        end else begin
            dividend  <= {dividend[23:0], 8'd0};
            quotient  <= {quotient[21:0], quotient_byte};
            remainder <= remainder_next;
        end
    end

    reg divide_done;

    always @(posedge clk) begin
        if (!rst_n) begin
            divide_run   <= 1'b0;
            divide_done  <= 1'b0;
            divide_count <= 2'd0;
            w0_ready     <= 1'b0;
        end else begin
            divide_done <= divide_run && (divide_count == 2'd3);

            if (divide_load) begin
                divide_run   <= 1'b1;
                divide_count <= 2'd0;
                w0_ready     <= 1'b0;
            end else if (divide_run) begin
                divide_count <= divide_count + 2'd1;
                if (divide_count == 2'd3)
                    divide_run <= 1'b0;
            end else if (divide_done) begin
                w0_ready <= 1'b1;
            end
        end
    end

    // =======================================================================
    // Split values
    // =======================================================================

    // Slots of w1 to w8 in the Y registers. Each replaces an element that
    // its step and every later step no longer read, and sits in the lane
    // (slot mod 3) that issues it.
    function [3:0] split_slot;
        input [3:0] step;
        begin
            case (step)
                4'd3:    split_slot = 4'd1;
                4'd4:    split_slot = 4'd8;
                4'd5:    split_slot = 4'd2;
                4'd6:    split_slot = 4'd6;
                4'd7:    split_slot = 4'd3;
                4'd8:    split_slot = 4'd5;
                4'd9:    split_slot = 4'd7;
                default: split_slot = 4'd4;
            endcase
        end
    endfunction

    genvar slot;
    generate
        for (slot = 0; slot < 9; slot = slot + 1) begin : g_slot
            assign split_write_slot[slot] = split_write && (split_slot(split_target) == slot);
        end
    endgenerate

    // The quotient lies below 2**30, so removing the offset of 2**29 flips
    // bit 29.
    assign w0_value = quotient ^ 30'h20000000;

    // =======================================================================
    // Norm
    // =======================================================================

    wire norm_clk;

    mpt_clock_gate u_gate_norm (
        .clk       (clk),
        .enable    (state == NORM_D || state == NORM_E || state == NORM_M),
        .scan_en   (scan_en),
        .gated_clk (norm_clk)
    );

    reg [5:0] leading_one;
    integer   d_index;

    always @(*) begin
        leading_one = 6'd0;
        for (d_index = 0; d_index < 62; d_index = d_index + 1)
            if (norm_d[d_index])
                leading_one = d_index[5:0];
    end

    // m = D >> (e - 15) and s - 1 = e - 9 - k, clamped where the product
    // falls below half an output LSB.
    wire [61:0] d_shifted  = norm_d >> (norm_e - 6'd15);
    wire [15:0] d_leading  = d_shifted[15:0];
    wire [5:0]  shift_less = norm_e - 6'd9 - {2'd0, shift_k};
    wire [5:0]  shift_used = (shift_less > 6'd35) ? 6'd35 : shift_less;

    always @(posedge norm_clk) begin
        case (state)
            NORM_D: begin
                norm_d <= ({26'd0, norm_p} << {shift_k, 1'b0}) + 62'h1000000;
            end
            NORM_E: begin
                norm_e <= leading_one;
            end
            default: begin
                norm_m      <= d_leading;
                round_shift <= shift_used;
                sticky_mask <= ~({35{1'b1}} << shift_used);
            end
        endcase
    end

    // =======================================================================
    // Reciprocal
    // =======================================================================

    wire [16:0] seed_table [0:63];

    genvar seed_index;
    generate
        for (seed_index = 0; seed_index < 64; seed_index = seed_index + 1) begin : g_seed
            localparam integer VALUE = seed_value(seed_index);
            assign seed_table[seed_index] = VALUE[16:0];
        end
    endgenerate

    assign seed = seed_table[norm_m[14:9]];

    // Newton steps run on lane 0 with products at counts 0, 3, 6 and 9.
    wire reciprocal_load = (state == NEWTON) && (count == 4'd0 || count == 4'd6 || count == 4'd12);
    wire reciprocal_clk;

    mpt_clock_gate u_gate_reciprocal (
        .clk       (clk),
        .enable    (reciprocal_load),
        .scan_en   (scan_en),
        .gated_clk (reciprocal_clk)
    );

    always @(posedge reciprocal_clk) begin
        reciprocal <= (count == 4'd0) ? seed : newton_y;
    end

    // =======================================================================
    // Output rounding
    // =======================================================================

    // rne with a shift of s = e - 8 - k. Stage one aligns the half bit to
    // bit 0 and gathers the sticky bits, stage two rounds and saturates.
    reg  [34:0] aligned [0:2];
    reg  [2:0]  sticky;
    reg  [3:0]  output_index;
    reg         output_stage;
    reg         result_valid_reg;
    reg  [5:0]  result_atom;

    wire [15:0] result_value [0:8];

    wire align_clk;

    mpt_clock_gate u_gate_align (
        .clk       (clk),
        .enable    (result_out),
        .scan_en   (scan_en),
        .gated_clk (align_clk)
    );

    integer out_lane;

    always @(posedge align_clk) begin
        for (out_lane = 0; out_lane < 3; out_lane = out_lane + 1) begin
            aligned[out_lane] <= $signed(lane_product[35*out_lane +: 35]) >>> round_shift;
            sticky[out_lane]  <= |(lane_product[35*out_lane +: 35] & sticky_mask);
        end
        output_index <= result_index;
    end

    always @(posedge clk) begin
        if (!rst_n)
            output_stage <= 1'b0;
        else
            output_stage <= result_out;
    end

    genvar result_lane;
    genvar result_row;
    generate
        for (result_row = 0; result_row < 3; result_row = result_row + 1) begin : g_result_row
            for (result_lane = 0; result_lane < 3; result_lane = result_lane + 1) begin : g_result_lane
                wire [34:0] quotient_value = $signed(aligned[result_lane]) >>> 1;
                wire        round_up       = aligned[result_lane][0] && (sticky[result_lane] || quotient_value[0]);
                wire [34:0] rounded_value  = quotient_value + {34'd0, round_up};
                wire        result_clk;

                mpt_clock_gate u_gate (
                    .clk       (clk),
                    .enable    (output_stage && (output_index == result_row)),
                    .scan_en   (scan_en),
                    .gated_clk (result_clk)
                );

                reg [15:0] value;

                always @(posedge result_clk) begin
                    value <= saturate_16(rounded_value);
                end

                assign result_value[3*result_row + result_lane] = value;
            end
        end
    endgenerate

    wire result_last = output_stage && (output_index == 4'd2);

    always @(posedge clk) begin
        if (!rst_n)
            result_valid_reg <= 1'b0;
        else
            result_valid_reg <= result_last;
    end

    always @(posedge clk) begin
        if (state == OUT_ISSUE && count == 4'd0)
            result_atom <= atom;
    end

    assign res_valid  = result_valid_reg;
    assign res_atom   = result_atom;
    assign res_tensor = {result_value[8], result_value[7], result_value[6],
                         result_value[5], result_value[4], result_value[3],
                         result_value[2], result_value[1], result_value[0]};

    // =======================================================================
    // Sequencer
    // =======================================================================

    // The next atom's operands are taken once the current atom no longer
    // reads them and wait in the capture registers.
    reg [3:0] state_next;
    reg [3:0] count_next;
    reg       start;

    always @(*) begin
        state_next = state;
        count_next = count + 4'd1;
        start      = 1'b0;

        case (state)
            IDLE: begin
                count_next = 4'd0;
                start      = pending || take;
            end

            Y_ISSUE: begin
                if (count == 4'd8) begin
                    count_next = 4'd0;
                    state_next = Y_WAIT;
                end
            end

            Y_WAIT: begin
                if (count == 4'd2) begin
                    count_next = 4'd0;
                    state_next = SCALE;
                end
            end

            SCALE: begin
                count_next = 4'd0;
                state_next = P_ISSUE;
            end

            P_ISSUE: begin
                if (count == 4'd2) begin
                    count_next = 4'd0;
                    state_next = P_WAIT;
                end
            end

            P_WAIT: begin
                if (count == 4'd2) begin
                    count_next = 4'd0;
                    state_next = NORM_D;
                end
            end

            NORM_D: begin
                state_next = NORM_E;
            end

            NORM_E: begin
                state_next = NORM_M;
            end

            NORM_M: begin
                count_next = 4'd0;
                state_next = NEWTON;
            end

            NEWTON: begin
                if (count == 4'd12) begin
                    count_next = 4'd0;
                    state_next = OUT_ISSUE;
                end
            end

            // The next atom's products may follow the last output product
            // at once, since rounding runs on in its own pipeline.
            OUT_ISSUE: begin
                if (count == 4'd2) begin
                    count_next = 4'd0;
                    start      = pending || take;
                    state_next = IDLE;
                end
            end

            default: begin
                state_next = IDLE;
            end
        endcase

        if (start) begin
            count_next = 4'd0;
            state_next = Y_ISSUE;
        end
    end

    wire operands_in_use = (state_next == Y_ISSUE);
    wire pending_next    = (pending || take) && !start;

    always @(posedge clk) begin
        if (!rst_n) begin
            state     <= IDLE;
            count     <= 4'd0;
            row       <= 2'd0;
            column    <= 2'd0;
            ready_reg <= 1'b0;
            pending   <= 1'b0;
        end else begin
            state     <= state_next;
            count     <= count_next;
            pending   <= pending_next;
            ready_reg <= !pending_next && !operands_in_use;

            if (state_next != Y_ISSUE || state != Y_ISSUE) begin
                row    <= 2'd0;
                column <= 2'd0;
            end else if (column == 2'd2) begin
                row    <= row + 2'd1;
                column <= 2'd0;
            end else begin
                column <= column + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (take)
            pending_embedding <= nu_embedding;
        if (start) begin
            atom      <= pending ? captured_atom : nu_atom;
            embedding <= pending ? pending_embedding : nu_embedding;
        end
    end

    wire unused_bits = ^d_shifted[61:16];

    assign nu_ready = ready_reg;
    assign busy     = (state != IDLE) || pending || (|out_delay) || output_stage || result_valid_reg
                   || split_run || divide_run || divide_done;

endmodule
