// ---------------------------------------------------------------------------
// mpt_geometry.v  Edge unit vector, distance, basis and tensor
// ---------------------------------------------------------------------------

// Edges must enter at least five cycles apart, and the displacement must
// be held until the next edge enters. Each multiplier serves the steps of
// an edge that fall in one window of five cycles, and every register is
// read within five cycles of its load, before the next edge replaces it.
// The outputs are valid only while out_valid is high.
module mpt_geometry (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         in_valid,
    input  wire [15:0]  in_dx,
    input  wire [15:0]  in_dy,
    input  wire [15:0]  in_dz,

    output reg          table_enable,
    output reg  [5:0]   table_address,
    input  wire [255:0] table_data,

    output reg          out_valid,
    output wire [127:0] out_basis,
    output wire [143:0] out_edge_tensor
);

    localparam integer GEOMETRY_LATENCY = 29;

    // =======================================================================
    // Edge age and clock gates
    // =======================================================================

    // age[k] is high k cycles after an edge entered.
    reg  [GEOMETRY_LATENCY-1:1] step;
    wire [GEOMETRY_LATENCY-1:0] age = {step, in_valid};

    always @(posedge clk) begin
        if (!rst_n) begin
            step      <= {(GEOMETRY_LATENCY-1){1'b0}};
            out_valid <= 1'b0;
        end else begin
            step      <= age[GEOMETRY_LATENCY-2:0];
            out_valid <= age[GEOMETRY_LATENCY-1];
        end
    end

    // Gates of the registers that load in a single cycle of the schedule
    localparam [28:0] LOAD_CYCLES = 29'b1_1111_1111_1011_0000_1000_1111_1000;

    // verilator lint_off UNUSEDSIGNAL
    wire [28:0] cycle_clock;
    // verilator lint_on UNUSEDSIGNAL

    genvar cycle;
    generate
        for (cycle = 0; cycle <= 28; cycle = cycle + 1) begin : g_cycle
            if (LOAD_CYCLES[cycle]) begin : g_gate
                mpt_clock_gate u_clock_gate (
                    .clk       (clk),
                    .enable    (age[cycle]),
                    .scan_en   (scan_en),
                    .gated_clk (cycle_clock[cycle])
                );
            end else begin : g_none
                assign cycle_clock[cycle] = 1'b0;
            end
        end
    endgenerate

    // Gates of the shared multipliers and their operands
    wire square_operand_clock;
    wire square_clock;
    wire first_operand_clock;
    wire first_clock;
    wire second_operand_clock;
    wire second_clock;
    wire unit_operand_clock;
    wire unit_clock;
    wire length_operand_clock;
    wire length_clock;
    wire cross_operand_clock;
    wire cross_clock;
    wire slope_clock;
    wire basis_clock;
    wire step_clock;
    wire table_clock;
    reg  beyond_20;

    mpt_clock_gate u_square_operand_gate (
        .clk       (clk),
        .enable    (age[0] | age[1] | age[2]),
        .scan_en   (scan_en),
        .gated_clk (square_operand_clock)
    );

    mpt_clock_gate u_square_gate (
        .clk       (clk),
        .enable    (age[1] | age[2] | age[3]),
        .scan_en   (scan_en),
        .gated_clk (square_clock)
    );

    mpt_clock_gate u_first_operand_gate (
        .clk       (clk),
        .enable    (age[7] | age[9] | age[11]),
        .scan_en   (scan_en),
        .gated_clk (first_operand_clock)
    );

    mpt_clock_gate u_first_gate (
        .clk       (clk),
        .enable    (age[8] | age[10] | age[12]),
        .scan_en   (scan_en),
        .gated_clk (first_clock)
    );

    mpt_clock_gate u_second_operand_gate (
        .clk       (clk),
        .enable    (age[13] | age[15]),
        .scan_en   (scan_en),
        .gated_clk (second_operand_clock)
    );

    mpt_clock_gate u_second_gate (
        .clk       (clk),
        .enable    (age[14] | age[16]),
        .scan_en   (scan_en),
        .gated_clk (second_clock)
    );

    mpt_clock_gate u_unit_operand_gate (
        .clk       (clk),
        .enable    (age[17] | age[18] | age[19]),
        .scan_en   (scan_en),
        .gated_clk (unit_operand_clock)
    );

    mpt_clock_gate u_unit_gate (
        .clk       (clk),
        .enable    (age[18] | age[19] | age[20]),
        .scan_en   (scan_en),
        .gated_clk (unit_clock)
    );

    mpt_clock_gate u_length_operand_gate (
        .clk       (clk),
        .enable    (age[17] | age[18] | age[19] | age[20] | age[21]),
        .scan_en   (scan_en),
        .gated_clk (length_operand_clock)
    );

    mpt_clock_gate u_length_gate (
        .clk       (clk),
        .enable    (age[18] | age[19] | age[20] | age[21] | age[22]),
        .scan_en   (scan_en),
        .gated_clk (length_clock)
    );

    mpt_clock_gate u_cross_operand_gate (
        .clk       (clk),
        .enable    (age[20] | age[21] | age[22] | age[24]),
        .scan_en   (scan_en),
        .gated_clk (cross_operand_clock)
    );

    mpt_clock_gate u_cross_gate (
        .clk       (clk),
        .enable    (age[21] | age[22] | age[23] | age[25]),
        .scan_en   (scan_en),
        .gated_clk (cross_clock)
    );

    mpt_clock_gate u_slope_gate (
        .clk       (clk),
        .enable    (age[22] | age[23] | age[24] | age[25]),
        .scan_en   (scan_en),
        .gated_clk (slope_clock)
    );

    mpt_clock_gate u_basis_gate (
        .clk       (clk),
        .enable    (age[23] | age[24] | age[25] | age[26]),
        .scan_en   (scan_en),
        .gated_clk (basis_clock)
    );

    mpt_clock_gate u_step_gate (
        .clk       (clk),
        .enable    (age[24] | age[25] | age[26] | age[27]),
        .scan_en   (scan_en),
        .gated_clk (step_clock)
    );

    // The table word is captured only for edges that read it.
    mpt_clock_gate u_table_gate (
        .clk       (clk),
        .enable    (age[22] & ~beyond_20),
        .scan_en   (scan_en),
        .gated_clk (table_clock)
    );

    // =======================================================================
    // Squared length
    // =======================================================================

    // One squarer takes x, y and z in turn and keeps the running sum in
    // carry-save form, so the length needs one final add.
    reg  [15:0] square_operand;
    wire [31:0] square_sum_next;
    wire [31:0] square_carry_next;
    reg  [31:0] square_sum;
    reg  [31:0] square_carry;
    wire [63:0] square_previous = age[1] ? 64'd0 : {square_carry, square_sum};

    always @(posedge square_operand_clock) begin
        if (age[0])
            square_operand <= in_dx;
        else if (age[1])
            square_operand <= in_dy;
        else
            square_operand <= in_dz;
    end

    mpt_geometry_multiplier #(
        .A_WIDTH  (16),
        .B_WIDTH  (16),
        .A_SIGNED (1),
        .B_SIGNED (1),
        .WIDTH    (32),
        .ADDENDS  (2)
    ) u_square (
        .a      (square_operand),
        .b      (square_operand),
        .addend (square_previous),
        .sum    (square_sum_next),
        .carry  (square_carry_next)
    );

    always @(posedge square_clock) begin
        square_sum   <= square_sum_next;
        square_carry <= square_carry_next;
    end

    reg [31:0] length_4;
    reg [47:0] displacement_3;

    always @(posedge cycle_clock[3]) begin
        displacement_3 <= {in_dz, in_dy, in_dx};
    end

    always @(posedge cycle_clock[4]) begin
        length_4 <= square_sum + square_carry;
    end

    // =======================================================================
    // Even normalization
    // =======================================================================

    // Zero length gives 15 pairs, which is harmless because every product
    // that uses the shift then has a zero factor.
    function [3:0] leading_zero_pairs;
        input [31:0] value;
        integer pair;
        begin
            leading_zero_pairs = 4'd15;
            for (pair = 0; pair < 16; pair = pair + 1) begin
                if (value[2*pair+1] | value[2*pair])
                    leading_zero_pairs = 4'd15 - pair[3:0];
            end
        end
    endfunction

    reg [3:0] shift_5;

    always @(posedge cycle_clock[5]) begin
        shift_5 <= leading_zero_pairs(length_4);
    end

    // The displacement and squared length are shifted left by e2/2 here, so
    // every later rounding point is fixed. Because each component is below
    // 2**(16 - e2/2) in magnitude, a shifted component fits 17 bits.
    // verilator lint_off UNUSEDSIGNAL
    wire [31:0] normalized = length_4 << {shift_5, 1'b0};
    // verilator lint_on UNUSEDSIGNAL
    wire [31:0] scaled_length = length_4 << shift_5;
    wire [50:0] scaled_displacement;

    genvar axis;
    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : g_scale
            wire signed [16:0] component = {displacement_3[16*axis+15], displacement_3[16*axis+15:16*axis]};

            assign scaled_displacement[17*axis+16:17*axis] = component <<< shift_5;
        end
    endgenerate

    reg [15:0] mantissa_6;
    reg [82:0] scaled_6;

    always @(posedge cycle_clock[6]) begin
        mantissa_6 <= normalized[31:16];
        scaled_6   <= {scaled_length, scaled_displacement};
    end

    // =======================================================================
    // Seed
    // =======================================================================

    // Entry i holds isqrt(floor(2**39 / (2i + 1))) and its square >> 16, so
    // the first Newton-Raphson step starts at its second product.
    function [34:0] seed_entry;
        input [5:0] index;
        begin
            case (index)
            6'd16    : seed_entry = {17'd129070, 18'd254197};
            6'd17    : seed_entry = {17'd125328, 18'd239671};
            6'd18    : seed_entry = {17'd121894, 18'd226717};
            6'd19    : seed_entry = {17'd118727, 18'd215089};
            6'd20    : seed_entry = {17'd115795, 18'd204597};
            6'd21    : seed_entry = {17'd113070, 18'd195080};
            6'd22    : seed_entry = {17'd110529, 18'd186411};
            6'd23    : seed_entry = {17'd108152, 18'd178479};
            6'd24    : seed_entry = {17'd105922, 18'd171195};
            6'd25    : seed_entry = {17'd103824, 18'd164480};
            6'd26    : seed_entry = {17'd101846, 18'd158273};
            6'd27    : seed_entry = {17'd99977 , 18'd152517};
            6'd28    : seed_entry = {17'd98208 , 18'd147168};
            6'd29    : seed_entry = {17'd96529 , 18'd142179};
            6'd30    : seed_entry = {17'd94933 , 18'd137516};
            6'd31    : seed_entry = {17'd93414 , 18'd133150};
            6'd32    : seed_entry = {17'd91966 , 18'd129054};
            6'd33    : seed_entry = {17'd90583 , 18'd125202};
            6'd34    : seed_entry = {17'd89260 , 18'd121572};
            6'd35    : seed_entry = {17'd87994 , 18'd118147};
            6'd36    : seed_entry = {17'd86780 , 18'd114910};
            6'd37    : seed_entry = {17'd85615 , 18'd111845};
            6'd38    : seed_entry = {17'd84496 , 18'd108941};
            6'd39    : seed_entry = {17'd83420 , 18'd106184};
            6'd40    : seed_entry = {17'd82383 , 18'd103560};
            6'd41    : seed_entry = {17'd81385 , 18'd101066};
            6'd42    : seed_entry = {17'd80422 , 18'd98689 };
            6'd43    : seed_entry = {17'd79492 , 18'd96419 };
            6'd44    : seed_entry = {17'd78594 , 18'd94253 };
            6'd45    : seed_entry = {17'd77725 , 18'd92181 };
            6'd46    : seed_entry = {17'd76885 , 18'd90199 };
            6'd47    : seed_entry = {17'd76071 , 18'd88299 };
            6'd48    : seed_entry = {17'd75283 , 18'd86479 };
            6'd49    : seed_entry = {17'd74519 , 18'd84733 };
            6'd50    : seed_entry = {17'd73777 , 18'd83054 };
            6'd51    : seed_entry = {17'd73057 , 18'd81441 };
            6'd52    : seed_entry = {17'd72358 , 18'd79890 };
            6'd53    : seed_entry = {17'd71679 , 18'd78397 };
            6'd54    : seed_entry = {17'd71018 , 18'd76958 };
            6'd55    : seed_entry = {17'd70375 , 18'd75571 };
            6'd56    : seed_entry = {17'd69750 , 18'd74234 };
            6'd57    : seed_entry = {17'd69141 , 18'd72944 };
            6'd58    : seed_entry = {17'd68547 , 18'd71696 };
            6'd59    : seed_entry = {17'd67969 , 18'd70492 };
            6'd60    : seed_entry = {17'd67405 , 18'd69327 };
            6'd61    : seed_entry = {17'd66854 , 18'd68198 };
            6'd62    : seed_entry = {17'd66317 , 18'd67107 };
            6'd63    : seed_entry = {17'd65793 , 18'd66051 };
            default  : seed_entry = 35'd0;
            endcase
        end
    endfunction

    wire [16:0] seed_next;
    wire [17:0] seed_square_next;
    reg  [16:0] seed_7;

    assign {seed_next, seed_square_next} = seed_entry(mantissa_6[15:10]);

    always @(posedge cycle_clock[7]) begin
        seed_7 <= seed_next;
    end

    // =======================================================================
    // Newton-Raphson steps
    // =======================================================================

    // With e = t - 2**16, a step gives y * (2**17 - e), which is formed as
    // y * 2**17 + y + y * ~e. The error e stays within [-1987, 1981] in
    // step one and [-47, 1] in step two. Operands are loaded a cycle ahead
    // of each product. The first multiplier takes x * q and y * c of step
    // one and y * y of step two, the second x * q and y * c of step two.
    reg  [16:0] first_left;
    reg  [18:0] first_right;
    reg         first_update;
    wire [35:0] first_sum_next;
    wire [35:0] first_carry_next;
    reg  [35:0] first_sum;
    reg  [35:0] first_carry;
    // verilator lint_off UNUSEDSIGNAL
    wire [35:0] first_product = first_sum + first_carry;
    // verilator lint_on UNUSEDSIGNAL
    wire [12:0] first_error = first_product[28:16];
    wire [16:0] root_next = first_product[33:17];

    always @(posedge first_operand_clock) begin
        if (age[7]) begin
            first_left   <= {1'b0, mantissa_6};
            first_right  <= {1'b0, seed_square_next};
            first_update <= 1'b0;
        end else if (age[9]) begin
            first_left   <= seed_7;
            first_right  <= {{6{~first_error[12]}}, ~first_error};
            first_update <= 1'b1;
        end else begin
            first_left   <= root_next;
            first_right  <= {2'b00, root_next};
            first_update <= 1'b0;
        end
    end

    mpt_geometry_multiplier #(
        .A_WIDTH  (17),
        .B_WIDTH  (19),
        .A_SIGNED (0),
        .B_SIGNED (1),
        .WIDTH    (36)
    ) u_first (
        .a      (first_left),
        .b      (first_right),
        .addend ({2'd0, {34{first_update}} & {seed_7, seed_7}}),
        .sum    (first_sum_next),
        .carry  (first_carry_next)
    );

    always @(posedge first_clock) begin
        first_sum   <= first_sum_next;
        first_carry <= first_carry_next;
    end

    reg [98:0] scaled_11;
    reg [16:0] root_11;

    always @(posedge cycle_clock[11]) begin
        scaled_11 <= {mantissa_6, scaled_6};
        root_11   <= root_next;
    end

    reg  [16:0] second_left;
    reg  [18:0] second_right;
    reg         second_update;
    wire [35:0] second_sum_next;
    wire [35:0] second_carry_next;
    reg  [35:0] second_sum;
    reg  [35:0] second_carry;
    // verilator lint_off UNUSEDSIGNAL
    wire [35:0] second_product = second_sum + second_carry;
    // verilator lint_on UNUSEDSIGNAL
    wire [6:0]  second_error = second_product[22:16];

    always @(posedge second_operand_clock) begin
        if (age[13]) begin
            second_left   <= {1'b0, scaled_11[98:83]};
            second_right  <= {1'b0, first_product[33:16]};
            second_update <= 1'b0;
        end else begin
            second_left   <= root_11;
            second_right  <= {{12{~second_error[6]}}, ~second_error};
            second_update <= 1'b1;
        end
    end

    mpt_geometry_multiplier #(
        .A_WIDTH  (17),
        .B_WIDTH  (19),
        .A_SIGNED (0),
        .B_SIGNED (1),
        .WIDTH    (36)
    ) u_second (
        .a      (second_left),
        .b      (second_right),
        .addend ({2'd0, {34{second_update}} & {root_11, root_11}}),
        .sum    (second_sum_next),
        .carry  (second_carry_next)
    );

    always @(posedge second_clock) begin
        second_sum   <= second_sum_next;
        second_carry <= second_carry_next;
    end

    wire [16:0] root_final = second_product[33:17];
    reg  [16:0] root_17;
    reg  [82:0] scaled_16;

    always @(posedge cycle_clock[16]) begin
        scaled_16 <= scaled_11[82:0];
    end

    always @(posedge cycle_clock[17]) begin
        root_17 <= root_final;
    end

    // =======================================================================
    // Unit vector
    // =======================================================================

    // The unit vector never exceeds 4096 in magnitude (sqrt(a) * y stays
    // below 4096.16 * 2**20), so sat16 cannot clip and 14 bits are kept.
    reg  [16:0] unit_operand;
    wire [34:0] unit_sum_next;
    wire [34:0] unit_carry_next;
    reg  [34:0] unit_sum;
    reg  [34:0] unit_carry;

    always @(posedge unit_operand_clock) begin
        if (age[17])
            unit_operand <= scaled_16[16:0];
        else if (age[18])
            unit_operand <= scaled_16[33:17];
        else
            unit_operand <= scaled_16[50:34];
    end

    mpt_geometry_multiplier #(
        .A_WIDTH  (17),
        .B_WIDTH  (17),
        .A_SIGNED (1),
        .B_SIGNED (0),
        .WIDTH    (35)
    ) u_unit (
        .a      (unit_operand),
        .b      (root_17),
        .addend (35'd524288),
        .sum    (unit_sum_next),
        .carry  (unit_carry_next)
    );

    always @(posedge unit_clock) begin
        unit_sum   <= unit_sum_next;
        unit_carry <= unit_carry_next;
    end

    // verilator lint_off UNUSEDSIGNAL
    wire [34:0] unit_rounded = unit_sum + unit_carry;
    // verilator lint_on UNUSEDSIGNAL
    wire [13:0] unit_next = {unit_rounded[33:21], unit_rounded[20] & (unit_rounded[19:0] != 20'd0)};
    reg  [13:0] unit_x_19;
    reg  [13:0] unit_y_20;
    reg  [13:0] unit_z_21;

    always @(posedge cycle_clock[19]) begin
        unit_x_19 <= unit_next;
    end

    always @(posedge cycle_clock[20]) begin
        unit_y_20 <= unit_next;
    end

    always @(posedge cycle_clock[21]) begin
        unit_z_21 <= unit_next;
    end

    // =======================================================================
    // Distance and squares
    // =======================================================================

    // One multiplier forms the distance from the low and then the high half
    // of the length, and then the squares of x, y and z. The low half goes
    // with the rounding constant, and the high half adds the carried-out
    // part a cycle later. The distance stays below 56,760, so the clamp at
    // 65,535 never acts.
    reg  [16:0] length_left;
    reg  [17:0] length_right;
    reg         length_round;
    reg         length_square;
    wire [34:0] length_sum_next;
    wire [34:0] length_carry_next;
    reg  [34:0] length_sum;
    reg  [34:0] length_carry;

    always @(posedge length_operand_clock) begin
        if (age[17]) begin
            length_left   <= {1'b0, scaled_16[66:51]};
            length_right  <= {1'b0, root_final};
            length_round  <= 1'b1;
            length_square <= 1'b0;
        end else if (age[18]) begin
            length_left   <= {1'b0, scaled_16[82:67]};
            length_right  <= {1'b0, root_17};
            length_round  <= 1'b0;
            length_square <= 1'b0;
        end else begin
            length_left   <= {{3{unit_next[13]}}, unit_next};
            length_right  <= {{4{unit_next[13]}}, unit_next};
            length_round  <= 1'b0;
            length_square <= 1'b1;
        end
    end

    mpt_geometry_multiplier #(
        .A_WIDTH  (17),
        .B_WIDTH  (18),
        .A_SIGNED (1),
        .B_SIGNED (1),
        .WIDTH    (35)
    ) u_length (
        .a      (length_left),
        .b      (length_right),
        .addend ({3'd0, length_round, 19'd0, length_square, 11'd0}),
        .sum    (length_sum_next),
        .carry  (length_carry_next)
    );

    always @(posedge length_clock) begin
        length_sum   <= length_sum_next;
        length_carry <= length_carry_next;
    end

    // verilator lint_off UNUSEDSIGNAL
    wire [34:0] length_part = length_sum + length_carry;
    // verilator lint_on UNUSEDSIGNAL
    wire [13:0] square_result = {length_part[25:13], length_part[12] & (length_part[11:0] != 12'd0)};
    reg  [17:0] distance_low_19;
    reg         distance_low_zero_19;

    always @(posedge cycle_clock[19]) begin
        distance_low_19      <= length_part[33:16];
        distance_low_zero_19 <= length_part[15:0] == 16'd0;
    end

    // verilator lint_off UNUSEDSIGNAL
    wire [34:0] distance_high = length_sum + length_carry + {17'd0, distance_low_19};
    // verilator lint_on UNUSEDSIGNAL
    reg  [8:0]  fraction_20;
    reg         distance_tie_20;

    // A tie is applied to bit 0 of the fraction only, because clearing an
    // odd bit 0 leaves the interval unchanged.
    always @(posedge cycle_clock[20]) begin
        beyond_20       <= distance_high[31];
        fraction_20     <= distance_high[24:16];
        distance_tie_20 <= distance_low_zero_19 & (distance_high[15:0] == 16'd0);
        table_address   <= distance_high[30:25];
    end

    // =======================================================================
    // Radial basis
    // =======================================================================

    // Edges at 8.0 or beyond skip the table read.
    always @(posedge clk) begin
        if (!rst_n)
            table_enable <= 1'b0;
        else
            table_enable <= age[20] & ~distance_high[31];
    end

    // The first slope of each lane goes straight to its multiplier, so
    // those bits of the captured word are left unread and are removed.
    // verilator lint_off UNUSEDSIGNAL
    reg [255:0] table_word_22;
    // verilator lint_on UNUSEDSIGNAL
    reg [8:0]   fraction_22;
    reg         beyond_22;

    always @(posedge table_clock) begin
        table_word_22 <= table_data;
    end

    // An edge beyond the table multiplies zeros, so its results are zero.
    always @(posedge cycle_clock[22]) begin
        fraction_22 <= beyond_20 ? 9'd0 : {fraction_20[8:1], fraction_20[0] & ~distance_tie_20};
        beyond_22   <= beyond_20;
    end

    // Two multipliers take entries 0-3 and 4-7 in turn.
    genvar lane;
    genvar entry;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_basis
            localparam integer FIRST = 4 * lane;
            reg  [15:0] slope;
            wire [15:0] value = age[23] ? table_word_22[32*FIRST+15:32*FIRST]
                              : age[24] ? table_word_22[32*FIRST+47:32*FIRST+32]
                              : age[25] ? table_word_22[32*FIRST+79:32*FIRST+64]
                              :           table_word_22[32*FIRST+111:32*FIRST+96];

            always @(posedge slope_clock) begin
                if (age[22])
                    slope <= table_data[32*FIRST+31:32*FIRST+16];
                else if (age[23])
                    slope <= table_word_22[32*FIRST+63:32*FIRST+48];
                else if (age[24])
                    slope <= table_word_22[32*FIRST+95:32*FIRST+80];
                else
                    slope <= table_word_22[32*FIRST+127:32*FIRST+112];
            end

            wire [25:0] product_sum_next;
            wire [25:0] product_carry_next;
            reg  [25:0] product_sum;
            reg  [25:0] product_carry;
            reg  [15:0] value_product;

            mpt_geometry_multiplier #(
                .A_WIDTH  (16),
                .B_WIDTH  (9),
                .A_SIGNED (1),
                .B_SIGNED (0),
                .WIDTH    (26)
            ) u_product (
                .a      (slope),
                .b      (fraction_22),
                .addend (26'd2048),
                .sum    (product_sum_next),
                .carry  (product_carry_next)
            );

            always @(posedge basis_clock) begin
                product_sum   <= product_sum_next;
                product_carry <= product_carry_next;
                value_product <= beyond_22 ? 16'd0 : value;
            end

            // verilator lint_off UNUSEDSIGNAL
            wire [25:0] rounded = product_sum + product_carry;
            // verilator lint_on UNUSEDSIGNAL
            reg  [13:0] step_value;
            reg  [15:0] value_step;

            always @(posedge step_clock) begin
                step_value <= {rounded[25:13], rounded[12] & (rounded[11:0] != 12'd0)};
                value_step <= value_product;
            end

            wire signed [16:0] sum = {value_step[15], value_step} + {{3{step_value[13]}}, step_value};
            wire        [15:0] result = (sum > 17'sd32767) ? 16'h7fff : (sum < -17'sd32768) ? 16'h8000 : sum[15:0];

            for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
                reg [15:0] basis;

                always @(posedge cycle_clock[25+entry]) begin
                    basis <= result;
                end

                assign out_basis[16*(FIRST+entry) +: 16] = basis;
            end
        end
    endgenerate

    // =======================================================================
    // Edge tensor
    // =======================================================================

    // The cross multiplier forms xy, xz and yz in turn and then the third
    // of the trace. floor((2 * tr + 3) / 6) equals floor((tr + 1) / 3),
    // formed as (tr + 1) * 10923 >> 15, which is exact below 2**14.
    reg  [13:0] square_x_21;
    reg  [13:0] square_y_22;
    reg  [13:0] square_z_23;
    reg  [13:0] trace_23;
    reg  [14:0] cross_first;
    reg  [14:0] cross_second;
    reg         cross_round;
    wire [28:0] cross_sum_next;
    wire [28:0] cross_carry_next;
    reg  [28:0] cross_sum;
    reg  [28:0] cross_carry;

    always @(posedge cross_operand_clock) begin
        if (age[24]) begin
            cross_first  <= {1'b0, trace_23 + square_z_23};
            cross_second <= 15'd10923;
            cross_round  <= 1'b0;
        end else if (age[22]) begin
            cross_first  <= {unit_y_20[13], unit_y_20};
            cross_second <= {unit_z_21[13], unit_z_21};
            cross_round  <= 1'b1;
        end else begin
            cross_first  <= {unit_x_19[13], unit_x_19};
            cross_second <= {unit_next[13], unit_next};
            cross_round  <= 1'b1;
        end
    end

    mpt_geometry_multiplier #(
        .A_WIDTH  (15),
        .B_WIDTH  (15),
        .A_SIGNED (1),
        .B_SIGNED (1),
        .WIDTH    (29)
    ) u_cross (
        .a      (cross_first),
        .b      (cross_second),
        .addend ({17'd0, cross_round, 11'd0}),
        .sum    (cross_sum_next),
        .carry  (cross_carry_next)
    );

    always @(posedge cross_clock) begin
        cross_sum   <= cross_sum_next;
        cross_carry <= cross_carry_next;
    end

    // verilator lint_off UNUSEDSIGNAL
    wire [28:0] cross_rounded = cross_sum + cross_carry;
    // verilator lint_on UNUSEDSIGNAL
    wire [13:0] cross_result = {cross_rounded[25:13], cross_rounded[12] & (cross_rounded[11:0] != 12'd0)};

    reg [13:0] product_xy_22;
    reg [13:0] product_xz_23;
    reg [13:0] product_yz_24;
    reg [13:0] square_x_24;
    reg [41:0] unit_24;
    reg [13:0] product_xy_25;
    reg [12:0] third_26;
    reg [13:0] product_xz_26;
    reg [13:0] traceless_x_27;
    reg [13:0] traceless_y_27;

    always @(posedge cycle_clock[21]) begin
        square_x_21 <= square_result;
    end

    always @(posedge cycle_clock[22]) begin
        square_y_22   <= square_result;
        product_xy_22 <= cross_result;
    end

    always @(posedge cycle_clock[23]) begin
        square_z_23   <= square_result;
        product_xz_23 <= cross_result;
        trace_23      <= square_x_21 + square_y_22 + 14'd1;
    end

    // The unit vector is kept as E3, E2 and E1.
    always @(posedge cycle_clock[24]) begin
        product_yz_24 <= cross_result;
        square_x_24   <= square_x_21;
        unit_24       <= {-unit_z_21, unit_y_20, -unit_x_19};
    end

    always @(posedge cycle_clock[25]) begin
        product_xy_25 <= product_xy_22;
    end

    always @(posedge cycle_clock[26]) begin
        third_26      <= cross_rounded[27:15];
        product_xz_26 <= product_xz_23;
    end

    always @(posedge cycle_clock[27]) begin
        traceless_x_27 <= square_x_24 - {1'b0, third_26};
        traceless_y_27 <= square_y_22 - {1'b0, third_26};
    end

    // =======================================================================
    // Output tensor
    // =======================================================================

    // Every part is held through the cycle of out_valid.
    assign out_edge_tensor = {
        {{2{product_yz_24[13]}}, product_yz_24},
        {{2{traceless_y_27[13]}}, traceless_y_27},
        {{2{product_xz_26[13]}}, product_xz_26},
        {{2{product_xy_25[13]}}, product_xy_25},
        {{2{traceless_x_27[13]}}, traceless_x_27},
        {{2{unit_24[13]}}, unit_24[13:0]},
        {{2{unit_24[27]}}, unit_24[27:14]},
        {{2{unit_24[41]}}, unit_24[41:28]},
        16'd4096
    };

endmodule
