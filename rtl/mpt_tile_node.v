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
    localparam [3:0] Y_LOAD    = 4'd1;
    localparam [3:0] Y_ISSUE   = 4'd2;
    localparam [3:0] Y_WAIT    = 4'd3;
    localparam [3:0] SCALE     = 4'd4;
    localparam [3:0] P_ISSUE   = 4'd5;
    localparam [3:0] P_WAIT    = 4'd6;
    localparam [3:0] NORM_D    = 4'd7;
    localparam [3:0] NORM_E    = 4'd8;
    localparam [3:0] NORM_M    = 4'd9;
    localparam [3:0] NEWTON    = 4'd10;
    localparam [3:0] OUT_ISSUE = 4'd11;
    localparam [3:0] OUT_WAIT  = 4'd12;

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

    // Matrix elements are formed on capture, element 3p + q for row p and
    // column q. X needs 18 bits and M 22 because T_zz adds three values.
    reg [5:0]  atom;
    reg [5:0]  captured_atom;
    reg [21:0] sum_matrix [0:8];
    reg [17:0] tensor_matrix [0:8];

    wire [19:0] s0 = nu_sum[19:0];
    wire [19:0] s1 = nu_sum[39:20];
    wire [19:0] s2 = nu_sum[59:40];
    wire [19:0] s3 = nu_sum[79:60];
    wire [19:0] s4 = nu_sum[99:80];
    wire [19:0] s5 = nu_sum[119:100];
    wire [19:0] s6 = nu_sum[139:120];
    wire [19:0] s7 = nu_sum[159:140];
    wire [19:0] s8 = nu_sum[179:160];

    wire [15:0] v0 = nu_tensor[15:0];
    wire [15:0] v1 = nu_tensor[31:16];
    wire [15:0] v2 = nu_tensor[47:32];
    wire [15:0] v3 = nu_tensor[63:48];
    wire [15:0] v4 = nu_tensor[79:64];
    wire [15:0] v5 = nu_tensor[95:80];
    wire [15:0] v6 = nu_tensor[111:96];
    wire [15:0] v7 = nu_tensor[127:112];
    wire [15:0] v8 = nu_tensor[143:128];

    wire capture_clk;
    wire tensor_clk;

    mpt_clock_gate u_gate_capture (
        .clk       (clk),
        .enable    (take),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    mpt_clock_gate u_gate_tensor (
        .clk       (clk),
        .enable    (take && !nu_embedding),
        .scan_en   (scan_en),
        .gated_clk (tensor_clk)
    );

    always @(posedge capture_clk) begin
        captured_atom <= nu_atom;
        sum_matrix[0] <= {{2{s0[19]}}, s0} + {{2{s4[19]}}, s4};
        sum_matrix[1] <= {{2{s5[19]}}, s5} + {{2{s1[19]}}, s1};
        sum_matrix[2] <= {{2{s6[19]}}, s6} + {{2{s2[19]}}, s2};
        sum_matrix[3] <= {{2{s5[19]}}, s5} - {{2{s1[19]}}, s1};
        sum_matrix[4] <= {{2{s0[19]}}, s0} + {{2{s7[19]}}, s7};
        sum_matrix[5] <= {{2{s8[19]}}, s8} + {{2{s3[19]}}, s3};
        sum_matrix[6] <= {{2{s6[19]}}, s6} - {{2{s2[19]}}, s2};
        sum_matrix[7] <= {{2{s8[19]}}, s8} - {{2{s3[19]}}, s3};
        sum_matrix[8] <= {{2{s0[19]}}, s0} - {{2{s4[19]}}, s4} - {{2{s7[19]}}, s7};
    end

    always @(posedge tensor_clk) begin
        tensor_matrix[0] <= {{2{v0[15]}}, v0} + {{2{v4[15]}}, v4};
        tensor_matrix[1] <= {{2{v5[15]}}, v5} + {{2{v1[15]}}, v1};
        tensor_matrix[2] <= {{2{v6[15]}}, v6} + {{2{v2[15]}}, v2};
        tensor_matrix[3] <= {{2{v5[15]}}, v5} - {{2{v1[15]}}, v1};
        tensor_matrix[4] <= {{2{v0[15]}}, v0} + {{2{v7[15]}}, v7};
        tensor_matrix[5] <= {{2{v8[15]}}, v8} + {{2{v3[15]}}, v3};
        tensor_matrix[6] <= {{2{v6[15]}}, v6} - {{2{v2[15]}}, v2};
        tensor_matrix[7] <= {{2{v8[15]}}, v8} - {{2{v3[15]}}, v3};
        tensor_matrix[8] <= {{2{v0[15]}}, v0} - {{2{v4[15]}}, v4} - {{2{v7[15]}}, v7};
    end

    // =======================================================================
    // Per-atom registers
    // =======================================================================

    // Every Y element is a sum of six products of at most 9 * 2**22, so Y
    // fits 30 bits, k is at most 13 and D stays below 2**62.
    wire [29:0] y_matrix [0:8];
    wire [29:0] w [0:8];
    reg  [3:0]  shift_k;
    reg  [35:0] norm_p;
    reg  [61:0] norm_d;
    reg  [5:0]  norm_e;
    reg  [15:0] norm_m;
    reg  [16:0] reciprocal;
    reg  [5:0]  round_shift;
    reg  [34:0] sticky_mask;

    // =======================================================================
    // Lane operands
    // =======================================================================

    // Y uses lanes 0 to 5, the squares and the outputs lanes 0 to 2 and the
    // Newton steps lane 0.
    wire [2:0] row_select    = {row == 2'd2, row == 2'd1, row == 2'd0};
    wire [2:0] column_select = {column == 2'd2, column == 2'd1, column == 2'd0};

    function [17:0] select_x;
        input [2:0]  select;
        input [17:0] first;
        input [17:0] second;
        input [17:0] third;
        begin
            select_x = ({18{select[0]}} & first) | ({18{select[1]}} & second) | ({18{select[2]}} & third);
        end
    endfunction

    function [21:0] select_m;
        input [2:0]  select;
        input [21:0] first;
        input [21:0] second;
        input [21:0] third;
        begin
            select_m = ({22{select[0]}} & first) | ({22{select[1]}} & second) | ({22{select[2]}} & third);
        end
    endfunction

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
                issue_enable = 6'b111111;
                issue_round  = 6'b111111;
                for (lane = 0; lane < 3; lane = lane + 1) begin
                    issue_a[18*lane +: 18] = select_x(row_select, tensor_matrix[lane], tensor_matrix[3+lane], tensor_matrix[6+lane]);
                    issue_b[22*lane +: 22] = select_m(column_select, sum_matrix[3*lane], sum_matrix[3*lane+1], sum_matrix[3*lane+2]);
                    issue_a[18*(lane+3) +: 18] = select_x(column_select, tensor_matrix[3*lane], tensor_matrix[3*lane+1], tensor_matrix[3*lane+2]);
                    issue_b[22*(lane+3) +: 22] = select_m(row_select, sum_matrix[lane], sum_matrix[3+lane], sum_matrix[6+lane]);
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

            default: begin
                issue_y = 1'b0;
            end
        endcase
    end

    // Squares take Y elements and outputs take w values, 3 * count + lane,
    // both shifted down by k.
    genvar scale_lane;
    generate
        for (scale_lane = 0; scale_lane < 3; scale_lane = scale_lane + 1) begin : g_scale
            wire [29:0] source_y = (count == 4'd0) ? y_matrix[scale_lane]
                                 : (count == 4'd1) ? y_matrix[3+scale_lane]
                                                   : y_matrix[6+scale_lane];
            wire [29:0] source_w = (count == 4'd0) ? w[scale_lane]
                                 : (count == 4'd1) ? w[3+scale_lane]
                                                   : w[6+scale_lane];
            wire [29:0] source   = (state == P_ISSUE) ? source_y : source_w;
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

    // Y elements add six rounded products, P adds three raw squares a cycle.
    wire [34:0] tree_input [0:5];

    genvar input_lane;
    generate
        for (input_lane = 0; input_lane < 6; input_lane = input_lane + 1) begin : g_tree_input
            wire [26:0] rounded = lane_rounded[27*input_lane +: 27];

            if (input_lane < 3) begin : g_shared
                assign tree_input[input_lane] = result_y ? {{8{rounded[26]}}, rounded}
                                                         : lane_product[35*input_lane +: 35];
            end else begin : g_y_only
                assign tree_input[input_lane] = result_y ? {{8{rounded[26]}}, rounded} : 35'd0;
            end
        end
    endgenerate

    reg  [35:0] pair [0:2];
    reg         tree_y;
    reg         tree_p;
    reg  [3:0]  tree_index;

    wire tree_clk;

    mpt_clock_gate u_gate_tree (
        .clk       (clk),
        .enable    (result_y || result_p),
        .scan_en   (scan_en),
        .gated_clk (tree_clk)
    );

    always @(posedge tree_clk) begin
        pair[0]    <= {tree_input[0][34], tree_input[0]} + {tree_input[1][34], tree_input[1]};
        pair[1]    <= {tree_input[2][34], tree_input[2]} + {tree_input[3][34], tree_input[3]};
        pair[2]    <= {tree_input[4][34], tree_input[4]} + {tree_input[5][34], tree_input[5]};
        tree_index <= result_index;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tree_y <= 1'b0;
            tree_p <= 1'b0;
        end else begin
            tree_y <= result_y;
            tree_p <= result_p;
        end
    end

    wire [35:0] tree_total = pair[0] + pair[1] + pair[2];

    // =======================================================================
    // Y matrix
    // =======================================================================

    genvar y_element;
    generate
        for (y_element = 0; y_element < 9; y_element = y_element + 1) begin : g_y
            wire load_product = tree_y && (tree_index == y_element);
            wire load_sum     = (state == Y_LOAD);
            wire y_clk;

            mpt_clock_gate u_gate (
                .clk       (clk),
                .enable    (load_product || load_sum),
                .scan_en   (scan_en),
                .gated_clk (y_clk)
            );

            reg [29:0] value;

            always @(posedge y_clk) begin
                if (load_sum)
                    value <= {{8{sum_matrix[y_element][21]}}, sum_matrix[y_element]};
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
    wire [32:0] w_0  = {{3{w[0][29]}}, w[0]};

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
    wire [29:0] split_value = split_halve ? split_sum[30:1] + {29'd0, split_sum[1] & split_sum[0]}
                                          : split_sum[29:0];

    // =======================================================================
    // Division by three
    // =======================================================================

    reg  [31:0] dividend;
    reg  [29:0] quotient;
    reg  [1:0]  remainder;
    reg  [1:0]  divide_count;
    reg         divide_run;
    reg         w0_ready;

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

    genvar w_index;
    generate
        for (w_index = 0; w_index < 9; w_index = w_index + 1) begin : g_w
            localparam [3:0] STEP = (w_index == 1) ? 4'd3 : (w_index == 5) ? 4'd4
                                  : (w_index == 2) ? 4'd5 : (w_index == 6) ? 4'd6
                                  : (w_index == 3) ? 4'd7 : (w_index == 8) ? 4'd8
                                  : (w_index == 4) ? 4'd9 : 4'd10;

            wire load;
            wire w_clk;

            if (w_index == 0) begin : g_quotient
                assign load = divide_done;
            end else begin : g_step
                assign load = split_write && (split_target == STEP);
            end

            mpt_clock_gate u_gate (
                .clk       (clk),
                .enable    (load),
                .scan_en   (scan_en),
                .gated_clk (w_clk)
            );

            reg [29:0] value;

            // The quotient lies below 2**30, so removing the offset of
            // 2**29 flips bit 29.
            always @(posedge w_clk) begin
                if (w_index == 0)
                    value <= quotient[29:0] ^ 30'h20000000;
                else
                    value <= split_value;
            end

            assign w[w_index] = value;
        end
    endgenerate

    // =======================================================================
    // Norm
    // =======================================================================

    wire norm_p_clk;
    wire norm_clk;

    mpt_clock_gate u_gate_norm_p (
        .clk       (clk),
        .enable    (tree_p),
        .scan_en   (scan_en),
        .gated_clk (norm_p_clk)
    );

    always @(posedge norm_p_clk) begin
        if (tree_index == 4'd0)
            norm_p <= tree_total;
        else
            norm_p <= norm_p + tree_total;
    end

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
        if (result_last)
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

            Y_LOAD: begin
                state_next = SCALE;
            end

            Y_ISSUE: begin
                if (count == 4'd8) begin
                    count_next = 4'd0;
                    state_next = Y_WAIT;
                end
            end

            Y_WAIT: begin
                if (count == 4'd3) begin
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
                if (count == 4'd3) begin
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

            OUT_ISSUE: begin
                if (count == 4'd2) begin
                    count_next = 4'd0;
                    state_next = OUT_WAIT;
                end
            end

            default: begin
                if (count == 4'd3) begin
                    count_next = 4'd0;
                    start      = pending;
                    state_next = IDLE;
                end
            end
        endcase

        if (start) begin
            count_next = 4'd0;
            state_next = (pending ? pending_embedding : nu_embedding) ? Y_LOAD : Y_ISSUE;
        end
    end

    wire operands_in_use = (state_next == Y_LOAD) || (state_next == Y_ISSUE);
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
        if (start)
            atom <= pending ? captured_atom : nu_atom;
    end

    wire unused_bits = ^d_shifted[61:16];

    assign nu_ready = ready_reg;
    assign busy     = (state != IDLE) || pending || result_valid_reg || split_run || divide_run || divide_done;

endmodule
