// ---------------------------------------------------------------------------
// tb_tile_gates.v  Tile clock gates against their cycle relations
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_tile_gates;

    // =======================================================================
    // Clocks and ports
    // =======================================================================

    reg clk       = 1'b0;
    reg cfg_clk   = 1'b0;
    reg rst_n     = 1'b0;
    reg cfg_rst_n = 1'b0;
    reg scan_en   = 1'b0;

    always #0.5 clk = ~clk;

    initial begin
        #3.3;
        forever #5 cfg_clk = ~cfg_clk;
    end

    reg          edge_valid = 1'b0;
    wire         edge_ready;
    reg  [63:0]  edge_data  = 64'd0;
    reg          cfg_req    = 1'b0;
    wire         cfg_ack;
    reg          cfg_write  = 1'b0;
    reg  [11:0]  cfg_addr   = 12'd0;
    reg  [31:0]  cfg_wdata  = 32'd0;
    wire [31:0]  cfg_rdata;
    wire         s_axis_tready;
    wire         m_axis_tvalid;
    wire [127:0] m_axis_tdata;
    wire         m_axis_tlast;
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
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (128'd0),
        .s_axis_tlast  (1'b0),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b1),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .scan_en       (scan_en),
        .scan_in       (73'd0),
        .scan_out      (scan_out)
    );

    // =======================================================================
    // Tile pins and edge log
    // =======================================================================

    // Edge k is the k-th rising edge of clk. The monitor runs on the falling
    // edge, when every register holds the value launched at edge k.
    integer errors = 0;
    integer edge_number = 0;

    always @(posedge clk)
        edge_number <= edge_number + 1;

    wire [7:0] tile_reset = {dut.u_tile_7.tile_rst_n, dut.u_tile_6.tile_rst_n,
                             dut.u_tile_5.tile_rst_n, dut.u_tile_4.tile_rst_n,
                             dut.u_tile_3.tile_rst_n, dut.u_tile_2.tile_rst_n,
                             dut.u_tile_1.tile_rst_n, dut.u_tile_0.tile_rst_n};
    wire [7:0] column_reset = {2{dut.column_rst_n}};
    wire [7:0] tile_op      = {2{dut.op_valid}};
    wire [7:0] offered      = tile_op | dut.nu_valid | dut.weight_write | {8{dut.weight_swap}}
                            | ~column_reset | (column_reset ^ tile_reset);

    wire [7:0] tile_toggle;
    reg  [7:0] toggle_before = 8'd0;
    reg  [7:0] enable_before = 8'd0;
    reg  [7:0] reset_before  = 8'd0;
    integer   tile_edges [0:7];
    integer   last_tile_edge [0:7];
    integer   enable_rise [0:7];
    integer   enable_fall [0:7];
    integer   reset_rise [0:7];
    integer   reset_fall [0:7];
    integer   t;
    reg       monitor = 1'b0;

    genvar pin;
    generate
        for (pin = 0; pin < 8; pin = pin + 1) begin : g_pin
            reg toggle = 1'b0;

            always @(posedge dut.tile_clk[pin])
                toggle <= ~toggle;

            assign tile_toggle[pin] = toggle;
        end
    endgenerate

    initial begin
        for (t = 0; t < 8; t = t + 1) begin
            tile_edges[t]     = 0;
            last_tile_edge[t] = -1;
            enable_rise[t]    = -1;
            enable_fall[t]    = -1;
            reset_rise[t]     = -1;
            reset_fall[t]     = -1;
        end
    end

    // Every input that a tile must take finds its gate open, and a tile
    // with work in it, or an update or result offered, never has it closed
    always @(negedge clk) begin
        for (t = 0; t < 8; t = t + 1) begin
            if (tile_toggle[t] != toggle_before[t]) begin
                tile_edges[t]     = tile_edges[t] + 1;
                last_tile_edge[t] = edge_number;
            end
            if (dut.tile_clock_on[t] & ~enable_before[t])
                enable_rise[t] = edge_number;
            if (~dut.tile_clock_on[t] & enable_before[t])
                enable_fall[t] = edge_number;
            if (tile_reset[t] & ~reset_before[t])
                reset_rise[t] = edge_number;
            if (~tile_reset[t] & reset_before[t])
                reset_fall[t] = edge_number;
            if (monitor & ~dut.tile_clock_on[t] & ~scan_en) begin
                if (offered[t] | dut.tile_busy[t] | dut.upd_valid[t] | dut.res_valid[t]) begin
                    $display("ERROR edge %0d: tile %0d is offered input or holds work behind a closed gate", edge_number, t);
                    errors = errors + 1;
                end
            end
        end
        toggle_before = tile_toggle;
        enable_before = dut.tile_clock_on;
        reset_before  = tile_reset;
    end

    // Edge of the last open term of tile t: the last edge at which it was
    // sampled high
    wire [7:0] open_term;
    integer    last_open [0:7];

    generate
        for (pin = 0; pin < 8; pin = pin + 1) begin : g_open
            assign open_term[pin] = dut.g_tile_clock[pin].open;
        end
    endgenerate

    always @(negedge clk) begin
        for (t = 0; t < 8; t = t + 1)
            if (open_term[t])
                last_open[t] = edge_number + 1;
    end

    // =======================================================================
    // Register port
    // =======================================================================

    reg [31:0] read_value;
    integer    request_edge;
    integer    access_edge;
    reg        request_before = 1'b0;
    reg        access_before  = 1'b0;

    integer    core_rise;
    integer    column_rise;
    integer    word_edge;
    reg        core_before   = 1'b0;
    reg        column_before = 1'b0;
    reg [31:0] word_before   = 32'd0;

    // Edges at which the synchronized request level changes, the access is
    // launched, the registered resets rise and tile 5 takes weight word 3
    always @(negedge clk) begin
        if (dut.u_cfg_core.request_seen != request_before)
            request_edge = edge_number;
        if (dut.access & ~access_before)
            access_edge = edge_number;
        if (dut.core_rst_n & ~core_before)
            core_rise = edge_number;
        if (dut.column_rst_n[1] & ~column_before)
            column_rise = edge_number;
        if (dut.u_tile_5.g_weight_set[1].g_weight_word[3].pair != word_before)
            word_edge = edge_number;
        request_before = dut.u_cfg_core.request_seen;
        access_before  = dut.access;
        core_before    = dut.core_rst_n;
        column_before  = dut.column_rst_n[1];
        word_before    = dut.u_tile_5.g_weight_set[1].g_weight_word[3].pair;
    end

    task cfg_access(input write, input [11:0] address, input [31:0] data);
        begin
            @(negedge cfg_clk);
            cfg_write = write;
            cfg_addr  = address;
            cfg_wdata = data;
            cfg_req   = ~cfg_req;
            @(negedge cfg_clk);
            while (cfg_ack != cfg_req)
                @(negedge cfg_clk);
            read_value = cfg_rdata;
        end
    endtask

    task wait_idle;
        begin
            cfg_access(1'b0, 12'h001, 32'd0);
            while (read_value[0] | read_value[6])
                cfg_access(1'b0, 12'h001, 32'd0);
        end
    endtask

    task expect_value(input [8*48-1:0] label, input integer seen, input integer expected);
        begin
            $display("%0s: %0d (expected %0d)", label, seen, expected);
            if (seen != expected) begin
                $display("ERROR %0s", label);
                errors = errors + 1;
            end
        end
    endtask

    // Wait with every gate closed, then check that they stay closed
    task settle;
        begin
            repeat (20) @(negedge clk);
            if (dut.tile_clock_on != 8'd0) begin
                $display("ERROR gates still open at edge %0d: %b", edge_number, dut.tile_clock_on);
                errors = errors + 1;
            end
        end
    endtask

    // Release of rst_n from reference edge R: the last open term is the
    // column reset sampled at R + 1, and the gate holds the tile's clock
    // for nine more edges
    task check_release(input integer release_edge);
        begin
            expect_value("core reset released at edge", core_rise, release_edge);
            expect_value("column reset released at edge", column_rise, release_edge + 1);
            for (t = 0; t < 8; t = t + 1) begin
                if (reset_rise[t] != release_edge + 2) begin
                    $display("ERROR tile %0d took the release at edge %0d", t, reset_rise[t]);
                    errors = errors + 1;
                end
                if ((last_open[t] != release_edge + 1) | (enable_fall[t] != release_edge + 10)
                    | (last_tile_edge[t] != release_edge + 10)) begin
                    $display("ERROR tile %0d: last open term %0d, enable fell %0d, last tile edge %0d",
                             t, last_open[t], enable_fall[t], last_tile_edge[t]);
                    errors = errors + 1;
                end
            end
            $display("tile reset registers released at edge %0d, last open term %0d, enable fell at %0d, last tile edge %0d",
                     reset_rise[0], last_open[0], enable_fall[0], last_tile_edge[0]);
        end
    endtask

    integer busy_fall;
    reg     busy_before = 1'b0;

    always @(negedge clk) begin
        if (~dut.busy & busy_before)
            busy_fall = edge_number;
        busy_before = dut.busy;
    end

    // Every gate holds the tile's clock for nine edges after its last open
    // term, so the first edge withheld is ten after it
    task check_closing(input [8*24-1:0] label);
        begin
            for (t = 0; t < 8; t = t + 1) begin
                if ((enable_fall[t] != last_open[t] + 9) | (last_tile_edge[t] != last_open[t] + 9)) begin
                    $display("ERROR tile %0d: last open term %0d, enable fell %0d, last tile edge %0d",
                             t, last_open[t], enable_fall[t], last_tile_edge[t]);
                    errors = errors + 1;
                end
            end
            $display("%0s: busy fell at edge %0d, tile 0 last open term %0d, enable fell at %0d, last tile edge %0d",
                     label, busy_fall, last_open[0], enable_fall[0], last_tile_edge[0]);
        end
    endtask

    // =======================================================================
    // Edge list: six edges and an end record
    // =======================================================================

    reg [63:0] edge_list [0:6];
    integer    edge_index = 0;
    reg        edge_enable = 1'b0;
    integer    i;

    initial begin
        for (i = 0; i < 6; i = i + 1)
            edge_list[i] = {4'b0000, 16'(i * 300 + 1000), 16'(2000 - i * 500), 16'(i * 700 - 1500),
                            6'(i + 1), 6'(i)};
        edge_list[6] = {2'b00, 2'b11, 60'd0};
    end

    always @(posedge clk) begin
        if (edge_valid & edge_ready) begin
            edge_index <= edge_index + 1;
            edge_data  <= edge_list[edge_index + 1];
            edge_valid <= (edge_index + 1 < 7);
        end else if (edge_enable & ~edge_valid & (edge_index < 7)) begin
            edge_valid <= 1'b1;
            edge_data  <= edge_list[edge_index];
        end
    end

    // =======================================================================
    // Sequence
    // =======================================================================

    integer release_edge;
    integer reset_edge;
    integer edges_before;

    initial begin
        // Power-up reset, released so that edge R samples rst_n high
        repeat (2) @(negedge clk);
        monitor = 1'b1;
        repeat (50) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        @(negedge clk);
        rst_n        = 1'b1;
        release_edge = edge_number + 1;
        repeat (20) @(negedge clk);
        $display("power-up release");
        check_release(release_edge);
        settle;

        // Register traffic that reaches no tile
        edges_before = tile_edges[0] + tile_edges[1] + tile_edges[2] + tile_edges[3]
                     + tile_edges[4] + tile_edges[5] + tile_edges[6] + tile_edges[7];
        cfg_access(1'b0, 12'h001, 32'd0);
        cfg_access(1'b0, 12'h001, 32'd0);
        cfg_access(1'b0, 12'h002, 32'd0);
        cfg_access(1'b0, 12'h420, 32'd0);
        cfg_access(1'b1, 12'h001, 32'h3C);
        cfg_access(1'b1, 12'h208, 32'h0001_1000);
        cfg_access(1'b1, 12'h000, 32'h100);
        cfg_access(1'b1, 12'h000, 32'h000);
        cfg_access(1'b1, 12'h004, 32'h7);
        cfg_access(1'b1, 12'h460, 32'h7);
        repeat (5) @(negedge clk);
        expect_value("tile edges during reads and other writes",
                    tile_edges[0] + tile_edges[1] + tile_edges[2] + tile_edges[3]
                    + tile_edges[4] + tile_edges[5] + tile_edges[6] + tile_edges[7] - edges_before, 0);

        // Weight write to channel 5, word 3, into the inactive set 1
        cfg_access(1'b1, 12'h400 + 12'd63, 32'hCAFE_0123);
        repeat (20) @(negedge clk);
        $display("weight write");
        $display("request seen at edge %0d", request_edge);
        expect_value("access launched at edge", access_edge, request_edge + 1);
        expect_value("tile 5 enable set at edge", enable_rise[5], request_edge + 2);
        expect_value("tile 0 enable set at edge", enable_rise[0], request_edge + 2);
        expect_value("tile 5 last open term at edge", last_open[5], request_edge + 3);
        expect_value("tile 0 last open term at edge", last_open[0], request_edge + 2);
        expect_value("tile 5 enable cleared at edge", enable_fall[5], request_edge + 12);
        expect_value("tile 0 enable cleared at edge", enable_fall[0], request_edge + 11);
        expect_value("tile 5 takes the word at edge", word_edge, request_edge + 3);
        expect_value("tile 5 last edge at", last_tile_edge[5], request_edge + 12);
        if (dut.u_tile_5.g_weight_set[1].g_weight_word[3].pair !== 32'hCAFE_0123) begin
            $display("ERROR tile 5 weight word 3 holds %h", dut.u_tile_5.g_weight_set[1].g_weight_word[3].pair);
            errors = errors + 1;
        end
        settle;

        // Weights ready and pass 2, which swaps the sets in every tile
        cfg_access(1'b1, 12'h000, 32'h100);
        settle;
        edge_enable = 1'b1;
        cfg_access(1'b1, 12'h000, 32'h002);
        $display("pass 2 command");
        expect_value("access launched at edge", access_edge, request_edge + 1);
        expect_value("tile 3 enable set at edge", enable_rise[3], access_edge + 1);
        wait_idle;
        repeat (20) @(negedge clk);
        $display("pass 2 took %0d records", edge_index);
        check_closing("pass 2");
        if (dut.u_tile_5.weight_set !== 1'b1) begin
            $display("ERROR tile 5 did not swap its weight sets");
            errors = errors + 1;
        end
        settle;

        // Pass 5 offers node updates to every tile
        cfg_access(1'b1, 12'h000, 32'h005);
        wait_idle;
        repeat (20) @(negedge clk);
        check_closing("pass 5");
        settle;

        // Reset asserted and released while the gates are closed. The core
        // reset sets each enable one edge after the pin is sampled low, and
        // the tile's reset register, behind the gate, takes the column reset
        // at the edge after that.
        @(negedge clk);
        rst_n      = 1'b0;
        reset_edge = edge_number + 1;
        repeat (10) @(negedge clk);
        $display("reset while closed");
        for (t = 0; t < 8; t = t + 1) begin
            if ((enable_rise[t] != reset_edge + 1) | (reset_fall[t] != reset_edge + 2)) begin
                $display("ERROR tile %0d: enable set at %0d, reset taken at %0d", t, enable_rise[t], reset_fall[t]);
                errors = errors + 1;
            end
        end
        $display("reset sampled at edge %0d, enable set at %0d, tile reset registers cleared at %0d",
                 reset_edge, enable_rise[0], reset_fall[0]);
        repeat (5) @(negedge cfg_clk);
        @(negedge clk);
        rst_n        = 1'b1;
        release_edge = edge_number + 1;
        repeat (20) @(negedge clk);
        check_release(release_edge);

        // First weight write after the reset, into set 1 again
        cfg_access(1'b1, 12'h400 + 12'd63, 32'h1234_5678);
        repeat (20) @(negedge clk);
        $display("first weight write after the reset");
        expect_value("access launched at edge", access_edge, request_edge + 1);
        expect_value("tile 5 takes the word at edge", word_edge, request_edge + 3);
        if (dut.u_tile_5.g_weight_set[1].g_weight_word[3].pair !== 32'h1234_5678) begin
            $display("ERROR first weight write after the reset was lost");
            errors = errors + 1;
        end
        settle;

        // Scan shift passes the clock through closed gates
        monitor = 1'b0;
        edges_before = tile_edges[0] + tile_edges[1] + tile_edges[2] + tile_edges[3]
                     + tile_edges[4] + tile_edges[5] + tile_edges[6] + tile_edges[7];
        @(negedge clk);
        scan_en = 1'b1;
        repeat (16) @(negedge clk);
        scan_en = 1'b0;
        @(negedge clk);
        expect_value("tile edges in 16 shift cycles",
                     tile_edges[0] + tile_edges[1] + tile_edges[2] + tile_edges[3]
                     + tile_edges[4] + tile_edges[5] + tile_edges[6] + tile_edges[7] - edges_before, 128);

        if (errors == 0)
            $display("tile gates finished without errors");
        else
            $display("tile gates finished with %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000;
        $display("ERROR timeout");
        $finish;
    end

endmodule
