// ---------------------------------------------------------------------------
// fakeregfile_128x64.v  Behavioural model of the two-port register file macro
// ---------------------------------------------------------------------------

// A read of the word written in the same cycle returns the old contents. Read
// data is undefined after a cycle without an enabled read.
module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] memory [0:127];

    always @(posedge wclk) begin
        if (wen_in)
            memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end

    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= memory[raddr_in];
        else
            rdata_out <= {64{1'bx}};
    end

endmodule
