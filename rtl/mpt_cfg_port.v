// ---------------------------------------------------------------------------
// mpt_cfg_port.v  Register port front end on cfg_clk
// ---------------------------------------------------------------------------

module mpt_cfg_port (
    input  wire        cfg_clk,
    input  wire        cfg_rst_n,
    input  wire        scan_en,

    input  wire        cfg_req,
    input  wire        cfg_write,
    input  wire [11:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_ack,

    input  wire        acknowledge_level,
    input  wire        core_ready,
    output reg         request_level,
    output reg         held_write,
    output reg  [11:0] held_address,
    output reg  [31:0] held_data
);

    wire core_ready_seen;
    wire both_in_reset;
    wire take;
    wire adopt;
    wire held_clk;

    // Crossings from clk
    mpt_sync u_acknowledge_sync (
        .clk      (cfg_clk),
        .data_in  (acknowledge_level),
        .data_out (cfg_ack)
    );

    mpt_sync u_ready_sync (
        .clk      (cfg_clk),
        .data_in  (core_ready),
        .data_out (core_ready_seen)
    );

    // Transfer take
    assign take = cfg_rst_n & core_ready_seen & (cfg_req != cfg_ack) & (request_level == cfg_ack);

    // The request level survives cfg_rst_n alone, so the clk side never sees
    // a false toggle. While both resets are seen asserted it takes the
    // master's cfg_req level, which is current, and the transfer lines with
    // it. core_ready_seen lags the core by the synchronizer, so the clk side
    // may already run; a master that keeps its level then changes nothing,
    // and a changed level is a transfer that the master asked for.
    assign both_in_reset = ~cfg_rst_n & ~core_ready_seen;
    assign adopt         = both_in_reset & (cfg_req != request_level);

    always @(posedge cfg_clk) begin
        if (both_in_reset)
            request_level <= cfg_req;
        else if (take)
            request_level <= ~request_level;
    end

    // Held transfer
    mpt_clock_gate u_held_gate (
        .clk       (cfg_clk),
        .enable    (take | adopt),
        .scan_en   (scan_en),
        .gated_clk (held_clk)
    );

    always @(posedge held_clk) begin
        held_write   <= cfg_write;
        held_address <= cfg_addr;
        held_data    <= cfg_wdata;
    end

endmodule
