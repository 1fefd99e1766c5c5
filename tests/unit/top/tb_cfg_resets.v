// ---------------------------------------------------------------------------
// tb_cfg_resets.v  Register port transfers across each reset
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_cfg_resets;

    reg clk       = 1'b0;
    reg cfg_clk   = 1'b0;
    reg rst_n     = 1'b0;
    reg cfg_rst_n = 1'b0;

    always #0.5 clk = ~clk;

    initial begin
        #2.7;
        forever #5 cfg_clk = ~cfg_clk;
    end

    reg         cfg_req   = 1'b0;
    wire        cfg_ack;
    reg         cfg_write = 1'b0;
    reg  [11:0] cfg_addr  = 12'd0;
    reg  [31:0] cfg_wdata = 32'd0;
    wire [31:0] cfg_rdata;
    wire        edge_ready;
    wire        s_axis_tready;
    wire        m_axis_tvalid;
    wire [127:0] m_axis_tdata;
    wire        m_axis_tlast;
    wire [72:0] scan_out;

    mpt_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .cfg_clk       (cfg_clk),
        .cfg_rst_n     (cfg_rst_n),
        .edge_valid    (1'b0),
        .edge_ready    (edge_ready),
        .edge_data     (64'd0),
        .cfg_req       (cfg_req),
        .cfg_ack       (cfg_ack),
        .cfg_write     (cfg_write),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_rdata     (cfg_rdata),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (128'd0),
        .s_axis_tlast  (1'b0),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b0),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .scan_en       (1'b0),
        .scan_in       (73'd0),
        .scan_out      (scan_out)
    );

    integer errors = 0;
    integer waited;

    // Start a transfer on a falling cfg_clk edge
    task request(input write, input [11:0] address, input [31:0] data);
        begin
            @(negedge cfg_clk);
            cfg_write = write;
            cfg_addr  = address;
            cfg_wdata = data;
            cfg_req   = ~cfg_req;
        end
    endtask

    // Wait for the acknowledge and count cfg_clk cycles
    task finish;
        begin
            waited = 0;
            while ((cfg_ack != cfg_req) & (waited < 40)) begin
                @(negedge cfg_clk);
                waited = waited + 1;
            end
            if (cfg_ack != cfg_req) begin
                $display("ERROR no acknowledge");
                errors = errors + 1;
            end
        end
    endtask

    task check(input [8*24-1:0] label, input [31:0] value, input [31:0] expected);
        begin
            $display("%0s: %h (expected %h)", label, value, expected);
            if (value !== expected)
                errors = errors + 1;
        end
    endtask

    initial begin
        repeat (6) @(negedge cfg_clk);
        rst_n     = 1'b1;
        cfg_rst_n = 1'b1;
        repeat (20) @(negedge cfg_clk);

        // Plain transfers and their acknowledge time
        request(1'b1, 12'h000, 32'h100);
        finish;
        $display("acknowledge after %0d cycles", waited);
        request(1'b0, 12'h001, 32'd0);
        finish;
        check("status, weights ready", cfg_rdata, 32'h2);

        // Core reset while a read is in flight: acknowledged without access
        request(1'b0, 12'h002, 32'd0);
        rst_n = 1'b0;
        finish;
        check("held read data", cfg_rdata, 32'h2);
        repeat (4) @(negedge cfg_clk);
        rst_n = 1'b1;

        // Access in the first cycle after the core reset ends
        request(1'b0, 12'h001, 32'd0);
        finish;
        $display("first access after core reset took %0d cycles", waited);
        check("status, core reset", cfg_rdata & 32'hFFFF_FFBF, 32'h0);

        // Register port reset after the transfer was taken: still performed
        request(1'b1, 12'h000, 32'h100);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b0;
        finish;
        repeat (4) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        request(1'b0, 12'h001, 32'd0);
        finish;
        check("status, port reset", cfg_rdata & 32'hFFFF_FFBF, 32'h2);

        // Request during the register port reset: taken when it ends
        @(negedge cfg_clk);
        cfg_rst_n = 1'b0;
        request(1'b0, 12'h002, 32'd0);
        repeat (5) @(negedge cfg_clk);
        if (cfg_ack == cfg_req) begin
            $display("ERROR transfer taken during the port reset");
            errors = errors + 1;
        end
        cfg_rst_n = 1'b1;
        finish;
        $display("request held through the port reset finished after %0d cycles", waited);

        // Both resets together clear the request level and the acknowledge
        rst_n     = 1'b0;
        cfg_rst_n = 1'b0;
        cfg_req   = 1'b0;
        repeat (6) @(negedge cfg_clk);
        check("ack, both resets", {31'd0, cfg_ack}, 32'd0);
        rst_n     = 1'b1;
        cfg_rst_n = 1'b1;
        request(1'b0, 12'h001, 32'd0);
        finish;
        $display("first access after both resets took %0d cycles", waited);

        // Back-to-back transfers with changing data
        request(1'b1, 12'h400, 32'h1111_2222);
        finish;
        request(1'b1, 12'h45F, 32'h3333_4444);
        finish;
        request(1'b1, 12'h000, 32'h100);
        finish;
        request(1'b0, 12'h001, 32'd0);
        finish;
        check("status, back to back", cfg_rdata & 32'hFFFF_FFBF, 32'h2);

        if (errors == 0)
            $display("register port resets finished without errors");
        else
            $display("register port resets finished with %0d errors", errors);
        $finish;
    end

endmodule
