// ---------------------------------------------------------------------------
// mpt_column.v  Scatter path and accumulator banks of one column
// ---------------------------------------------------------------------------

module mpt_column (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         north_upd_valid,
    output wire         north_upd_ready,
    input  wire [5:0]   north_upd_atom,
    input  wire [179:0] north_upd_sum,

    input  wire         south_upd_valid,
    output wire         south_upd_ready,
    input  wire [5:0]   south_upd_atom,
    input  wire [179:0] south_upd_sum,

    input  wire         read_valid,
    output wire         read_ready,
    input  wire         read_tile,
    input  wire [5:0]   read_atom,

    output reg          sum_valid,
    output wire         sum_tile,
    output wire [5:0]   sum_atom,
    output wire [179:0] north_nu_sum,
    output wire [179:0] south_nu_sum,

    output wire         sweep,
    output wire         idle
);

    // =======================================================================
    // Control state
    // =======================================================================

    reg       sweep_active;
    reg [6:0] sweep_address;
    reg       north_full;
    reg       south_full;
    reg       read_pending;
    reg       last_south;
    reg       operation_valid;
    reg       operation_read;
    reg       take_memory;
    reg       take_forward;

    // Reads go first, and the two tiles take turns when both wait.
    wire select_read   = read_pending;
    wire select_north  = ~read_pending & north_full & (~south_full | last_south);
    wire select_south  = ~read_pending & south_full & (~north_full | ~last_south);
    wire select_update = select_north | select_south;
    wire select_any    = select_read | select_update;

    wire north_take = north_upd_valid & north_upd_ready;
    wire south_take = south_upd_valid & south_upd_ready;
    wire read_take  = read_valid & read_ready;

    wire update_in_flight = north_full | south_full | (operation_valid & (take_memory | take_forward));

    // An input register feeds the adder directly in the cycle after its
    // grant, so it takes no new update in the cycle of the grant.
    assign north_upd_ready = ~sweep_active & ~north_full;
    assign south_upd_ready = ~sweep_active & ~south_full;
    assign read_ready      = ~sweep_active & ~update_in_flight;
    assign sweep           = sweep_active;
    assign idle            = ~(sweep_active | north_full | south_full | read_pending | operation_valid);

    always @(posedge clk) begin
        if (!rst_n) begin
            sweep_active    <= 1'b1;
            sweep_address   <= 7'd0;
            north_full      <= 1'b0;
            south_full      <= 1'b0;
            read_pending    <= 1'b0;
            last_south      <= 1'b0;
            operation_valid <= 1'b0;
            sum_valid       <= 1'b0;
        end else begin
            if (sweep_active) begin
                sweep_address <= sweep_address + 7'd1;
                if (sweep_address == 7'd127)
                    sweep_active <= 1'b0;
            end
            north_full      <= north_take | (north_full & ~select_north);
            south_full      <= south_take | (south_full & ~select_south);
            read_pending    <= read_take;
            if (select_update)
                last_south <= select_south;
            operation_valid <= select_any | sweep_active;
            sum_valid       <= operation_valid & operation_read;
        end
    end

    // =======================================================================
    // Input registers
    // =======================================================================

    // A read returns the sums of a tile in that tile's input register,
    // which holds them for the tile's node update. No update arrives
    // during a node update.
    wire north_read;
    wire south_read;
    wire north_clock;
    wire south_clock;
    wire read_clock;

    mpt_clock_gate u_north_gate (
        .clk       (clk),
        .enable    (north_take | north_read),
        .scan_en   (scan_en),
        .gated_clk (north_clock)
    );

    mpt_clock_gate u_south_gate (
        .clk       (clk),
        .enable    (south_take | south_read),
        .scan_en   (scan_en),
        .gated_clk (south_clock)
    );

    mpt_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_take),
        .scan_en   (scan_en),
        .gated_clk (read_clock)
    );

    reg [5:0]   north_atom;
    reg [179:0] north_sum;
    reg [5:0]   south_atom;
    reg [179:0] south_sum;
    reg [6:0]   read_address;

    always @(posedge read_clock) begin
        read_address <= {read_tile, read_atom};
    end

    // =======================================================================
    // Bank read
    // =======================================================================

    reg [6:0] select_address;

    always @(*) begin
        if (select_read)
            select_address = read_address;
        else if (select_north)
            select_address = {1'b0, north_atom};
        else
            select_address = {1'b1, south_atom};
    end

    // =======================================================================
    // Read-modify-write stage
    // =======================================================================

    wire operation_clock;
    wire forward_clock;

    mpt_clock_gate u_operation_gate (
        .clk       (clk),
        .enable    (select_any | sweep_active),
        .scan_en   (scan_en),
        .gated_clk (operation_clock)
    );

    mpt_clock_gate u_forward_gate (
        .clk       (clk),
        .enable    (operation_valid),
        .scan_en   (scan_en),
        .gated_clk (forward_clock)
    );

    reg [6:0]   operation_address;
    reg         operation_forward;
    reg         operation_north;
    reg         operation_south;
    reg [6:0]   forward_address;
    reg [179:0] forward_value;

    // A bank read returns the old word when it meets the write of the
    // operation ahead, so that operation's result is taken instead.
    wire hit = operation_valid & (operation_address == select_address);

    always @(posedge operation_clock) begin
        if (sweep_active) begin
            operation_address <= sweep_address;
            operation_forward <= 1'b0;
            operation_north   <= 1'b0;
            operation_south   <= 1'b0;
            operation_read    <= 1'b0;
            take_memory       <= 1'b0;
            take_forward      <= 1'b0;
        end else begin
            operation_address <= select_address;
            operation_forward <= hit;
            operation_north   <= select_north;
            operation_south   <= select_south;
            operation_read    <= select_read;
            take_memory       <= select_update & ~hit;
            take_forward      <= select_update & hit;
        end
    end

    wire [179:0] addend = ({180{operation_north}} & north_sum) | ({180{operation_south}} & south_sum);

    // Bits 63:60 of every bank word are written as zero and never read.
    // verilator lint_off UNUSEDSIGNAL
    wire [191:0] bank_data;
    // verilator lint_on UNUSEDSIGNAL
    wire [179:0] stored = {bank_data[187:128], bank_data[123:64], bank_data[59:0]};
    wire [179:0] written;

    // The bank read data passes one AND-OR gate, the adder and the clamp.
    // Reads and the sweep select neither input and add zero, so they write
    // zero without a gate after the clamp.
    wire [179:0] current = ({180{take_memory}} & stored) | ({180{take_forward}} & forward_value);

    // A read is accepted only when no update is in flight, so the only
    // word it can take from the operation ahead is a cleared one.
    wire [179:0] previous = {180{~operation_forward}} & stored;

    assign north_read = operation_valid & operation_read & ~operation_address[6];
    assign south_read = operation_valid & operation_read & operation_address[6];

    always @(posedge north_clock) begin
        north_atom <= north_upd_atom;
        north_sum  <= north_take ? north_upd_sum : previous;
    end

    always @(posedge south_clock) begin
        south_atom <= south_upd_atom;
        south_sum  <= south_take ? south_upd_sum : previous;
    end

    assign north_nu_sum = north_sum;
    assign south_nu_sum = south_sum;

    genvar value;
    generate
        for (value = 0; value < 9; value = value + 1) begin : g_adder
            wire [19:0] old = current[20*value+19:20*value];
            wire [19:0] change = addend[20*value+19:20*value];
            wire [20:0] total = {old[19], old} + {change[19], change};

            assign written[20*value+19:20*value] = (total[20] ^ total[19]) ? {total[20], {19{~total[20]}}} : total[19:0];
        end
    endgenerate

    always @(posedge forward_clock) begin
        forward_address <= operation_address;
        forward_value   <= written;
    end

    assign sum_tile = forward_address[6];
    assign sum_atom = forward_address[5:0];

    // =======================================================================
    // Banks
    // =======================================================================

    wire [191:0] bank_write = {4'd0, written[179:120], 4'd0, written[119:60], 4'd0, written[59:0]};

    mpt_regfile u_bank_0 (
        .clk           (clk),
        .read_enable   (select_any),
        .read_address  (select_address),
        .read_data     (bank_data[63:0]),
        .write_enable  (operation_valid),
        .write_address (operation_address),
        .write_data    (bank_write[63:0])
    );

    mpt_regfile u_bank_1 (
        .clk           (clk),
        .read_enable   (select_any),
        .read_address  (select_address),
        .read_data     (bank_data[127:64]),
        .write_enable  (operation_valid),
        .write_address (operation_address),
        .write_data    (bank_write[127:64])
    );

    mpt_regfile u_bank_2 (
        .clk           (clk),
        .read_enable   (select_any),
        .read_address  (select_address),
        .read_data     (bank_data[191:128]),
        .write_enable  (operation_valid),
        .write_address (operation_address),
        .write_data    (bank_write[191:128])
    );

endmodule
