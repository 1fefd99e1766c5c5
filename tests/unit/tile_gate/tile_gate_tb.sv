// ---------------------------------------------------------------------------
// tile_gate_tb.sv  Tile clock gate checks around the top-level testbench
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

// The probes name the RTL's tile gates, tile_clock_on and the tile ports by
// hierarchy. Synthesis flattens the top and renames these nets, so this
// bench runs on the RTL only. The gate-level runs use mpt_top_tb alone,
// which never reaches inside the design.
module tile_gate_tb;

    mpt_top_tb tb ();

    // =======================================================================
    // Constants
    // =======================================================================

    localparam int TILES      = 8;
    localparam int INPUT_BITS = 2;

    // Quiet cycles that make an idle stretch, and reset samples before the
    // checks start
    localparam int STRETCH_CYCLES = 1000;
    localparam int ARM_SAMPLES    = 4;

    // Misses reported one by one for each tile
    localparam int MISSES_SHOWN = 4;

    // =======================================================================
    // Probes
    // =======================================================================

    wire [TILES-1:0]      pin_clock;
    wire [TILES-1:0]      gate_clock;
    wire [TILES-1:0]      gate_enable;
    wire [TILES-1:0]      gate_test;
    wire [TILES-1:0]      clock_on;
    wire [TILES-1:0]      operand_valid;
    wire [TILES-1:0]      node_valid;
    wire [TILES-1:0]      node_taken;
    wire [TILES-1:0]      weight_write;
    wire [TILES-1:0]      weight_swap;
    wire [TILES-1:0]      update_taken;
    wire [TILES-1:0]      result_valid;
    wire [TILES-1:0]      tile_busy;
    // Of the inputs that no valid qualifies, only the reset and the scan
    // enable are watched for change. Data and upd_ready change freely while
    // a gate is closed (upd_ready rises when the bank sweep ends), and the
    // tile samples them only with a valid or in a handshake, checked below.
    wire [INPUT_BITS-1:0] tile_inputs [TILES];

    // tile_clock_on has one bit for each tile or one for all. The
    // replication gives eight copies of a single bit, and its low eight
    // bits are the register itself when it has eight.
    assign clock_on = TILES'({TILES{tb.dut.tile_clock_on}});

    `define TILE_PROBE(t) \
        assign pin_clock[t]     = tb.dut.u_tile_``t``.clk; \
        assign gate_clock[t]    = tb.dut.u_tile_gate_``t``.gated_clk; \
        assign gate_enable[t]   = tb.dut.u_tile_gate_``t``.enable; \
        assign gate_test[t]     = tb.dut.u_tile_gate_``t``.scan_en; \
        assign operand_valid[t] = tb.dut.u_tile_``t``.op_valid; \
        assign node_valid[t]    = tb.dut.u_tile_``t``.nu_valid; \
        assign node_taken[t]    = tb.dut.u_tile_``t``.nu_valid & tb.dut.u_tile_``t``.nu_ready; \
        assign weight_write[t]  = tb.dut.u_tile_``t``.wt_write; \
        assign weight_swap[t]   = tb.dut.u_tile_``t``.wt_swap; \
        assign update_taken[t]  = tb.dut.u_tile_``t``.upd_valid & tb.dut.u_tile_``t``.upd_ready; \
        assign result_valid[t]  = tb.dut.u_tile_``t``.res_valid; \
        assign tile_busy[t]     = tb.dut.u_tile_``t``.busy; \
        assign tile_inputs[t]   = {tb.dut.u_tile_``t``.rst_n, tb.dut.u_tile_``t``.scan_en};

    `TILE_PROBE(0)
    `TILE_PROBE(1)
    `TILE_PROBE(2)
    `TILE_PROBE(3)
    `TILE_PROBE(4)
    `TILE_PROBE(5)
    `TILE_PROBE(6)
    `TILE_PROBE(7)

    `undef TILE_PROBE

    // =======================================================================
    // Run and counters
    // =======================================================================

    string test_name;

    // Cycles, all after the checks are armed
    int run_cycles;
    int idle_cycles;
    int stretch_cycles;
    int stretch_count;
    int current_cycles;
    int run_closed     [TILES];
    int idle_closed    [TILES];
    int stretch_closed [TILES];
    int current_closed [TILES];
    int operand_cycles [TILES];
    int busy_cycles    [TILES];
    int event_cycles   [TILES];
    int misses         [TILES];
    int enable_changes [TILES];

    initial begin
        test_name = "workload";
        void'($value$plusargs("test=%s", test_name));
        run_cycles     = 0;
        idle_cycles    = 0;
        stretch_cycles = 0;
        stretch_count  = 0;
        current_cycles = 0;
        for (int t = 0; t < TILES; t++) begin
            run_closed[t]     = 0;
            idle_closed[t]    = 0;
            stretch_closed[t] = 0;
            current_closed[t] = 0;
            operand_cycles[t] = 0;
            busy_cycles[t]    = 0;
            event_cycles[t]   = 0;
            misses[t]         = 0;
            enable_changes[t] = 0;
        end
    end

    // Faults count in the testbench's errors while it runs. The testbench
    // ends the run at its error limit, and later faults of the same cycle
    // would print its verdict again. Faults found after its verdict are
    // counted here and give a second verdict.
    logic finishing;
    int   late_faults;

    initial begin
        finishing   = 1'b0;
        late_faults = 0;
    end

    task automatic report(input string message);
        if (finishing) begin
            late_faults = late_faults + 1;
            $display("ERROR cycle %0d cfg_cycle %0d [tile gates, run %s]: %s", tb.cycle, tb.cfg_cycle, test_name, message);
        end else if (tb.errors < tb.MAX_ERRORS) begin
            tb.fail(message);
        end
    endtask

    // =======================================================================
    // Idle stretches
    // =======================================================================

    // A stretch is quiet when no pass runs, no register transfer is in
    // flight and no stream is offered. Each tile's gate must be closed for
    // most of every stretch of STRETCH_CYCLES or more.
    task automatic end_stretch;
        if (current_cycles >= STRETCH_CYCLES) begin
            stretch_count  = stretch_count + 1;
            stretch_cycles = stretch_cycles + current_cycles;
            for (int t = 0; t < TILES; t++) begin
                stretch_closed[t] = stretch_closed[t] + current_closed[t];
                if (2 * current_closed[t] <= current_cycles) begin
                    report($sformatf("u_tile_gate_%0d closed in %0d of the %0d cycles of an idle stretch",
                                      t, current_closed[t], current_cycles));
                end
            end
        end
        current_cycles = 0;
        for (int t = 0; t < TILES; t++) begin
            current_closed[t] = 0;
        end
    endtask

    // =======================================================================
    // Checks
    // =======================================================================

    // Tile ports are sampled a quarter period before each rising edge of
    // clk, as the testbench samples its own ports, and the tile's clock pin
    // an eighth of a period after that edge, where it is high only if its
    // gate passed the edge.
    logic                  armed;
    int                    reset_samples;
    logic [TILES-1:0]      need;
    logic [TILES-1:0]      passed;
    logic [TILES-1:0]      last_enable;
    logic                  quiet;
    logic                  block_idle;
    logic [INPUT_BITS-1:0] last_inputs [TILES];
    string                 reason      [TILES];

    initial begin
        armed         = 1'b0;
        reset_samples = 0;
        need          = '0;
        passed        = '0;
        last_enable   = '0;
        quiet         = 1'b0;
        block_idle    = 1'b0;
    end

    always @(negedge tb.clk) begin
        #(tb.period_ns / 4.0);

        reset_samples = tb.rst_n ? 0 : reset_samples + 1;
        if (reset_samples >= ARM_SAMPLES && !armed) begin
            armed = 1'b1;
            if ($bits(tb.dut.tile_clock_on) != 1 && $bits(tb.dut.tile_clock_on) != TILES) begin
                report($sformatf("tile_clock_on has %0d bits, expected 1 or %0d", $bits(tb.dut.tile_clock_on), TILES));
            end
        end

        block_idle = tb.block_idle && tb.rst_n;
        quiet = block_idle && tb.cfg_req === tb.cfg_ack && !tb.edge_valid && !tb.s_axis_tvalid && !tb.m_axis_tready;

        for (int t = 0; t < TILES; t++) begin
            need[t] = 1'b1;
            if (operand_valid[t]) begin
                reason[t] = "op_valid high";
            end else if (node_taken[t]) begin
                reason[t] = "nu_valid and nu_ready high";
            end else if (node_valid[t]) begin
                reason[t] = "nu_valid high";
            end else if (weight_write[t]) begin
                reason[t] = "wt_write high";
            end else if (weight_swap[t]) begin
                reason[t] = "wt_swap high";
            end else if (update_taken[t]) begin
                reason[t] = "upd_valid and upd_ready high";
            end else if (result_valid[t]) begin
                reason[t] = "res_valid high";
            end else if (tile_busy[t]) begin
                reason[t] = "busy high";
            end else if (tile_inputs[t] !== last_inputs[t]) begin
                reason[t] = "a changed rst_n or scan_en";
            end else begin
                need[t] = 1'b0;
            end
            last_inputs[t] = tile_inputs[t];

            // The gate's enable must be the register, bit for bit
            if (armed && gate_enable[t] !== clock_on[t]) begin
                report($sformatf("u_tile_gate_%0d's enable is %0b while tile_clock_on gives %0b",
                                  t, gate_enable[t], clock_on[t]));
            end
            if (armed && gate_test[t] !== tb.dut.scan_en) begin
                report($sformatf("u_tile_gate_%0d's test enable is %0b while scan_en is %0b",
                                  t, gate_test[t], tb.dut.scan_en));
            end
            if (armed && gate_enable[t] !== last_enable[t]) begin
                enable_changes[t] = enable_changes[t] + 1;
            end
            last_enable[t] = gate_enable[t];
        end

        @(posedge tb.clk);
        #(tb.period_ns / 8.0);
        passed = pin_clock;

        if (armed) begin
            run_cycles = run_cycles + 1;
            if (block_idle) begin
                idle_cycles = idle_cycles + 1;
            end
            if (quiet) begin
                current_cycles = current_cycles + 1;
            end else if (current_cycles != 0) begin
                end_stretch();
            end

            for (int t = 0; t < TILES; t++) begin
                if (pin_clock[t] !== gate_clock[t]) begin
                    report($sformatf("u_tile_%0d's clock pin is %0b while u_tile_gate_%0d gives %0b",
                                      t, pin_clock[t], t, gate_clock[t]));
                end
                if (!passed[t]) begin
                    run_closed[t] = run_closed[t] + 1;
                    if (block_idle) begin
                        idle_closed[t] = idle_closed[t] + 1;
                    end
                    if (quiet) begin
                        current_closed[t] = current_closed[t] + 1;
                    end
                end
                if (operand_valid[t] || node_valid[t]) begin
                    operand_cycles[t] = operand_cycles[t] + 1;
                end
                if (tile_busy[t]) begin
                    busy_cycles[t] = busy_cycles[t] + 1;
                end
                if (need[t]) begin
                    event_cycles[t] = event_cycles[t] + 1;
                    if (!passed[t]) begin
                        misses[t] = misses[t] + 1;
                        if (misses[t] <= MISSES_SHOWN) begin
                            report($sformatf("u_tile_gate_%0d closed at an edge with %s", t, reason[t]));
                        end
                    end
                end
            end
        end
    end

    // =======================================================================
    // Report
    // =======================================================================

    final begin
        real share;
        finishing = 1'b1;
        if (current_cycles != 0) begin
            end_stretch();
        end

        if (!armed) begin
            report("rst_n was never held low, so the checks never started");
        end
        for (int t = 0; t < TILES; t++) begin
            if (armed && run_closed[t] == run_cycles) begin
                report($sformatf("u_tile_%0d's clock pin never saw an edge", t));
            end
            if (misses[t] > MISSES_SHOWN) begin
                report($sformatf("u_tile_gate_%0d closed at %0d edges that needed it in all", t, misses[t]));
            end
        end

        if (test_name == "idle" || test_name == "quarter" || test_name == "workload") begin
            for (int t = 0; t < TILES; t++) begin
                $display("tile %0d: gate closed in %0d of %0d cycles, %0d of %0d idle, %0d of %0d in idle stretches, enable changed %0d times",
                         t, run_closed[t], run_cycles, idle_closed[t], idle_cycles, stretch_closed[t], stretch_cycles,
                         enable_changes[t]);
                $display("tile %0d: edge passed in %0d of %0d cycles with a changed reset or scan enable, a transfer or busy (%0d with operands, %0d busy)",
                         t, event_cycles[t] - misses[t], event_cycles[t], operand_cycles[t], busy_cycles[t]);
            end
        end

        if (test_name == "idle" || test_name == "quarter") begin
            for (int t = 0; t < TILES; t++) begin
                share = real'(run_closed[t]) / real'((run_cycles == 0) ? 1 : run_cycles);
                $display("FIGURE tile_gate_closed_%0d %0.3f", t, share);
                if (stretch_cycles != 0) begin
                    share = real'(stretch_closed[t]) / real'(stretch_cycles);
                    $display("FIGURE tile_gate_idle_closed_%0d %0.3f", t, share);
                end
            end
        end

        // The idle run must hold a stretch in which every gate closes, and
        // the loaded runs must bring operands to every tile
        if (test_name == "idle") begin
            if (stretch_count == 0) begin
                report($sformatf("no idle stretch of %0d quiet cycles", STRETCH_CYCLES));
            end
            for (int t = 0; t < TILES; t++) begin
                if (stretch_closed[t] == 0 || enable_changes[t] == 0) begin
                    report($sformatf("u_tile_gate_%0d never closed during idle", t));
                end
            end
        end
        if (test_name == "quarter" || test_name == "workload") begin
            for (int t = 0; t < TILES; t++) begin
                if (operand_cycles[t] == 0 || busy_cycles[t] == 0) begin
                    report($sformatf("u_tile_%0d got no operands or was never busy, so nothing was checked", t));
                end
            end
        end

        if (late_faults != 0) begin
            $display("BENCH FAIL (%0d errors)", tb.errors + late_faults);
        end
    end

endmodule
