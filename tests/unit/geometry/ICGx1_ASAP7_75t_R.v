// ---------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.v  Behavioural clock gate for unit tests
// ---------------------------------------------------------------------------

// verilator lint_off LATCH
module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latched;

    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latched = ENA | SE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
