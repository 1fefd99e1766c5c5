// ---------------------------------------------------------------------------
// mpt_tile_tb.sv  Self-checking testbench of one tile
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module mpt_tile_tb;

    `include "mpt_config.vh"
    `include "counts.vh"

    localparam logic [7:0] OP_WRITE      = 8'h01;
    localparam logic [7:0] OP_SWAP       = 8'h02;
    localparam logic [7:0] OP_WRITE_SWAP = 8'h03;
    localparam logic [7:0] OP_EDGE       = 8'h04;
    localparam logic [7:0] OP_WAIT_IDLE  = 8'h05;
    localparam logic [7:0] OP_NODE       = 8'h06;
    localparam logic [7:0] OP_END        = 8'hFF;

    // =======================================================================
    // Device
    // =======================================================================

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic [7:0]   scan_out;
    logic         op_valid = 1'b0;
    logic [1:0]   op_kind = 2'd0;
    logic         op_last = 1'b0;
    logic [5:0]   op_first = 6'd0;
    logic [5:0]   op_second = 6'd0;
    logic [127:0] op_basis = '0;
    logic [143:0] op_tensor_a = '0;
    logic [143:0] op_tensor_b = '0;
    logic         nu_valid = 1'b0;
    logic         nu_ready;
    logic         nu_embedding = 1'b0;
    logic [5:0]   nu_atom = 6'd0;
    logic [179:0] nu_sum = '0;
    logic [143:0] nu_tensor = '0;
    logic         wt_write = 1'b0;
    logic [3:0]   wt_index = 4'd0;
    logic [31:0]  wt_data = 32'd0;
    logic         wt_swap = 1'b0;
    logic         upd_valid;
    logic         upd_ready = 1'b0;
    logic [5:0]   upd_atom;
    logic [179:0] upd_sum;
    logic         res_valid;
    logic [5:0]   res_atom;
    logic [143:0] res_tensor;
    logic         busy;

    always #0.5 clk = ~clk;

    mpt_tile dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .scan_in      (8'd0),
        .scan_out     (scan_out),
        .op_valid     (op_valid),
        .op_kind      (op_kind),
        .op_last      (op_last),
        .op_first     (op_first),
        .op_second    (op_second),
        .op_basis     (op_basis),
        .op_tensor_a  (op_tensor_a),
        .op_tensor_b  (op_tensor_b),
        .nu_valid     (nu_valid),
        .nu_ready     (nu_ready),
        .nu_embedding (nu_embedding),
        .nu_atom      (nu_atom),
        .nu_sum       (nu_sum),
        .nu_tensor    (nu_tensor),
        .wt_write     (wt_write),
        .wt_index     (wt_index),
        .wt_data      (wt_data),
        .wt_swap      (wt_swap),
        .upd_valid    (upd_valid),
        .upd_ready    (upd_ready),
        .upd_atom     (upd_atom),
        .upd_sum      (upd_sum),
        .res_valid    (res_valid),
        .res_atom     (res_atom),
        .res_tensor   (res_tensor),
        .busy         (busy)
    );

    // =======================================================================
    // Vectors
    // =======================================================================

    logic [511:0] program_memory [0:PROGRAM_LINES-1];
    logic [185:0] update_memory  [0:UPDATE_LINES-1];
    logic [149:0] result_memory  [0:RESULT_LINES-1];

    int errors = 0;
    int update_count = 0;
    int result_count = 0;
    int cycle = 0;
    int ready_mode = 1;
    int seed = 1;
    int node_first = -1;
    int node_last = 0;
    int queue_peak = 0;

    initial begin
        $readmemh("program.hex", program_memory);
        $readmemh("updates.hex", update_memory);
        $readmemh("results.hex", result_memory);
        void'($value$plusargs("ready=%d", ready_mode));
        void'($value$plusargs("seed=%d", seed));
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // =======================================================================
    // Column path
    // =======================================================================

    // Mode 0 grants every cycle. Mode 1 shares the path with a neighbour
    // that always requests, so grants alternate. Mode 2 has a neighbour that
    // requests in random bursts, and the path alternates while both request.
    logic neighbour_turn = 1'b0;
    logic neighbour_request = 1'b0;
    int   random_state;

    initial random_state = seed;

    function automatic int next_random();
        random_state = random_state * 1103515245 + 12345;
        return (random_state >>> 16) & 32'h7fff;
    endfunction

    always @(negedge clk) begin
        case (ready_mode)
            0: upd_ready <= 1'b1;
            1: begin
                upd_ready      <= !neighbour_turn;
                neighbour_turn <= !neighbour_turn;
            end
            default: begin
                if (next_random() % 6 == 0)
                    neighbour_request <= !neighbour_request;
                if (neighbour_request && (neighbour_turn || !upd_valid)) begin
                    upd_ready      <= 1'b0;
                    neighbour_turn <= 1'b0;
                end else begin
                    upd_ready      <= 1'b1;
                    neighbour_turn <= neighbour_request;
                end
            end
        endcase
    end

    // =======================================================================
    // Checkers
    // =======================================================================

    always @(posedge clk) begin
        if (rst_n && upd_valid && upd_ready) begin
            if (update_count >= UPDATE_LINES) begin
                $display("ERROR cycle %0d: extra update atom %0d", cycle, upd_atom);
                errors++;
            end else if ({upd_atom, upd_sum} !== update_memory[update_count]) begin
                $display("ERROR cycle %0d: update %0d atom %0d sum %h, expected atom %0d sum %h",
                         cycle, update_count, upd_atom, upd_sum,
                         update_memory[update_count][185:180], update_memory[update_count][179:0]);
                errors++;
            end
            update_count++;
        end

        if (rst_n && res_valid) begin
            if (result_count >= RESULT_LINES) begin
                $display("ERROR cycle %0d: extra result atom %0d", cycle, res_atom);
                errors++;
            end else if ({res_atom, res_tensor} !== result_memory[result_count]) begin
                $display("ERROR cycle %0d: result %0d atom %0d %h, expected atom %0d %h",
                         cycle, result_count, res_atom, res_tensor,
                         result_memory[result_count][149:144], result_memory[result_count][143:0]);
                errors++;
            end
            result_count++;
            node_last = cycle;
        end

        if (rst_n && dut.push && (dut.u_update_fifo.count == dut.QUEUE_DEPTH) && !(upd_valid && upd_ready)) begin
            $display("ERROR cycle %0d: update queue overflow", cycle);
            errors++;
        end

        if (dut.u_update_fifo.count > queue_peak)
            queue_peak = dut.u_update_fifo.count;

        if (rst_n && (^{upd_valid, res_valid, busy, nu_ready} === 1'bx)) begin
            $display("ERROR cycle %0d: control output unknown", cycle);
            errors++;
        end
    end

    // =======================================================================
    // Program
    // =======================================================================

    task automatic idle(input int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    initial begin : run
        logic [511:0] line;
        int           gap;
        int           pointer;
        int           timeout;

        idle(8);
        rst_n = 1'b1;
        idle(4);

        for (pointer = 0; pointer < PROGRAM_LINES; pointer++) begin
            line = program_memory[pointer];
            case (line[511:504])
                OP_WRITE, OP_WRITE_SWAP: begin
                    wt_write = 1'b1;
                    wt_swap  = line[511:504] == OP_WRITE_SWAP;
                    wt_index = line[35:32];
                    wt_data  = line[31:0];
                    idle(1);
                    wt_write = 1'b0;
                    wt_swap  = 1'b0;
                end

                OP_SWAP: begin
                    wt_swap = 1'b1;
                    idle(1);
                    wt_swap = 1'b0;
                end

                OP_EDGE: begin
                    gap         = line[446:431];
                    op_valid    = 1'b1;
                    op_kind     = line[430:429];
                    op_last     = line[428];
                    op_first    = line[427:422];
                    op_second   = line[421:416];
                    op_basis    = line[415:288];
                    op_tensor_a = line[287:144];
                    op_tensor_b = line[143:0];
                    idle(1);
                    op_valid    = 1'b0;
                    op_basis    = 'x;
                    op_tensor_a = 'x;
                    op_tensor_b = 'x;
                    idle(((op_kind == 2'd1) ? INTER_INTERVAL : EMBED_INTERVAL) - 1 + gap);
                end

                OP_WAIT_IDLE: begin
                    idle(2);
                    timeout = 0;
                    while (busy && timeout < 10000) begin
                        idle(1);
                        timeout++;
                    end
                    if (busy) begin
                        $display("ERROR: busy stuck high");
                        errors++;
                    end
                end

                OP_NODE: begin
                    gap = line[346:331];
                    idle(gap);
                    while (!nu_ready)
                        idle(1);
                    if (node_first < 0)
                        node_first = cycle;
                    nu_valid     = 1'b1;
                    nu_embedding = line[330];
                    nu_atom      = line[329:324];
                    nu_sum       = line[323:144];
                    nu_tensor    = line[143:0];
                    idle(1);
                    nu_valid     = 1'b0;
                    nu_sum       = 'x;
                    nu_tensor    = 'x;
                end

                default: begin
                    pointer = PROGRAM_LINES;
                end
            endcase
        end

        timeout = 0;
        while ((busy || result_count < RESULT_LINES) && timeout < 10000) begin
            idle(1);
            timeout++;
        end
        idle(4);

        if (update_count != UPDATE_LINES) begin
            $display("ERROR: %0d updates, expected %0d", update_count, UPDATE_LINES);
            errors++;
        end
        if (result_count != RESULT_LINES) begin
            $display("ERROR: %0d results, expected %0d", result_count, RESULT_LINES);
            errors++;
        end

        $display("LANES %0d, ready mode %0d: %0d updates, queue peak %0d, %0d node results, %0d cycles an atom",
                 LANES, ready_mode, update_count, queue_peak, result_count,
                 (node_last - node_first) / ((result_count > 1) ? result_count - 1 : 1));
        if (errors != 0)
            $fatal(1, "FAIL: %0d errors", errors);
        $display("PASS");
        $finish;
    end

endmodule
