// ---------------------------------------------------------------------------
// mpt_cfg_core.v  Register port access on clk
// ---------------------------------------------------------------------------

module mpt_cfg_core (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        request_level,
    input  wire        held_write,
    input  wire [11:0] held_address,
    input  wire [31:0] held_data,
    output reg         acknowledge_level,
    output reg         core_ready,
    output reg  [31:0] read_held,

    output reg         access,
    output reg         access_write,
    output reg  [11:0] access_address,
    output reg  [31:0] access_data,
    input  wire [31:0] read_data
);

    wire request_seen;
    wire request_new;
    wire capture_clk;
    wire read_clk;
    reg  pending;

    mpt_sync u_request_sync (
        .clk      (clk),
        .data_in  (request_level),
        .data_out (request_seen)
    );

    assign request_new = (request_seen != acknowledge_level) & ~pending;

    // Access sequence
    // In reset the acknowledge level follows the request level, so a
    // transfer in flight is acknowledged without its access.
    always @(posedge clk) begin
        if (!rst_n) begin
            core_ready        <= 1'b0;
            pending           <= 1'b0;
            access            <= 1'b0;
            acknowledge_level <= request_seen;
        end else begin
            core_ready <= 1'b1;
            access     <= request_new;
            if (request_new)
                pending <= 1'b1;
            else if (access)
                pending <= 1'b0;
            if (access)
                acknowledge_level <= ~acknowledge_level;
        end
    end

    // Transfer capture
    mpt_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (request_new),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always @(posedge capture_clk) begin
        access_write   <= held_write;
        access_address <= held_address;
        access_data    <= held_data;
    end

    // Held read data
    mpt_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (access & ~access_write & rst_n),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always @(posedge read_clk) begin
        read_held <= read_data;
    end

endmodule
