// ---------------------------------------------------------------------------
// reset_x_tb.v  Four-state check of control outputs after reset
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_x_tb;

    // =======================================================================
    // Settings
    // =======================================================================

    // Control outputs are judged from this many clk cycles after the later
    // of the two releases. The specification keeps every stream closed from
    // the first cycle of rst_n and starts both sides of the register port in
    // step, so no settling time is allowed.
    localparam integer SETTLE_CYCLES    = 0;
    localparam integer CHECK_CYCLES     = 1000;
    localparam integer RESET_CFG_CYCLES = 8;
    localparam integer ACK_CFG_CYCLES   = 16;
    localparam integer TENSOR_BEATS     = 576;

    localparam [11:0] REG_CONTROL = 12'h000;
    localparam [11:0] REG_STATUS  = 12'h001;

    // =======================================================================
    // Clocks and resets
    // =======================================================================

    reg clk;
    reg cfg_clk;
    reg rst_n;
    reg cfg_rst_n;

    initial begin
        clk = 1'b0;
        forever #0.5 clk = ~clk;
    end

    // Offset so that cfg_clk edges never meet clk edges
    initial begin
        cfg_clk = 1'b0;
        #3.37;
        forever #5.0 cfg_clk = ~cfg_clk;
    end

    // =======================================================================
    // Design
    // =======================================================================

    reg          edge_valid;
    wire         edge_ready;
    reg  [63:0]  edge_data;
    reg          cfg_req;
    wire         cfg_ack;
    reg          cfg_write;
    reg  [11:0]  cfg_addr;
    reg  [31:0]  cfg_wdata;
    wire [31:0]  cfg_rdata;
    reg          s_axis_tvalid;
    wire         s_axis_tready;
    reg  [127:0] s_axis_tdata;
    reg          s_axis_tlast;
    wire         m_axis_tvalid;
    reg          m_axis_tready;
    wire [127:0] m_axis_tdata;
    wire         m_axis_tlast;
    reg          scan_en;
    reg  [72:0]  scan_in;
    wire [72:0]  scan_out;

    mpt_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .cfg_clk       (cfg_clk),
        .cfg_rst_n     (cfg_rst_n),
        .edge_valid    (edge_valid),
        .edge_ready    (edge_ready),
        .edge_data     (edge_data),
        .cfg_req       (cfg_req),
        .cfg_ack       (cfg_ack),
        .cfg_write     (cfg_write),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_rdata     (cfg_rdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tlast  (s_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Data buses stay unknown while nothing is offered on them
    initial begin
        rst_n         = 1'b0;
        cfg_rst_n     = 1'b0;
        edge_valid    = 1'b0;
        edge_data     = {64{1'bx}};
        cfg_req       = 1'b0;
        cfg_write     = 1'b0;
        cfg_addr      = {12{1'bx}};
        cfg_wdata     = {32{1'bx}};
        s_axis_tvalid = 1'b0;
        s_axis_tdata  = {128{1'bx}};
        s_axis_tlast  = 1'bx;
        m_axis_tready = 1'b0;
        scan_en       = 1'b0;
        scan_in       = 73'd0;
    end

    // =======================================================================
    // Checks
    // =======================================================================

    integer errors;
    integer cycle;
    integer beats;
    reg     judging;

    initial begin
        errors  = 0;
        cycle   = 0;
        beats   = 0;
        judging = 1'b0;
    end

    task report_unknown;
        input [8*24-1:0] name;
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("ERROR cycle %0d: %0s is unknown", cycle, name);
        end
    endtask

    always @(negedge clk) begin
        if (judging) begin
            cycle = cycle + 1;
            if (^edge_ready === 1'bx)
                report_unknown("edge_ready");
            if (^s_axis_tready === 1'bx)
                report_unknown("s_axis_tready");
            if (^m_axis_tvalid === 1'bx)
                report_unknown("m_axis_tvalid");
            if (^m_axis_tlast === 1'bx)
                report_unknown("m_axis_tlast");
            if (^scan_out === 1'bx)
                report_unknown("scan_out");
            if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
                beats = beats + 1;
        end
    end

    always @(negedge cfg_clk) begin
        if (judging && ^cfg_ack === 1'bx)
            report_unknown("cfg_ack");
    end

    // =======================================================================
    // Register transfer
    // =======================================================================

    task transfer;
        input        write;
        input [11:0] address;
        input [31:0] data;
        integer      waited;
        begin
            @(negedge cfg_clk);
            cfg_write = write;
            cfg_addr  = address;
            cfg_wdata = write ? data : {32{1'bx}};
            cfg_req   = ~cfg_req;
            waited    = 0;
            while (cfg_ack !== cfg_req && waited < ACK_CFG_CYCLES) begin
                @(negedge cfg_clk);
                waited = waited + 1;
            end
            if (cfg_ack !== cfg_req) begin
                errors = errors + 1;
                $display("ERROR: no cfg_ack within %0d cfg_clk cycles of the request to 0x%03h",
                         ACK_CFG_CYCLES, address);
            end
            cfg_addr  = {12{1'bx}};
            cfg_wdata = {32{1'bx}};
        end
    endtask

    // =======================================================================
    // Sequence
    // =======================================================================

    initial begin
        repeat (RESET_CFG_CYCLES) @(negedge cfg_clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge clk);
        @(posedge clk);
        judging = 1'b1;

        // WEIGHTS_READY, then STATUS read back, during the bank sweep
        repeat (4) @(negedge cfg_clk);
        transfer(1'b1, REG_CONTROL, 32'h0000_0100);
        transfer(1'b0, REG_STATUS, 32'd0);
        if (^cfg_rdata === 1'bx || cfg_rdata[1] !== 1'b1) begin
            errors = errors + 1;
            $display("ERROR: STATUS read 0x%08h, expected WEIGHTS_READY set and no unknown bit", cfg_rdata);
        end

        // Store of the unwritten tensor store, whose data stay unknown
        transfer(1'b1, REG_CONTROL, 32'h0000_0007);
        @(negedge clk);
        m_axis_tready = 1'b1;

        while (cycle < CHECK_CYCLES)
            @(negedge clk);
        judging = 1'b0;
        if (beats != TENSOR_BEATS) begin
            errors = errors + 1;
            $display("ERROR: %0d output beats taken, expected %0d", beats, TENSOR_BEATS);
        end

        if (errors == 0)
            $display("RESET_X PASS: control outputs known for %0d cycles from %0d after both resets",
                     cycle, SETTLE_CYCLES);
        else
            $display("RESET_X FAIL: %0d unknown samples", errors);
        $finish;
    end

endmodule
