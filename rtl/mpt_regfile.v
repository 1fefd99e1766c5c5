// ---------------------------------------------------------------------------
// mpt_regfile.v  Two-port accumulator bank wrapper
// ---------------------------------------------------------------------------

// Read data appears the cycle after an enabled read. A read of the word
// written in the same cycle returns the old contents.
module mpt_regfile (
    input  wire        clk,
    input  wire        read_enable,
    input  wire [6:0]  read_address,
    output wire [63:0] read_data,
    input  wire        write_enable,
    input  wire [6:0]  write_address,
    input  wire [63:0] write_data
);

    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule
