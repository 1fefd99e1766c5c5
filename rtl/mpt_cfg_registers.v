// ---------------------------------------------------------------------------
// mpt_cfg_registers.v  Register file, weights and radial table staging
// ---------------------------------------------------------------------------

module mpt_cfg_registers (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Access from the register port
    input  wire         access,
    input  wire         access_write,
    input  wire [11:0]  access_address,
    input  wire [31:0]  access_data,
    output reg  [31:0]  read_data,

    // Commands
    output reg          command_valid,
    output reg  [2:0]   command_code,
    output reg          weights_ready,
    input  wire         weights_clear,

    // Status sources
    input  wire         busy,
    input  wire         message_pass,
    input  wire         sweep,
    input  wire         overflow_set,
    input  wire         command_error_set,
    input  wire         tlast_error_set,
    input  wire [10:0]  edge_count,
    input  wire [31:0]  pass_cycles,

    // Filter weights
    output reg  [7:0]   weight_write,
    output reg  [3:0]   weight_index,
    output reg  [31:0]  weight_data,

    // Radial table write
    output reg          table_write,
    output reg  [5:0]   table_address,
    output wire [255:0] table_data
);

    localparam [11:0] ADDRESS_CONTROL     = 12'h000;
    localparam [11:0] ADDRESS_STATUS      = 12'h001;
    localparam [11:0] ADDRESS_EDGE_COUNT  = 12'h002;
    localparam [11:0] ADDRESS_PASS_CYCLES = 12'h003;

    // Decode
    wire write_access = access & access_write;
    wire control_hit  = (access_address == ADDRESS_CONTROL);
    wire status_hit   = (access_address == ADDRESS_STATUS);
    wire table_hit    = (access_address[11:9] == 3'b001);
    wire weights_hit  = (access_address[11:7] == 5'b01000) & (access_address[6:5] != 2'b11);

    wire control_write = write_access & control_hit;
    wire status_write  = write_access & status_hit;
    wire table_access  = write_access & table_hit;
    wire table_taken   = table_access & ~message_pass;
    wire weights_write = write_access & weights_hit;

    // Weight channel and word
    wire [6:0] weight_offset = access_address[6:0];
    wire [2:0] weight_channel;
    wire [3:0] weight_base;

    assign weight_channel = {2'b00, weight_offset >= 7'd12}
                          + {2'b00, weight_offset >= 7'd24}
                          + {2'b00, weight_offset >= 7'd36}
                          + {2'b00, weight_offset >= 7'd48}
                          + {2'b00, weight_offset >= 7'd60}
                          + {2'b00, weight_offset >= 7'd72}
                          + {2'b00, weight_offset >= 7'd84};
    assign weight_base = {weight_channel[0], 3'b000} + {weight_channel[1:0], 2'b00};

    // Status bits
    reg overflow;
    reg command_error;
    reg table_error;
    reg tlast_error;

    always @(posedge clk) begin
        if (!rst_n) begin
            overflow      <= 1'b0;
            command_error <= 1'b0;
            table_error   <= 1'b0;
            tlast_error   <= 1'b0;
            weights_ready <= 1'b0;
        end else begin
            overflow      <= overflow_set      | (overflow      & ~(status_write & access_data[2]));
            command_error <= command_error_set | (command_error & ~(status_write & access_data[3]));
            table_error   <= (table_access & message_pass) | (table_error & ~(status_write & access_data[4]));
            tlast_error   <= tlast_error_set   | (tlast_error   & ~(status_write & access_data[5]));
            weights_ready <= (control_write & access_data[8]) | (weights_ready & ~weights_clear);
        end
    end

    // Command strobe
    always @(posedge clk) begin
        if (!rst_n) begin
            command_valid <= 1'b0;
            command_code  <= 3'd0;
        end else begin
            command_valid <= control_write & (access_data[2:0] != 3'd0);
            if (control_write)
                command_code <= access_data[2:0];
        end
    end

    // Weight write
    wire weight_clk;

    mpt_clock_gate u_weight_gate (
        .clk       (clk),
        .enable    (weights_write),
        .scan_en   (scan_en),
        .gated_clk (weight_clk)
    );

    always @(posedge weight_clk) begin
        weight_index <= weight_offset[3:0] - weight_base;
        weight_data  <= access_data;
    end

    always @(posedge clk) begin
        if (!rst_n)
            weight_write <= 8'd0;
        else if (weights_write)
            weight_write <= 8'd1 << weight_channel;
        else
            weight_write <= 8'd0;
    end

    // Radial table staging
    wire [223:0] staging;

    genvar word;
    generate
        for (word = 0; word < 7; word = word + 1) begin : g_staging
            wire staging_clk;

            mpt_clock_gate u_staging_gate (
                .clk       (clk),
                .enable    (~rst_n | (table_taken & (access_address[2:0] == word))),
                .scan_en   (scan_en),
                .gated_clk (staging_clk)
            );

            reg [31:0] held_word;

            always @(posedge staging_clk) begin
                if (!rst_n)
                    held_word <= 32'd0;
                else
                    held_word <= access_data;
            end

            assign staging[32*word +: 32] = held_word;
        end
    endgenerate

    // Radial table commit
    // Word 7 stays in the access data register until the next transfer, so
    // the entry is written from there in the following cycle.
    always @(posedge clk) begin
        if (!rst_n)
            table_write <= 1'b0;
        else
            table_write <= table_taken & (access_address[2:0] == 3'd7);
    end

    wire table_clk;

    mpt_clock_gate u_table_gate (
        .clk       (clk),
        .enable    (table_taken),
        .scan_en   (scan_en),
        .gated_clk (table_clk)
    );

    always @(posedge table_clk) begin
        table_address <= access_address[8:3];
    end

    assign table_data = {access_data, staging};

    // Read data
    always @(*) begin
        case (access_address)
            ADDRESS_STATUS:      read_data = {25'd0, sweep, tlast_error, table_error, command_error, overflow, weights_ready, busy};
            ADDRESS_EDGE_COUNT:  read_data = {21'd0, edge_count};
            ADDRESS_PASS_CYCLES: read_data = pass_cycles;
            default:             read_data = 32'd0;
        endcase
    end

endmodule
