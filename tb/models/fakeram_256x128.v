// ---------------------------------------------------------------------------
// fakeram_256x128.v  Behavioural model of the 256x128 SRAM macro
// ---------------------------------------------------------------------------

// A write replaces the word. Read data is undefined after a cycle without an
// enabled read, so the design must not rely on it being held.
module fakeram_256x128 (
    input  wire                 clk,
    input  wire                 ce_in,
    input  wire                 we_in,
    input  wire [7:0] addr_in,
    input  wire [127:0] wd_in,
    output reg  [127:0]        rd_out
);

    reg [127:0] memory [0:255];

    always @(posedge clk) begin
        if (ce_in && we_in)
            memory[addr_in] <= wd_in;
        if (ce_in)
            rd_out <= memory[addr_in];
        else
            rd_out <= {128{1'bx}};
    end

endmodule
