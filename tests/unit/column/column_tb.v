// ---------------------------------------------------------------------------
// column_tb.v  Column scatter path and bank unit test
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module column_tb;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          north_valid = 1'b0;
    reg  [5:0]   north_atom = 6'd0;
    reg  [179:0] north_sum = 180'd0;
    reg          south_valid = 1'b0;
    reg  [5:0]   south_atom = 6'd0;
    reg  [179:0] south_sum = 180'd0;
    reg          read_valid = 1'b0;
    reg          read_tile = 1'b0;
    reg  [5:0]   read_atom = 6'd0;
    wire         north_ready;
    wire         south_ready;
    wire         read_ready;
    wire         sum_valid;
    wire         sum_tile;
    wire [5:0]   sum_atom;
    wire [179:0] north_read_sum;
    wire [179:0] south_read_sum;
    wire [179:0] sum_data = sum_tile ? south_read_sum : north_read_sum;
    wire         sweep;
    wire         idle;

    mpt_column dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .north_upd_valid (north_valid),
        .north_upd_ready (north_ready),
        .north_upd_atom  (north_atom),
        .north_upd_sum   (north_sum),
        .south_upd_valid (south_valid),
        .south_upd_ready (south_ready),
        .south_upd_atom  (south_atom),
        .south_upd_sum   (south_sum),
        .read_valid      (read_valid),
        .read_ready      (read_ready),
        .read_tile       (read_tile),
        .read_atom       (read_atom),
        .sum_valid       (sum_valid),
        .sum_tile        (sum_tile),
        .sum_atom        (sum_atom),
        .north_nu_sum    (north_read_sum),
        .south_nu_sum    (south_read_sum),
        .sweep           (sweep),
        .idle            (idle)
    );

    always #0.5 clk = ~clk;

    // =======================================================================
    // Reference
    // =======================================================================

    reg [179:0] model [0:127];
    reg [186:0] expected [0:4095];
    integer     expected_write = 0;
    integer     expected_read = 0;
    integer     errors = 0;
    integer     updates = 0;
    integer     reads = 0;
    integer     saturations = 0;
    integer     index;

    function [179:0] add_sums;
        input [179:0] sums;
        input [179:0] increments;
        integer n;
        reg signed [20:0] total;
        begin
            for (n = 0; n < 9; n = n + 1) begin
                total = $signed(sums[20*n +: 20]) + $signed(increments[20*n +: 20]);
                if (total > 21'sd524287) begin
                    total = 21'sd524287;
                    saturations = saturations + 1;
                end else if (total < -21'sd524288) begin
                    total = -21'sd524288;
                    saturations = saturations + 1;
                end
                add_sums[20*n +: 20] = total[19:0];
            end
        end
    endfunction

    function [179:0] random_sums;
        input integer magnitude;
        integer n;
        reg signed [31:0] bits;
        reg signed [31:0] scaled;
        begin
            for (n = 0; n < 9; n = n + 1) begin
                bits = $random;
                scaled = bits >>> (31 - magnitude);
                random_sums[20*n +: 20] = scaled[19:0];
            end
        end
    endfunction

    // Reads are handled before updates because the column serves a read
    // accepted in the same cycle first.
    always @(posedge clk) begin
        if (rst_n) begin
            if (read_valid && read_ready) begin
                expected[expected_write % 4096] = {read_tile, read_atom, model[{read_tile, read_atom}]};
                expected_write = expected_write + 1;
                model[{read_tile, read_atom}] = 180'd0;
                reads = reads + 1;
            end
            if (north_valid && north_ready) begin
                model[{1'b0, north_atom}] = add_sums(model[{1'b0, north_atom}], north_sum);
                updates = updates + 1;
            end
            if (south_valid && south_ready) begin
                model[{1'b1, south_atom}] = add_sums(model[{1'b1, south_atom}], south_sum);
                updates = updates + 1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n && sum_valid) begin
            if (expected_read >= expected_write) begin
                errors = errors + 1;
                $display("%0t: unexpected read result", $time);
            end else begin
                if ({sum_tile, sum_atom, sum_data} !== expected[expected_read % 4096]) begin
                    errors = errors + 1;
                    if (errors <= 10)
                        $display("%0t: read %0d got %h expected %h", $time, expected_read,
                                 {sum_tile, sum_atom, sum_data}, expected[expected_read % 4096]);
                end
                expected_read = expected_read + 1;
            end
        end
    end

    // =======================================================================
    // Tile drivers
    // =======================================================================

    integer north_rate = 0;
    integer south_rate = 0;
    integer atom_limit = 64;
    integer magnitude = 19;
    integer north_wait = 0;
    integer south_wait = 0;
    integer longest_wait = 0;
    integer north_taken = 0;

    always @(posedge clk) begin
        if (north_valid && !north_ready && !sweep && rst_n)
            north_wait = north_wait + 1;
        else
            north_wait = 0;
        if (south_valid && !south_ready && !sweep && rst_n)
            south_wait = south_wait + 1;
        else
            south_wait = 0;
        if (!read_valid && north_wait > longest_wait)
            longest_wait = north_wait;
        if (!read_valid && south_wait > longest_wait)
            longest_wait = south_wait;

        if (!north_valid || north_ready) begin
            north_valid <= ($urandom % 100) < north_rate;
            north_atom  <= $urandom % atom_limit;
            north_sum   <= random_sums(magnitude);
        end
        if (!south_valid || south_ready) begin
            south_valid <= ($urandom % 100) < south_rate;
            south_atom  <= $urandom % atom_limit;
            south_sum   <= random_sums(magnitude);
        end
        if (north_valid && north_ready)
            north_taken = north_taken + 1;
    end

    // =======================================================================
    // Sequences
    // =======================================================================

    task read_word;
        input [6:0] address;
        begin
            read_valid <= 1'b1;
            {read_tile, read_atom} <= address;
            @(posedge clk);
            while (!read_ready)
                @(posedge clk);
            read_valid <= 1'b0;
        end
    endtask

    task read_all;
        integer word;
        begin
            for (word = 0; word < 128; word = word + 1)
                read_word((word * 37) % 128);
            repeat (4) @(posedge clk);
        end
    endtask

    task wait_idle;
        begin
            @(posedge clk);
            while (!idle)
                @(posedge clk);
        end
    endtask

    task check;
        input condition;
        input [8*48-1:0] message;
        begin
            if (!condition) begin
                errors = errors + 1;
                $display("%0t: %0s", $time, message);
            end
        end
    endtask

    task check_sweep;
        integer cycles;
        begin
            cycles = 0;
            @(posedge clk);
            while (sweep) begin
                check(!north_ready && !south_ready && !read_ready, "ready during the sweep");
                cycles = cycles + 1;
                @(posedge clk);
            end
            check(cycles == 128, "sweep length");
            for (index = 0; index < 128; index = index + 1)
                model[index] = 180'd0;
        end
    endtask

    integer cycle;

    initial begin
        for (index = 0; index < 128; index = index + 1) begin
            dut.u_bank_0.u_macro.memory[index] = {$urandom, $urandom};
            dut.u_bank_1.u_macro.memory[index] = {$urandom, $urandom};
            dut.u_bank_2.u_macro.memory[index] = {$urandom, $urandom};
        end

        // Sweep after reset
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        check_sweep;
        @(posedge clk);
        check(idle, "idle after the sweep");
        read_all;

        // Contention on a few words with saturation
        atom_limit = 2;
        magnitude = 19;
        north_rate = 90;
        south_rate = 90;
        repeat (3000) @(posedge clk);
        north_rate = 0;
        south_rate = 0;
        wait_idle;
        read_all;
        read_all;

        // Single tile, granted every other cycle
        atom_limit = 3;
        magnitude = 12;
        north_rate = 100;
        @(posedge clk);
        cycle = north_taken;
        repeat (200) @(posedge clk);
        check(north_taken - cycle >= 99, "single tile throughput");
        north_rate = 0;
        wait_idle;
        read_all;

        // Bursts of updates, each followed by reads, as in a message pass
        // and the node update after it. A read result lands in the input
        // register of its tile, so reads never overlap updates.
        atom_limit = 64;
        magnitude = 16;
        for (cycle = 0; cycle < 50; cycle = cycle + 1) begin
            north_rate = 40;
            south_rate = 40;
            repeat (40) @(posedge clk);
            north_rate = 0;
            south_rate = 0;
            while (north_valid | south_valid)
                @(posedge clk);
            wait_idle;
            repeat (30)
                read_word($urandom % 128);
            repeat (4) @(posedge clk);
        end
        read_all;

        // Reset in the middle of traffic
        atom_limit = 8;
        magnitude = 19;
        north_rate = 80;
        south_rate = 80;
        repeat (300) @(posedge clk);
        rst_n <= 1'b0;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        check_sweep;
        repeat (500) @(posedge clk);
        north_rate = 0;
        south_rate = 0;
        wait_idle;
        read_all;
        read_all;

        repeat (4) @(posedge clk);
        check(idle, "idle at the end");
        check(expected_read == expected_write, "read results missing");
        check(longest_wait <= 2, "update waited more than two cycles");
        $display("column: %0d updates, %0d reads, %0d saturations, longest wait %0d, %0d errors",
                 updates, reads, saturations, longest_wait, errors);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

endmodule
