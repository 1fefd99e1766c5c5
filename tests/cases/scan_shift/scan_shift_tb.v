// ---------------------------------------------------------------------------
// scan_shift_tb.v  Shift test through every chain of a netlist
// ---------------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_tb;

    integer chain_bit        [0:127];
    integer chain_length     [0:127];
    integer chain_inversion  [0:127];
    integer chain_on_cfg_clk [0:127];

    `include "chains.vh"

    // Every chain is flushed, then compared for another chain length and 64
    localparam integer CYCLES = 2 * MAX_LENGTH + 64;

    reg                   clk     = 1'b0;
    reg                   cfg_clk = 1'b0;
    reg  [SCAN_WIDTH-1:0] scan_in = {SCAN_WIDTH{1'b0}};
    wire [SCAN_WIDTH-1:0] scan_out;

    `include "dut.vh"

    // -----------------------------------------------------------------------
    // Clocks and pattern
    // -----------------------------------------------------------------------

    // Both clocks run at the shift period of 10 ns. cfg_clk rises 3 ns after
    // clk, so that a chain on the wrong clock would be seen.
    always #5 clk = ~clk;

    initial begin
        #3;
        forever #5 cfg_clk = ~cfg_clk;
    end

    reg [CYCLES-1:0] sent     [0:127];
    reg [CYCLES-1:0] received [0:127];
    integer          seed;
    integer          chain;
    integer          cycle;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1)
            for (cycle = 0; cycle < CYCLES; cycle = cycle + 1)
                sent[chain][cycle] = $random(seed);
    end

    // -----------------------------------------------------------------------
    // Shift
    // -----------------------------------------------------------------------

    // Each chain's output is sampled and its next input bit applied on the
    // falling edge of its own clock.
    task automatic shift(input integer domain, input integer step);
        integer index;
        begin
            for (index = 0; index < CHAIN_COUNT; index = index + 1) begin
                if (chain_on_cfg_clk[index] == domain && step < CYCLES) begin
                    received[index][step] = scan_out[chain_bit[index]];
                    scan_in[chain_bit[index]] = sent[index][step];
                end
            end
        end
    endtask

    integer clk_steps = 0;
    integer cfg_steps = 0;

    always @(negedge clk) begin
        shift(0, clk_steps);
        clk_steps = clk_steps + 1;
    end

    always @(negedge cfg_clk) begin
        shift(1, cfg_steps);
        cfg_steps = cfg_steps + 1;
    end

    // -----------------------------------------------------------------------
    // Check
    // -----------------------------------------------------------------------

    // A failing chain is searched for the delay and polarity at which its
    // output does follow the input, to tell a short chain from a cut one.
    task automatic diagnose(input integer index);
        integer delay;
        integer polarity;
        integer step;
        integer ones;
        integer zeros;
        reg     matched;
        begin
            ones = 0;
            zeros = 0;
            for (step = chain_length[index]; step < CYCLES; step = step + 1) begin
                if (received[index][step] === 1'b1)
                    ones = ones + 1;
                if (received[index][step] === 1'b0)
                    zeros = zeros + 1;
            end
            if (ones == 0 || zeros == 0)
                $display("  chain %0d: output held at %0s", chain_bit[index], ones == 0 && zeros == 0 ? "X" : ones == 0 ? "0" : "1");
            for (delay = 0; delay <= CYCLES - 64; delay = delay + 1) begin
                for (polarity = 0; polarity < 2; polarity = polarity + 1) begin
                    matched = 1'b1;
                    for (step = delay; step < CYCLES && matched; step = step + 1)
                        if (received[index][step] !== (sent[index][step - delay] ^ polarity[0]))
                            matched = 1'b0;
                    if (matched)
                        $display("  chain %0d: output follows the input after %0d cycles, %0s", chain_bit[index], delay,
                                 polarity ? "inverted" : "not inverted");
                end
            end
        end
    endtask

    integer failures = 0;

    initial begin : check
        integer index;
        integer step;
        integer length;
        integer unknown;
        integer wrong;
        integer first;
        reg     expected;
        reg     actual;

        wait (clk_steps >= CYCLES && cfg_steps >= CYCLES);
        for (index = 0; index < CHAIN_COUNT; index = index + 1) begin
            length = chain_length[index];
            unknown = 0;
            wrong = 0;
            first = -1;
            for (step = length; step < CYCLES; step = step + 1) begin
                expected = sent[index][step - length] ^ chain_inversion[index][0];
                actual = received[index][step];
                if (actual !== 1'b0 && actual !== 1'b1)
                    unknown = unknown + 1;
                else if (actual !== expected)
                    wrong = wrong + 1;
                if (actual !== expected && first < 0)
                    first = step;
            end
            $display("chain %2d  %-7s  %4d stages  %-12s  %4d bits  %0s", chain_bit[index],
                     chain_on_cfg_clk[index] ? "cfg_clk" : "clk", length,
                     chain_inversion[index] ? "inverting" : "noninverting", CYCLES - length,
                     unknown + wrong == 0 ? "pass" : "FAIL");
            if (unknown + wrong > 0) begin
                $display("  chain %0d: %0d wrong and %0d unknown bits, the first at cycle %0d",
                         chain_bit[index], wrong, unknown, first);
                diagnose(index);
                failures = failures + 1;
            end
        end
        if (failures == 0)
            $display("SCAN_SHIFT PASS");
        else
            $display("SCAN_SHIFT FAIL");
        $finish;
    end

    // Watchdog
    initial begin
        #(30.0 * CYCLES);
        $display("SCAN_SHIFT FAIL: watchdog at cycle %0d", clk_steps);
        $finish;
    end

endmodule
