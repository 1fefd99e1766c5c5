// ---------------------------------------------------------------------------
// mpt_top_tb.sv  Self-checking top-level testbench
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module mpt_top_tb;

    // =======================================================================
    // Constants
    // =======================================================================

    // Register map
    localparam logic [11:0] REG_CONTROL     = 12'h000;
    localparam logic [11:0] REG_STATUS      = 12'h001;
    localparam logic [11:0] REG_EDGE_COUNT  = 12'h002;
    localparam logic [11:0] REG_PASS_CYCLES = 12'h003;

    // STATUS bits
    localparam logic [31:0] STATUS_BUSY          = 32'h0000_0001;
    localparam logic [31:0] STATUS_WEIGHTS_READY = 32'h0000_0002;
    localparam logic [31:0] STATUS_SWEEP         = 32'h0000_0040;
    localparam logic [31:0] STATUS_DEFINED       = 32'h0000_007F;

    // CONTROL commands
    localparam logic [31:0] CMD_LOAD          = 32'h0000_0001;
    localparam logic [31:0] CMD_EMBED_STREAM  = 32'h0000_0002;
    localparam logic [31:0] CMD_UPDATE_EMBED  = 32'h0000_0005;
    localparam logic [31:0] CMD_STORE         = 32'h0000_0007;
    localparam logic [31:0] CMD_WEIGHTS_READY = 32'h0000_0100;

    // Program opcodes
    localparam logic [7:0] OP_WRITE     = 8'h01;
    localparam logic [7:0] OP_READ      = 8'h02;
    localparam logic [7:0] OP_WAIT_IDLE = 8'h03;
    localparam logic [7:0] OP_EDGES     = 8'h04;
    localparam logic [7:0] OP_LOAD      = 8'h05;
    localparam logic [7:0] OP_STORE     = 8'h06;
    localparam logic [7:0] OP_IDLE      = 8'h07;
    localparam logic [7:0] OP_FIGURE    = 8'h08;
    localparam logic [7:0] OP_CYCLES    = 8'h09;
    localparam logic [7:0] OP_END       = 8'hFF;

    // Stream patterns of EDGES, LOAD and STORE
    localparam int PATTERN_PLAIN     = 0;
    localparam int PATTERN_ALTERNATE = 1;
    localparam int PATTERN_FULL_RATE = 2;

    // Case file depths
    localparam int PROGRAM_DEPTH = 32768;
    localparam int EDGE_DEPTH    = 16384;
    localparam int BEAT_DEPTH    = 16384;

    // Domain sizes
    localparam int TENSOR_BEATS = 576;
    localparam int SWEEP_CYCLES = 128;

    // Shortest edge intervals that any lane count allows
    localparam int EMBED_INTERVAL_MIN = 3;
    localparam int INTER_INTERVAL_MIN = 4;

    // Time limits, in cycles of the named clock
    localparam int WATCHDOG_CYCLES  = 500_000;
    localparam int STALL_CYCLES     = 5_000;
    localparam int TRANSFER_CYCLES  = 64;
    localparam int RESET_CYCLES     = 60;
    localparam int LONG_RESET       = 200;
    // Just over the four cfg_clk cycles that a reset must last
    localparam int SHORT_RESET      = 41;
    localparam int QUIET_CYCLES     = 200;
    localparam int TAIL_CYCLES      = 16;
    localparam int MAX_ERRORS       = 20;

    // cfg_clk starts at an odd offset so that its edges never coincide with
    // those of clk. Coincident edges would make the crossing's behaviour
    // depend on the simulator's event order.
    localparam real CFG_PERIOD_NS = 10.0;
    localparam real CFG_OFFSET_NS = 3.37;

    // =======================================================================
    // Clocks and resets
    // =======================================================================

    real  period_ns;
    logic clk;
    logic cfg_clk;
    logic rst_n;
    logic cfg_rst_n;

    int cycle;
    int cfg_cycle;

    initial begin
        period_ns = 1.0;
        void'($value$plusargs("period_ns=%f", period_ns));
        clk = 1'b0;
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    initial begin
        cfg_clk = 1'b0;
        #(CFG_OFFSET_NS);
        forever begin
            cfg_clk = ~cfg_clk;
            #(CFG_PERIOD_NS / 2.0);
        end
    end

    initial begin
        cycle = 0;
        cfg_cycle = 0;
    end

    always @(posedge clk) cycle = cycle + 1;

    always @(posedge cfg_clk) cfg_cycle = cfg_cycle + 1;

    // =======================================================================
    // Design under test
    // =======================================================================

    logic         edge_valid;
    wire          edge_ready;
    logic [63:0]  edge_data;

    logic         cfg_req;
    wire          cfg_ack;
    logic         cfg_write;
    logic [11:0]  cfg_addr;
    logic [31:0]  cfg_wdata;
    wire  [31:0]  cfg_rdata;

    logic         s_axis_tvalid;
    wire          s_axis_tready;
    logic [127:0] s_axis_tdata;
    logic         s_axis_tlast;

    wire          m_axis_tvalid;
    logic         m_axis_tready;
    wire  [127:0] m_axis_tdata;
    wire          m_axis_tlast;

    wire  [72:0]  scan_out;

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
        .scan_en       (1'b0),
        .scan_in       (73'd0),
        .scan_out      (scan_out)
    );

    // Every input is driven from time zero, because gate-level runs start
    // with random state in the bench as well.
    initial begin
        rst_n         = 1'b0;
        cfg_rst_n     = 1'b0;
        edge_valid    = 1'b0;
        edge_data     = 64'd0;
        cfg_req       = 1'b0;
        cfg_write     = 1'b0;
        cfg_addr      = 12'd0;
        cfg_wdata     = 32'd0;
        s_axis_tvalid = 1'b0;
        s_axis_tdata  = 128'd0;
        s_axis_tlast  = 1'b0;
        m_axis_tready = 1'b0;
    end

    // =======================================================================
    // Results
    // =======================================================================

    int    errors;
    string context_name;

    initial begin
        errors = 0;
        context_name = "power-up";
    end

    task automatic finish_run;
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    endtask

    task automatic fail(input string message);
        errors = errors + 1;
        $display("ERROR cycle %0d cfg_cycle %0d [%s]: %s", cycle, cfg_cycle, context_name, message);
        if (errors >= MAX_ERRORS) begin
            finish_run();
        end
    endtask

    // A time-out ends the run, since every later step would wait as well
    task automatic fail_stuck(input string message);
        fail(message);
        finish_run();
    endtask

    // Watchdog
    always @(posedge clk) begin
        if (cycle >= WATCHDOG_CYCLES) begin
            fail($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
            finish_run();
        end
    end

    // =======================================================================
    // Stream monitor
    // =======================================================================

    // Samples fall a quarter period before each rising edge of clk, where the
    // bench's inputs and the design's outputs both hold the values that the
    // coming edge will see.
    logic         reset_last;
    logic         reset_before_last;
    logic         core_judged;
    logic         store_waiting;
    logic [127:0] store_waiting_data;
    logic         store_waiting_last;
    int           edge_transfers;
    int           load_transfers;
    int           store_transfers;
    int           first_load_cycle;

    initial begin
        reset_last         = 1'b0;
        reset_before_last  = 1'b0;
        core_judged        = 1'b0;
        store_waiting      = 1'b0;
        store_waiting_data = 128'd0;
        store_waiting_last = 1'b0;
        edge_transfers     = 0;
        load_transfers     = 0;
        store_transfers    = 0;
        first_load_cycle   = 0;
    end

    always @(negedge clk) begin
        #(period_ns / 4.0);

        // Streams closed during reset and the cycle after
        if (reset_last || reset_before_last) begin
            if (edge_ready !== 1'b0) begin
                fail("edge_ready high during rst_n or in the first cycle after it");
            end
            if (s_axis_tready !== 1'b0) begin
                fail("s_axis_tready high during rst_n or in the first cycle after it");
            end
            if (m_axis_tvalid !== 1'b0) begin
                fail("m_axis_tvalid high during rst_n or in the first cycle after it");
            end
        end

        // Output beat held until taken
        if (store_waiting && !reset_last) begin
            if (m_axis_tvalid !== 1'b1) begin
                fail("m_axis_tvalid dropped before its beat was taken");
            end else if (m_axis_tdata !== store_waiting_data || m_axis_tlast !== store_waiting_last) begin
                fail($sformatf("m_axis beat changed before it was taken: 0x%032h last %0b, then 0x%032h last %0b",
                               store_waiting_data, store_waiting_last, m_axis_tdata, m_axis_tlast));
            end
        end

        // Transfers at the coming edge
        if (core_judged && rst_n) begin
            if (edge_valid && edge_ready) begin
                edge_transfers = edge_transfers + 1;
            end
            if (s_axis_tvalid && s_axis_tready) begin
                load_transfers = load_transfers + 1;
                if (first_load_cycle == 0) begin
                    first_load_cycle = cycle;
                end
            end
            if (m_axis_tvalid && m_axis_tready) begin
                store_transfers = store_transfers + 1;
            end
        end

        store_waiting      = core_judged && rst_n && m_axis_tvalid && !m_axis_tready;
        store_waiting_data = m_axis_tdata;
        store_waiting_last = m_axis_tlast;
        reset_before_last  = reset_last;
        reset_last         = !rst_n;
        if (!rst_n) begin
            core_judged = 1'b1;
        end
    end

    // =======================================================================
    // Register port monitor
    // =======================================================================

    logic        cfg_armed;
    logic        last_req;
    logic        last_ack;
    logic        last_write;
    logic [31:0] rdata_1;
    logic [31:0] rdata_2;
    logic        rdata_held;
    logic [31:0] rdata_value;
    int          request_toggles;
    int          acknowledge_toggles;

    initial begin
        cfg_armed           = 1'b0;
        last_req            = 1'b0;
        last_ack            = 1'b0;
        last_write          = 1'b0;
        rdata_1             = 32'd0;
        rdata_2             = 32'd0;
        rdata_held          = 1'b0;
        rdata_value         = 32'd0;
        request_toggles     = 0;
        acknowledge_toggles = 0;
    end

    always @(negedge cfg_clk) begin
        #(CFG_PERIOD_NS / 4.0);

        if (cfg_armed) begin
            // Acknowledge only for an outstanding request
            if (cfg_ack !== last_ack && last_req === last_ack) begin
                fail("cfg_ack toggled with no request outstanding");
            end

            // Read data settled before the acknowledge and held after it
            if (cfg_ack !== last_ack && !last_write) begin
                if (cfg_rdata !== rdata_1 || cfg_rdata !== rdata_2) begin
                    fail($sformatf("cfg_rdata not stable for two cycles before cfg_ack: 0x%08h, 0x%08h, then 0x%08h",
                                   rdata_2, rdata_1, cfg_rdata));
                end
                rdata_held  = 1'b1;
                rdata_value = cfg_rdata;
            end else if (rdata_held && cfg_req === cfg_ack && cfg_rdata !== rdata_value) begin
                fail($sformatf("cfg_rdata changed from 0x%08h to 0x%08h with no new transfer",
                               rdata_value, cfg_rdata));
                rdata_value = cfg_rdata;
            end
            if (cfg_req !== cfg_ack) begin
                rdata_held = 1'b0;
            end

            // Transfers requested and transfers acknowledged
            if (cfg_req !== last_req) begin
                request_toggles = request_toggles + 1;
            end
            if (cfg_ack !== last_ack) begin
                acknowledge_toggles = acknowledge_toggles + 1;
            end
        end

        last_req   = cfg_req;
        last_ack   = cfg_ack;
        last_write = cfg_write;
        rdata_2    = rdata_1;
        rdata_1    = cfg_rdata;
    end

    // =======================================================================
    // Register port master
    // =======================================================================

    // Acknowledge latency in cfg_clk cycles, counted from the edge that
    // takes the request while the core is out of reset
    localparam int ACK_LATENCY_MIN = 2;
    localparam int ACK_LATENCY_MAX = 3;

    realtime transfer_end_time;
    int      request_cycle;
    int      latency_min;
    int      latency_max;
    logic    check_latency;

    initial begin
        transfer_end_time = -1.0;
        request_cycle     = 0;
        latency_min       = 1_000;
        latency_max       = 0;
        check_latency     = 1'b1;
    end

    // Toggle cfg_req at a falling edge of cfg_clk. A transfer that follows
    // an acknowledge starts in the same cycle, as a master at full rate does.
    task automatic request(input logic write, input logic [11:0] address, input logic [31:0] data);
        if ($realtime != transfer_end_time) begin
            @(negedge cfg_clk);
        end
        if (cfg_ack !== cfg_req) begin
            fail("register transfer started while another is outstanding");
        end
        cfg_write     = write;
        cfg_addr      = address;
        cfg_wdata     = data;
        cfg_req       = ~cfg_req;
        request_cycle = cfg_cycle;
    endtask

    // Wait for cfg_ack to reach cfg_req; returns the cycles from the take.
    // A late acknowledge is an error, and one missing for TRANSFER_CYCLES
    // ends the run.
    task automatic wait_ack(input int limit, output int latency);
        int waited;
        waited = 0;
        while (cfg_ack !== cfg_req && waited < TRANSFER_CYCLES) begin
            @(negedge cfg_clk);
            waited = waited + 1;
            if (waited == limit && cfg_ack !== cfg_req && limit < TRANSFER_CYCLES) begin
                fail($sformatf("no cfg_ack within %0d cfg_clk cycles of the request to 0x%03h", limit, cfg_addr));
            end
        end
        latency = cfg_cycle - request_cycle - 1;
        if (cfg_ack !== cfg_req) begin
            fail_stuck($sformatf("no cfg_ack within %0d cfg_clk cycles of the request to 0x%03h", TRANSFER_CYCLES, cfg_addr));
        end
        transfer_end_time = $realtime;
    endtask

    task automatic register_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                                     output logic [31:0] read_data);
        int latency;
        request(write, address, data);
        wait_ack(TRANSFER_CYCLES, latency);
        read_data = cfg_rdata;
        if (check_latency) begin
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            if (latency < ACK_LATENCY_MIN || latency > ACK_LATENCY_MAX) begin
                fail($sformatf("cfg_ack %0d cfg_clk cycles after the take of the request to 0x%03h, expected %0d to %0d",
                               latency, address, ACK_LATENCY_MIN, ACK_LATENCY_MAX));
            end
        end
    endtask

    task automatic register_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        register_transfer(1'b1, address, data, ignored);
    endtask

    task automatic register_read(input logic [11:0] address, output logic [31:0] data);
        register_transfer(1'b0, address, 32'd0, data);
    endtask

    task automatic register_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
        logic [31:0] value;
        register_read(address, value);
        if ((value & mask) !== (expected & mask)) begin
            fail($sformatf("read of 0x%03h: expected 0x%08h under mask 0x%08h, got 0x%08h",
                           address, expected, mask, value));
        end
    endtask

    // Message pass seen by the program, for the PASS_CYCLES bounds
    logic [2:0] pass_code;
    int         pass_start_cycle;
    int         pass_end_cycle;
    logic       pass_timed;
    logic       block_idle;

    initial begin
        pass_code        = 3'd0;
        pass_start_cycle = 0;
        pass_end_cycle   = 0;
        pass_timed       = 1'b0;
        block_idle       = 1'b0;
    end

    task automatic wait_idle(input int limit);
        logic [31:0] value;
        int          start;
        start = cycle;
        forever begin
            register_read(REG_STATUS, value);
            if (!value[0]) begin
                block_idle     = 1'b1;
                pass_end_cycle = cycle;
                break;
            end
            if (cycle - start > limit) begin
                fail_stuck($sformatf("BUSY still set %0d cycles after WAIT_IDLE began (STATUS 0x%08h)", cycle - start, value));
                break;
            end
        end
    endtask

    // The first transfer after a reset waits until the register port sees the
    // core out of reset, so its latency is not checked here.
    task automatic wait_sweep;
        logic [31:0] value;
        int          start;
        logic        timed;
        timed = check_latency;
        check_latency = 1'b0;
        start = cycle;
        forever begin
            register_read(REG_STATUS, value);
            if (!value[6]) begin
                block_idle = !value[0];
                break;
            end
            if (cycle - start > 10 * SWEEP_CYCLES) begin
                fail_stuck($sformatf("SWEEP still set %0d cycles after reset", cycle - start));
                break;
            end
        end
        check_latency = timed;
    endtask

    // =======================================================================
    // Case data
    // =======================================================================

    logic [127:0] program_words  [PROGRAM_DEPTH];
    logic [63:0]  edge_records   [EDGE_DEPTH];
    logic [128:0] input_beats    [BEAT_DEPTH];
    logic [128:0] expected_beats [BEAT_DEPTH];

    string case_root;
    string case_directory;
    logic  edges_loaded;
    logic  inputs_loaded;
    logic  outputs_loaded;

    initial begin
        case_root = "tests/cases";
        void'($value$plusargs("cases=%s", case_root));
        edges_loaded   = 1'b0;
        inputs_loaded  = 1'b0;
        outputs_loaded = 1'b0;
    end

    // Stall pattern, a xorshift generator seeded from the program
    function automatic logic [31:0] next_random(input logic [31:0] state);
        logic [31:0] value;
        value = (state == 32'd0) ? 32'h1234_5679 : state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    // =======================================================================
    // Stream drivers
    // =======================================================================

    // Drivers change inputs at falling edges of clk and read edge_ready,
    // s_axis_tready and the m_axis outputs there, so a beat offered with
    // ready high is taken at the next rising edge.
    task automatic send_edges(input int first, input int count, input int gap, input int pattern = PATTERN_PLAIN);
        int stalled;
        if (pattern == PATTERN_ALTERNATE) begin
            send_edges_toggled(first, count);
            return;
        end
        @(negedge clk);
        for (int index = first; index < first + count; index++) begin
            edge_valid = 1'b1;
            edge_data  = edge_records[index];
            stalled    = 0;
            while (!edge_ready) begin
                @(negedge clk);
                stalled = stalled + 1;
                if (stalled > STALL_CYCLES) begin
                    fail_stuck($sformatf("edge record %0d not taken within %0d cycles", index, STALL_CYCLES));
                    edge_valid = 1'b0;
                    return;
                end
            end
            @(negedge clk);
            if (gap != 0) begin
                edge_valid = 1'b0;
                repeat (gap) @(negedge clk);
            end
        end
        edge_valid = 1'b0;
    endtask

    // edge_valid toggles every cycle whatever edge_ready does, and a record
    // stays on edge_data until it is taken. The intake's pace makes
    // edge_ready fall and rise, and both mismatched phases must occur, or
    // the slice was never made to hold a record.
    task automatic send_edges_toggled(input int first, input int count);
        int index;
        int stalled;
        int refused;
        int unused;
        index   = first;
        stalled = 0;
        refused = 0;
        unused  = 0;
        @(negedge clk);
        edge_valid = 1'b1;
        while (index < first + count) begin
            edge_data = edge_records[index];
            if (edge_valid && edge_ready) begin
                index   = index + 1;
                stalled = 0;
            end else begin
                if (edge_valid) begin
                    refused = refused + 1;
                end else if (edge_ready) begin
                    unused = unused + 1;
                end
                stalled = stalled + 1;
                if (stalled > STALL_CYCLES) begin
                    fail_stuck($sformatf("edge record %0d not taken within %0d cycles", index, STALL_CYCLES));
                    edge_valid = 1'b0;
                    return;
                end
            end
            @(negedge clk);
            edge_valid = ~edge_valid;
        end
        edge_valid = 1'b0;
        $display("edge records %0d to %0d, edge_valid toggled: %0d cycles refused by edge_ready, %0d cycles ready with no record",
                 first, first + count - 1, refused, unused);
        if (refused == 0 || unused == 0) begin
            fail($sformatf("edge records %0d to %0d never met edge_ready in both phases (%0d refused, %0d unused)",
                           first, first + count - 1, refused, unused));
        end
    endtask

    // A full-rate stretch must move one beat every cycle
    task automatic check_rate(input string stream, input int first, input int count, input int span,
                              input int pattern);
        $display("%s beats %0d to %0d: %0d beats in %0d cycles", stream, first, first + count - 1, count, span);
        if (pattern == PATTERN_FULL_RATE && span != count) begin
            fail($sformatf("%s beats %0d to %0d at full rate took %0d cycles, expected %0d",
                           stream, first, first + count - 1, span, count));
        end
    endtask

    task automatic send_beats(input int first, input int count, input int stall, input int pattern = PATTERN_PLAIN);
        logic [31:0] state;
        int          stalled;
        int          first_taken;
        int          last_taken;
        state       = stall;
        first_taken = 0;
        last_taken  = 0;
        @(negedge clk);
        for (int index = first; index < first + count; index++) begin
            if (stall != 0) begin
                state = next_random(state);
                while (state[2:0] < 3'd3) begin
                    s_axis_tvalid = 1'b0;
                    @(negedge clk);
                    state = next_random(state);
                end
            end
            s_axis_tvalid = 1'b1;
            s_axis_tdata  = input_beats[index][127:0];
            s_axis_tlast  = input_beats[index][128];
            stalled       = 0;
            while (!s_axis_tready) begin
                @(negedge clk);
                stalled = stalled + 1;
                if (stalled > STALL_CYCLES) begin
                    fail_stuck($sformatf("input beat %0d not taken within %0d cycles", index, STALL_CYCLES));
                    s_axis_tvalid = 1'b0;
                    return;
                end
            end
            if (index == first) begin
                first_taken = cycle;
            end
            last_taken = cycle;
            @(negedge clk);
            if (pattern == PATTERN_ALTERNATE) begin
                s_axis_tvalid = 1'b0;
                @(negedge clk);
            end
        end
        s_axis_tvalid = 1'b0;
        s_axis_tlast  = 1'b0;
        if (pattern != PATTERN_PLAIN) begin
            check_rate("input", first, count, last_taken - first_taken + 1, pattern);
        end
    endtask

    // Stores with a pattern take a whole pass 7, so no beat may follow
    // their last one.
    task automatic take_beats(input int first, input int count, input int stall, input int pattern = PATTERN_PLAIN);
        logic [31:0] state;
        int          index;
        int          stalled;
        int          mismatches;
        int          first_taken;
        int          last_taken;
        logic        phase;
        state       = stall;
        index       = first;
        stalled     = 0;
        mismatches  = 0;
        first_taken = 0;
        last_taken  = 0;
        phase       = 1'b1;
        @(negedge clk);
        while (index < first + count) begin
            if (pattern == PATTERN_ALTERNATE) begin
                m_axis_tready = phase;
                phase         = ~phase;
            end else if (stall != 0) begin
                state = next_random(state);
                m_axis_tready = (state[2:0] >= 3'd3);
            end else begin
                m_axis_tready = 1'b1;
            end
            if (m_axis_tready && m_axis_tvalid) begin
                if (m_axis_tdata !== expected_beats[index][127:0] || m_axis_tlast !== expected_beats[index][128]) begin
                    mismatches = mismatches + 1;
                    if (mismatches <= 8) begin
                        fail($sformatf("output beat %0d: expected 0x%032h last %0b, got 0x%032h last %0b",
                                       index, expected_beats[index][127:0], expected_beats[index][128],
                                       m_axis_tdata, m_axis_tlast));
                    end
                end
                if (index == first) begin
                    first_taken = cycle;
                end
                last_taken = cycle;
                index      = index + 1;
                stalled    = 0;
            end else begin
                stalled = stalled + 1;
                if (stalled > STALL_CYCLES) begin
                    fail_stuck($sformatf("output beat %0d not offered within %0d cycles", index, STALL_CYCLES));
                    break;
                end
            end
            @(negedge clk);
        end
        if (pattern != PATTERN_PLAIN) begin
            repeat (TAIL_CYCLES) begin
                m_axis_tready = phase | (pattern == PATTERN_FULL_RATE);
                phase         = ~phase;
                if (m_axis_tvalid !== 1'b0) begin
                    fail($sformatf("m_axis_tvalid high after output beat %0d, the last of the pass", first + count - 1));
                    break;
                end
                @(negedge clk);
            end
            check_rate("output", first, count, last_taken - first_taken + 1, pattern);
        end
        m_axis_tready = 1'b0;
        if (mismatches > 8) begin
            fail($sformatf("%0d output beats of %0d to %0d differ in all", mismatches, first, first + count - 1));
        end
    endtask

    // =======================================================================
    // Case programs
    // =======================================================================

    task automatic print_figure;
        logic [31:0] pass_cycles;
        logic [31:0] edge_count;
        real         edge_cycles;
        int          interval;
        int          shortest;
        int          longest;
        register_read(REG_PASS_CYCLES, pass_cycles);
        register_read(REG_EDGE_COUNT, edge_count);
        edge_cycles = (edge_count == 0) ? 0.0 : real'(pass_cycles) / real'(edge_count);
        $display("pass cycles %0d, edge count %0d", pass_cycles, edge_count);
        $display("FIGURE edge_cycles %0.2f", edge_cycles);

        // PASS_CYCLES lies within the pass that the bench started and saw end
        if (pass_timed && block_idle && edge_count > 0) begin
            interval = (pass_code == 3'd4) ? INTER_INTERVAL_MIN : EMBED_INTERVAL_MIN;
            shortest = (int'(edge_count) - 1) * interval;
            longest  = pass_end_cycle - pass_start_cycle;
            if (int'(pass_cycles) < shortest || int'(pass_cycles) > longest) begin
                fail($sformatf("PASS_CYCLES %0d of pass %0d on %0d edges outside %0d to %0d cycles",
                               pass_cycles, pass_code, edge_count, shortest, longest));
            end
        end
    endtask

    task automatic check_pass_cycles(input logic [31:0] shortest, input logic [31:0] longest);
        logic [31:0] pass_cycles;
        register_read(REG_PASS_CYCLES, pass_cycles);
        $display("pass cycles %0d, expected %0d to %0d", pass_cycles, shortest, longest);
        if ($isunknown(pass_cycles) || pass_cycles < shortest || pass_cycles > longest) begin
            fail($sformatf("PASS_CYCLES %0d outside %0d to %0d", pass_cycles, shortest, longest));
        end
    endtask

    task automatic run_case(input string name);
        logic [127:0] word;
        int           step;
        int           start;
        int           write_start;

        case_directory = {case_root, "/", name};
        context_name   = name;
        edges_loaded   = 1'b0;
        inputs_loaded  = 1'b0;
        outputs_loaded = 1'b0;
        $readmemh({case_directory, "/program.hex"}, program_words);
        start = cycle;

        for (step = 0; step < PROGRAM_DEPTH; step++) begin
            word = program_words[step];
            context_name = $sformatf("%s step %0d", name, step);
            case (word[127:120])
                OP_WRITE: begin
                    write_start = cycle;
                    register_write(word[107:96], word[31:0]);
                    if (word[107:96] == REG_CONTROL && word[2:0] != 3'd0) begin
                        pass_timed = block_idle && (word[2:0] >= 3'd2 && word[2:0] <= 3'd4);
                        pass_code = word[2:0];
                        pass_start_cycle = write_start;
                        block_idle = 1'b0;
                    end
                end
                OP_READ: begin
                    register_check(word[107:96], word[31:0], word[63:32]);
                end
                OP_WAIT_IDLE: begin
                    wait_idle(int'(word[31:0]));
                end
                OP_EDGES: begin
                    if (!edges_loaded) begin
                        $readmemh({case_directory, "/edges.hex"}, edge_records);
                        edges_loaded = 1'b1;
                    end
                    send_edges(int'(word[31:0]), int'(word[63:32]), int'(word[79:64]), int'(word[95:80]));
                end
                OP_LOAD: begin
                    if (!inputs_loaded) begin
                        $readmemh({case_directory, "/tensors_in.hex"}, input_beats);
                        inputs_loaded = 1'b1;
                    end
                    send_beats(int'(word[31:0]), int'(word[63:32]), int'(word[79:64]), int'(word[95:80]));
                end
                OP_STORE: begin
                    if (!outputs_loaded) begin
                        $readmemh({case_directory, "/expected_out.hex"}, expected_beats);
                        outputs_loaded = 1'b1;
                    end
                    take_beats(int'(word[31:0]), int'(word[63:32]), int'(word[79:64]), int'(word[95:80]));
                end
                OP_IDLE: begin
                    repeat (int'(word[31:0])) @(negedge clk);
                end
                OP_FIGURE: begin
                    print_figure();
                end
                OP_CYCLES: begin
                    check_pass_cycles(word[31:0], word[63:32]);
                end
                OP_END: begin
                    break;
                end
                default: begin
                    fail($sformatf("unknown opcode 0x%02h", word[127:120]));
                    break;
                end
            endcase
        end

        context_name = name;
        $display("case %s: %0d program steps in %0d cycles", name, step, cycle - start);
    endtask

    // =======================================================================
    // Directed reset runs
    // =======================================================================

    // Edge records of a small sorted domain, displacements inside the table
    function automatic logic [63:0] directed_edge(input int index);
        logic [5:0]  first_atom;
        logic [5:0]  second_atom;
        logic [15:0] dx;
        logic [15:0] dy;
        logic [15:0] dz;
        first_atom  = 6'((index / 8) % 64);
        second_atom = 6'((index / 8 + 1 + index % 8) % 64);
        dx          = 16'(1024 + (index * 389) % 4096);
        dy          = 16'(-2048 + (index * 211) % 4096);
        dz          = 16'(512 + (index * 97) % 2048);
        return {4'b0000, dz, dy, dx, second_atom, first_atom};
    endfunction

    localparam logic [63:0] END_RECORD = 64'h3000_0000_0000_0000;

    // Tensor beats for a load that pass 7 must give back unchanged
    task automatic make_directed_beats(input logic [31:0] seed);
        logic [31:0] state;
        state = seed;
        for (int index = 0; index < TENSOR_BEATS; index++) begin
            for (int part = 0; part < 4; part++) begin
                state = next_random(state);
                input_beats[index][32 * part +: 32] = state;
            end
            input_beats[index][128] = (index == TENSOR_BEATS - 1);
            expected_beats[index]   = input_beats[index];
        end
        inputs_loaded  = 1'b0;
        outputs_loaded = 1'b0;
    endtask

    // Offer every stream while no pass has asked for one
    task automatic offer_all_streams(input logic [63:0] record);
        edge_valid    = 1'b1;
        edge_data     = record;
        s_axis_tvalid = 1'b1;
        s_axis_tdata  = input_beats[0][127:0];
        s_axis_tlast  = 1'b0;
        m_axis_tready = 1'b1;
    endtask

    task automatic withdraw_all_streams;
        edge_valid    = 1'b0;
        s_axis_tvalid = 1'b0;
        m_axis_tready = 1'b0;
    endtask

    task automatic expect_no_transfers(input int cycles, input string when);
        int edges;
        int loads;
        int stores;
        edges  = edge_transfers;
        loads  = load_transfers;
        stores = store_transfers;
        repeat (cycles) @(negedge clk);
        if (edge_transfers != edges || load_transfers != loads || store_transfers != stores) begin
            fail($sformatf("%s: %0d edge records, %0d input beats and %0d output beats taken with no pass asking",
                           when, edge_transfers - edges, load_transfers - loads, store_transfers - stores));
        end
    endtask

    function automatic int transfers_of(input int stream);
        case (stream)
            0:       return edge_transfers;
            1:       return load_transfers;
            default: return store_transfers;
        endcase
    endfunction

    // Stream 0 is the edge stream, 1 the tensor input and 2 the tensor output
    task automatic wait_transfers(input int stream, input int target);
        int waited;
        waited = 0;
        while (transfers_of(stream) < target && waited < STALL_CYCLES) begin
            @(negedge clk);
            waited = waited + 1;
        end
        if (transfers_of(stream) < target) begin
            fail_stuck($sformatf("stream %0d reached %0d transfers of %0d within %0d cycles",
                           stream, transfers_of(stream), target, STALL_CYCLES));
        end
    endtask

    task automatic power_up;
        context_name = "power-up";
        repeat (6) @(negedge cfg_clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        if (cfg_ack !== cfg_req) begin
            fail("cfg_ack differs from cfg_req after both resets");
        end
        cfg_armed = 1'b1;
        wait_sweep();
    endtask

    // Core reset alone
    task automatic reset_core_test;
        logic [31:0] value;
        int          latency;
        int          index;
        int          release_cycle;
        int          release_cfg_cycle;
        int          first_beat_cycle;
        int          loads;

        make_directed_beats(32'h0C0F_FEE5);

        // -------------------------------------------------------------------
        // Edge stream cut by rst_n, with a request made inside the reset
        // -------------------------------------------------------------------
        context_name = "rst_n during edges";
        register_write(REG_CONTROL, CMD_WEIGHTS_READY);
        register_write(REG_CONTROL, CMD_EMBED_STREAM);
        for (index = 0; index < 64; index++) begin
            edge_records[index] = directed_edge(index);
        end
        send_edges(0, 64, 0);
        if (edge_transfers != 64) begin
            fail($sformatf("%0d edge records taken before the reset, expected 64", edge_transfers));
        end

        @(negedge clk);
        offer_all_streams(directed_edge(64));
        rst_n = 1'b0;
        check_latency = 1'b0;
        fork
            begin
                repeat (4) @(negedge cfg_clk);
                request(1'b1, REG_CONTROL, CMD_WEIGHTS_READY);
                while (!rst_n) begin
                    @(negedge cfg_clk);
                    if (!rst_n && cfg_ack === cfg_req) begin
                        fail("request made during rst_n was acknowledged before the release");
                    end
                end
            end
            begin
                repeat (RESET_CYCLES + 10) @(negedge clk);
                rst_n = 1'b1;
                release_cfg_cycle = cfg_cycle;
            end
        join
        fork
            expect_no_transfers(QUIET_CYCLES, "after rst_n with streams offered from its first cycle");
            begin
                wait_ack(12, latency);
                if (cfg_cycle - release_cfg_cycle < 3) begin
                    fail($sformatf("request held over rst_n acknowledged %0d cfg_clk cycles after the release",
                                   cfg_cycle - release_cfg_cycle));
                end
            end
        join
        withdraw_all_streams();
        check_latency = 1'b1;

        register_check(REG_STATUS, STATUS_WEIGHTS_READY, STATUS_DEFINED);
        register_check(REG_EDGE_COUNT, 32'd0, 32'hFFFF_FFFF);
        register_check(REG_PASS_CYCLES, 32'd0, 32'hFFFF_FFFF);

        // -------------------------------------------------------------------
        // Read in flight at rst_n returns the held data
        // -------------------------------------------------------------------
        context_name = "rst_n during a read";
        register_check(REG_STATUS, STATUS_WEIGHTS_READY, STATUS_DEFINED);
        request(1'b0, REG_EDGE_COUNT, 32'd0);
        @(posedge cfg_clk);
        @(negedge clk);
        rst_n = 1'b0;
        index = cycle;
        wait_ack(8, latency);
        if (rst_n !== 1'b0) begin
            fail("read in flight at rst_n was not acknowledged during the reset");
        end
        if (latency > ACK_LATENCY_MAX) begin
            fail($sformatf("read in flight at rst_n acknowledged %0d cfg_clk cycles after its take", latency));
        end
        if (cfg_rdata !== STATUS_WEIGHTS_READY) begin
            fail($sformatf("read in flight at rst_n returned 0x%08h, expected the held 0x%08h",
                           cfg_rdata, STATUS_WEIGHTS_READY));
        end
        while (cycle - index < RESET_CYCLES) begin
            @(negedge clk);
        end

        // -------------------------------------------------------------------
        // First cycle after rst_n: a read, then a load held by the sweep
        // -------------------------------------------------------------------
        context_name = "first cycle after rst_n";
        @(negedge clk);
        rst_n = 1'b1;
        release_cycle = cycle;
        release_cfg_cycle = cfg_cycle;
        s_axis_tvalid = 1'b1;
        s_axis_tdata  = input_beats[0][127:0];
        s_axis_tlast  = 1'b0;
        request(1'b0, REG_STATUS, 32'd0);
        wait_ack(16, latency);
        value = cfg_rdata;
        if (cfg_cycle - release_cfg_cycle < 3) begin
            fail($sformatf("read made in the first cycle after rst_n acknowledged after %0d cfg_clk cycles",
                           cfg_cycle - release_cfg_cycle));
        end
        if ((value & STATUS_DEFINED) !== STATUS_SWEEP) begin
            fail($sformatf("STATUS read in the first cycle after rst_n: expected 0x%08h, got 0x%08h",
                           STATUS_SWEEP, value));
        end

        register_write(REG_CONTROL, CMD_LOAD);
        first_load_cycle = 0;
        send_beats(0, 200, 0);
        first_beat_cycle = first_load_cycle;
        if (first_beat_cycle - release_cycle < SWEEP_CYCLES) begin
            fail($sformatf("load written during the sweep took its first beat %0d cycles after rst_n, before the sweep ended",
                           first_beat_cycle - release_cycle));
        end

        // -------------------------------------------------------------------
        // Tensor load cut by rst_n
        // -------------------------------------------------------------------
        context_name = "rst_n during a load";
        offer_all_streams(directed_edge(0));
        s_axis_tdata = input_beats[200][127:0];
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        expect_no_transfers(QUIET_CYCLES, "after rst_n cut a load");
        withdraw_all_streams();
        register_check(REG_STATUS, 32'd0, STATUS_DEFINED);

        // -------------------------------------------------------------------
        // Tensor store cut by rst_n, with a load command in flight
        // -------------------------------------------------------------------
        context_name = "rst_n during a store";
        register_write(REG_CONTROL, CMD_STORE);
        @(negedge clk);
        m_axis_tready = 1'b1;
        wait_transfers(2, store_transfers + 100);
        request(1'b1, REG_CONTROL, CMD_LOAD);
        @(posedge cfg_clk);
        @(negedge clk);
        offer_all_streams(directed_edge(0));
        rst_n = 1'b0;
        index = cycle;
        wait_ack(8, latency);
        if (rst_n !== 1'b0) begin
            fail("write in flight at rst_n was not acknowledged during the reset");
        end
        while (cycle - index < RESET_CYCLES) begin
            @(negedge clk);
        end
        rst_n = 1'b1;
        expect_no_transfers(2 * QUIET_CYCLES, "after rst_n with a load command in flight");
        withdraw_all_streams();
        register_check(REG_STATUS, 32'd0, STATUS_DEFINED);

        // -------------------------------------------------------------------
        // Normal operation afterwards
        // -------------------------------------------------------------------
        wait_sweep();
        run_case("smoke");
    endtask

    // =======================================================================
    // Request held across both resets
    // =======================================================================

    // cfg_ack sampled against cfg_req while no transfer is outstanding
    logic held_watch;
    int   held_misses;
    int   held_first_miss;
    int   held_errors;

    initial begin
        held_watch      = 1'b0;
        held_misses     = 0;
        held_first_miss = 0;
        held_errors     = 0;
    end

    always @(negedge cfg_clk) begin
        #(CFG_PERIOD_NS / 4.0);
        if (held_watch && cfg_ack !== cfg_req) begin
            if (held_misses == 0) begin
                held_first_miss = cfg_cycle;
            end
            held_misses = held_misses + 1;
        end
    end

    // A CONTROL write as the last transfer, leaving cfg_req and cfg_ack at 1,
    // and its pass seen at the ports. Pass 7 runs to its end and pass 1 is
    // left waiting for beats.
    task automatic write_held_command(input logic [31:0] command, output int requests, output int acknowledges);
        int stores;
        int waited;
        if (cfg_req === 1'b1) begin
            register_check(REG_STATUS, 32'd0, STATUS_DEFINED);
        end
        m_axis_tready = 1'b1;
        stores = store_transfers;
        register_write(REG_CONTROL, command);

        if (command == CMD_STORE) begin
            wait_transfers(2, stores + TENSOR_BEATS);
            repeat (TAIL_CYCLES) @(negedge clk);
            if (m_axis_tvalid !== 1'b0) begin
                fail("m_axis_tvalid high after the last beat of pass 7");
            end
        end else begin
            waited = 0;
            while (s_axis_tready !== 1'b1 && waited < QUIET_CYCLES) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (s_axis_tready !== 1'b1) begin
                fail($sformatf("s_axis_tready still low %0d cycles after CONTROL 0x%0h", waited, command));
            end
        end

        // The port monitor counts an acknowledge a quarter period after the
        // falling edge that wait_ack returns on, so the counts are taken at
        // the next rising edge.
        @(posedge cfg_clk);
        requests     = request_toggles;
        acknowledges = acknowledge_toggles;
        held_misses  = 0;
        held_errors  = errors;
        held_watch   = 1'b1;
    endtask

    // Ports of the streams closed with no pass asked for
    task automatic expect_closed_ports(input int cycles);
        int stores;
        int ready_cycles;
        int valid_cycles;
        int edge_cycles;
        stores       = store_transfers;
        ready_cycles = 0;
        valid_cycles = 0;
        edge_cycles  = 0;
        repeat (cycles) begin
            @(negedge clk);
            if (s_axis_tready !== 1'b0) ready_cycles = ready_cycles + 1;
            if (m_axis_tvalid !== 1'b0) valid_cycles = valid_cycles + 1;
            if (edge_ready !== 1'b0) edge_cycles = edge_cycles + 1;
        end
        if (ready_cycles != 0 || valid_cycles != 0 || edge_cycles != 0 || store_transfers != stores) begin
            fail($sformatf("with no pass asked for, s_axis_tready high in %0d cycles, m_axis_tvalid in %0d, edge_ready in %0d, %0d output beats",
                           ready_cycles, valid_cycles, edge_cycles, store_transfers - stores));
        end
    endtask

    // No access beyond the requested ones, then STATUS as after rst_n
    task automatic check_held_request(input int requests, input int acknowledges);
        held_watch = 1'b0;
        if (held_misses != 0) begin
            fail($sformatf("cfg_ack differed from cfg_req in %0d cfg_clk cycles from cfg_cycle %0d with no transfer outstanding",
                           held_misses, held_first_miss));
        end
        if (acknowledge_toggles - acknowledges != request_toggles - requests) begin
            fail($sformatf("%0d acknowledges for %0d requests since the last CONTROL write",
                           acknowledge_toggles - acknowledges, request_toggles - requests));
        end
        register_check(REG_STATUS, 32'd0, STATUS_DEFINED);

        // After a miss, rst_n ends whatever pass the extra access started, so
        // that the next step starts from an idle block
        if (errors != held_errors) begin
            @(negedge clk);
            rst_n = 1'b0;
            repeat (LONG_RESET) @(negedge clk);
            rst_n = 1'b1;
            wait_sweep();
        end
    endtask

    // rst_n alone, then cfg_rst_n alone for four cfg_clk cycles. spacing is
    // the number of cfg_clk edges after the release of rst_n that still
    // sample cfg_rst_n high. rst_n is released just after a falling cfg_clk
    // edge, or just before a rising one when late is set, which makes the
    // port see the core's release one cfg_clk cycle later.
    task automatic reset_spacing_step(input logic [31:0] command, input int core_cycles, input logic late,
                                      input int spacing);
        realtime rise_time;
        int      requests;
        int      acknowledges;
        context_name = $sformatf("cfg_rst_n %0d cfg_clk cycles after rst_n, CONTROL 0x%0h", spacing, command);
        write_held_command(command, requests, acknowledges);

        @(negedge clk);
        rst_n = 1'b0;
        repeat (core_cycles) @(negedge clk);
        @(negedge cfg_clk);
        rise_time = $realtime + CFG_PERIOD_NS / 2.0;
        @(negedge clk);
        while (late && $realtime + period_ns < rise_time) begin
            @(negedge clk);
        end
        rst_n = 1'b1;
        fork
            begin
                repeat (spacing) @(negedge cfg_clk);
                cfg_rst_n = 1'b0;
                repeat (4) @(negedge cfg_clk);
                cfg_rst_n = 1'b1;
            end
            expect_closed_ports(SWEEP_CYCLES + QUIET_CYCLES);
        join
        check_held_request(requests, acknowledges);
    endtask

    // cfg_rst_n first and rst_n within it, released in either order
    task automatic reset_overlap_step(input logic [31:0] command, input logic core_first);
        int    requests;
        int    acknowledges;
        string first_release;
        first_release = core_first ? "rst_n" : "cfg_rst_n";
        context_name  = $sformatf("rst_n within cfg_rst_n, %s released first, CONTROL 0x%0h", first_release, command);
        write_held_command(command, requests, acknowledges);

        @(negedge cfg_clk);
        cfg_rst_n = 1'b0;
        repeat (2) @(negedge cfg_clk);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (LONG_RESET) @(negedge clk);
        if (!core_first) begin
            @(negedge cfg_clk);
            cfg_rst_n = 1'b1;
            repeat (4) @(negedge cfg_clk);
            @(negedge clk);
        end
        rst_n = 1'b1;
        fork
            begin
                if (core_first) begin
                    repeat (4) @(negedge cfg_clk);
                    cfg_rst_n = 1'b1;
                end
            end
            expect_closed_ports(SWEEP_CYCLES + QUIET_CYCLES);
        join
        check_held_request(requests, acknowledges);
    endtask

    // Register port reset alone
    task automatic reset_cfg_test;
        logic [31:0] value;
        int          latency;
        int          index;
        int          edges;
        int          loads;
        int          stores;
        int          release_cfg_cycle;

        make_directed_beats(32'h5EED_0CF6);
        for (index = 0; index < 200; index++) begin
            edge_records[index] = directed_edge(index);
        end
        edge_records[200] = END_RECORD;

        // -------------------------------------------------------------------
        // cfg_rst_n after three transfers, the last one starting pass 2
        // -------------------------------------------------------------------
        context_name = "cfg_rst_n after a pass command";
        if (cfg_req === 1'b1) begin
            register_check(REG_STATUS, 32'd0, STATUS_DEFINED);
        end
        register_write(REG_CONTROL, CMD_WEIGHTS_READY);
        register_check(REG_STATUS, STATUS_WEIGHTS_READY, STATUS_DEFINED);
        register_write(REG_CONTROL, CMD_EMBED_STREAM);
        if (cfg_req !== 1'b1 || cfg_ack !== 1'b1) begin
            fail("request and acknowledge not both high after three transfers");
        end
        fork
            send_edges(0, 201, 0);
            begin
                repeat (15) @(negedge cfg_clk);
                edges = edge_transfers;
                cfg_rst_n = 1'b0;
                repeat (6) begin
                    @(negedge cfg_clk);
                    if (cfg_ack !== 1'b1) begin
                        fail("cfg_ack moved during cfg_rst_n with no transfer in flight");
                    end
                end
                if (edge_transfers == edges) begin
                    fail("edge stream stopped during cfg_rst_n");
                end
                cfg_rst_n = 1'b1;
            end
        join
        repeat (8) @(negedge cfg_clk);
        if (cfg_ack !== 1'b1 || cfg_req !== 1'b1) begin
            fail("register port left its idle level after cfg_rst_n");
        end
        wait_idle(5_000);
        register_check(REG_STATUS, 32'd0, STATUS_DEFINED);
        register_check(REG_EDGE_COUNT, 32'd200, 32'hFFFF_FFFF);

        // Node update clears the sums of this pass
        register_write(REG_CONTROL, CMD_UPDATE_EMBED);
        wait_idle(20_000);

        // -------------------------------------------------------------------
        // Read handed over before cfg_rst_n, request made during it
        // -------------------------------------------------------------------
        context_name = "cfg_rst_n during a read";
        register_check(REG_STATUS, 32'd0, STATUS_DEFINED);
        request(1'b0, REG_EDGE_COUNT, 32'd0);
        @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b0;
        check_latency = 1'b0;
        wait_ack(8, latency);
        if (cfg_rst_n !== 1'b0) begin
            fail("read handed over before cfg_rst_n was not acknowledged during the reset");
        end
        if (latency < ACK_LATENCY_MIN || latency > ACK_LATENCY_MAX) begin
            fail($sformatf("read handed over before cfg_rst_n acknowledged %0d cycles after its take", latency));
        end
        if (cfg_rdata !== 32'd200) begin
            fail($sformatf("read handed over before cfg_rst_n returned 0x%08h, expected 0x%08h", cfg_rdata, 32'd200));
        end

        context_name = "request during cfg_rst_n";
        request(1'b1, REG_CONTROL, CMD_LOAD);
        repeat (4) begin
            @(negedge cfg_clk);
            if (cfg_ack === cfg_req) begin
                fail("request made during cfg_rst_n was acknowledged before the release");
            end
        end
        cfg_rst_n = 1'b1;
        release_cfg_cycle = cfg_cycle;
        wait_ack(8, latency);
        latency = cfg_cycle - release_cfg_cycle - 1;
        if (latency < ACK_LATENCY_MIN || latency > ACK_LATENCY_MAX) begin
            fail($sformatf("request made during cfg_rst_n acknowledged %0d cycles after the first cycle out of it",
                           latency));
        end
        check_latency = 1'b1;

        // -------------------------------------------------------------------
        // Load across cfg_rst_n, request in the first cycle after it
        // -------------------------------------------------------------------
        context_name = "cfg_rst_n during a load";
        loads = load_transfers;
        fork
            send_beats(0, TENSOR_BEATS, 7);
            begin
                wait_transfers(1, loads + 100);
                request(1'b0, REG_STATUS, 32'd0);
                @(posedge cfg_clk);
                @(negedge cfg_clk);
                cfg_rst_n = 1'b0;
                check_latency = 1'b0;
                wait_ack(8, latency);
                if ((cfg_rdata & STATUS_DEFINED) !== STATUS_BUSY) begin
                    fail($sformatf("STATUS handed over before cfg_rst_n in a load: expected 0x%08h, got 0x%08h",
                                   STATUS_BUSY, cfg_rdata));
                end
                loads = load_transfers;
                repeat (4) @(negedge cfg_clk);
                if (load_transfers == loads) begin
                    fail("load stopped during cfg_rst_n");
                end
                cfg_rst_n = 1'b1;
                release_cfg_cycle = cfg_cycle;
                transfer_end_time = $realtime;
                request(1'b0, REG_STATUS, 32'd0);
                wait_ack(8, latency);
                latency = cfg_cycle - release_cfg_cycle - 1;
                if (latency < ACK_LATENCY_MIN || latency > ACK_LATENCY_MAX) begin
                    fail($sformatf("request in the first cycle after cfg_rst_n acknowledged %0d cycles after it",
                                   latency));
                end
                if ((cfg_rdata & STATUS_DEFINED) !== STATUS_BUSY) begin
                    fail($sformatf("STATUS in the first cycle after cfg_rst_n: expected 0x%08h, got 0x%08h",
                                   STATUS_BUSY, cfg_rdata));
                end
                check_latency = 1'b1;
            end
        join
        wait_idle(5_000);
        register_check(REG_STATUS, 32'd0, STATUS_DEFINED);

        // -------------------------------------------------------------------
        // Store across cfg_rst_n gives the load back
        // -------------------------------------------------------------------
        context_name = "cfg_rst_n during a store";
        register_write(REG_CONTROL, CMD_STORE);
        stores = store_transfers;
        fork
            take_beats(0, TENSOR_BEATS, 11);
            begin
                wait_transfers(2, stores + 200);
                @(negedge cfg_clk);
                cfg_rst_n = 1'b0;
                stores = store_transfers;
                repeat (5) @(negedge cfg_clk);
                if (store_transfers == stores) begin
                    fail("store stopped during cfg_rst_n");
                end
                cfg_rst_n = 1'b1;
            end
        join
        wait_idle(5_000);
        register_check(REG_STATUS, 32'd0, STATUS_DEFINED);

        // -------------------------------------------------------------------
        // Request held across rst_n and cfg_rst_n
        // -------------------------------------------------------------------
        for (int spacing = 0; spacing <= 8; spacing++) begin
            reset_spacing_step(CMD_STORE, LONG_RESET, 1'b0, spacing);
            reset_spacing_step(CMD_LOAD, SHORT_RESET, 1'b1, spacing);
        end
        reset_overlap_step(CMD_STORE, 1'b1);
        reset_overlap_step(CMD_LOAD, 1'b0);
        m_axis_tready = 1'b0;

        // -------------------------------------------------------------------
        // Normal operation afterwards
        // -------------------------------------------------------------------
        run_case("smoke");
    endtask

    // =======================================================================
    // Run selection
    // =======================================================================

    initial begin
        string test_name;
        test_name = "workload";
        void'($value$plusargs("test=%s", test_name));

        power_up();
        case (test_name)
            "reset_core": reset_core_test();
            "reset_cfg":  reset_cfg_test();

            // Sign-off allows twelve runs, so the streams case runs here
            // ahead of the slices case.
            "slices": begin
                run_case("streams");
                run_case("slices");
            end
            default:      run_case(test_name);
        endcase

        context_name = test_name;
        if (latency_max > 0) begin
            $display("register port: cfg_ack %0d to %0d cfg_clk cycles after the take", latency_min, latency_max);
        end
        $display("run %s: %0d cycles", test_name, cycle);
        finish_run();
    end

endmodule
