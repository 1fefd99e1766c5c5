// ---------------------------------------------------------------------------
// power_modes_window.sv  Activity window around the top-level testbench
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module power_modes_window;

    mpt_top_tb tb ();

    // Window rule
    int    after_edges;
    int    after_quiet;
    int    window_cycles;
    string dump_file;

    initial begin
        after_edges   = 0;
        after_quiet   = 0;
        window_cycles = 2000;
        dump_file     = "activity.vcd";
        void'($value$plusargs("power_after_edges=%d", after_edges));
        void'($value$plusargs("power_after_quiet=%d", after_quiet));
        void'($value$plusargs("power_cycles=%d", window_cycles));
        void'($value$plusargs("power_dump=%s", dump_file));
        if ((after_edges > 0) == (after_quiet > 0)) begin
            $display("POWER_WINDOW ERROR: give exactly one of +power_after_edges and +power_after_quiet");
            $finish;
        end
    end

    // Port activity, sampled at rising edges of clk before the design
    // responds to them
    logic edge_taken;
    logic port_busy;
    logic last_cfg_req;
    logic last_cfg_ack;

    always @(posedge tb.clk) begin
        edge_taken   = tb.edge_valid === 1'b1 && tb.edge_ready === 1'b1;
        port_busy    = tb.edge_valid !== 1'b0 || tb.s_axis_tvalid !== 1'b0 || tb.m_axis_tready !== 1'b0
                       || tb.cfg_req !== last_cfg_req || tb.cfg_ack !== last_cfg_ack;
        last_cfg_req = tb.cfg_req;
        last_cfg_ack = tb.cfg_ack;
    end

    // Window
    int  edges_before;
    int  quiet_cycles;
    int  window_count;
    int  window_edges;
    int  window_events;
    real window_start;
    bit  open_window;

    initial begin
        edges_before  = 0;
        quiet_cycles  = 0;
        window_count  = 0;
        window_edges  = 0;
        window_events = 0;
        open_window   = 1'b0;
    end

    always @(posedge tb.clk) begin
        #0.001;
        if (open_window) begin
            window_count = window_count + 1;
            if (edge_taken) window_edges = window_edges + 1;
            if (port_busy) window_events = window_events + 1;
            if (window_count == window_cycles) begin
                $display("POWER_WINDOW from_ns %0.3f to_ns %0.3f cycles %0d edges %0d port_events %0d edges_before %0d",
                         window_start, $realtime, window_count, window_edges, window_events, edges_before);
                $dumpflush;
                $finish;
            end
        end else begin
            if (edge_taken) edges_before = edges_before + 1;
            quiet_cycles = port_busy ? 0 : quiet_cycles + 1;
            if ((after_edges > 0 && edges_before == after_edges)
                || (after_quiet > 0 && edges_before > 0 && quiet_cycles == after_quiet)) begin
                open_window  = 1'b1;
                window_start = $realtime;
                $dumpfile(dump_file);
                $dumpvars(0, tb.dut);
            end
        end
    end

endmodule
