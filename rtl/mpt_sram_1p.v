// ---------------------------------------------------------------------------
// mpt_sram_1p.v  Single-port SRAM wrapper
// ---------------------------------------------------------------------------

// KIND selects the macro: 0 edge buffer 256x256, 1 radial table 64x256,
// 2 tensor store 256x128. Read data appears the cycle after an enabled read
// and is undefined after a cycle without one.
module mpt_sram_1p #(
    parameter integer KIND  = 0,
    parameter integer DEPTH = 256,
    parameter integer WIDTH = 256,
    parameter integer ABITS = 8
) (
    input  wire             clk,
    input  wire             enable,
    input  wire             write,
    input  wire [ABITS-1:0] address,
    input  wire [WIDTH-1:0] write_data,
    output wire [WIDTH-1:0] read_data
);

    generate
        if (KIND == 0) begin : g_edge_buffer
            fakeram7_256x256 u_macro (
                .clk     (clk),
                .ce_in   (enable),
                .we_in   (write),
                .addr_in (address),
                .wd_in   (write_data),
                .rd_out  (read_data)
            );
        end else if (KIND == 1) begin : g_radial_table
            fakeram7_64x256 u_macro (
                .clk     (clk),
                .ce_in   (enable),
                .we_in   (write),
                .addr_in (address),
                .wd_in   (write_data),
                .rd_out  (read_data)
            );
        end else begin : g_tensor_store
            fakeram_256x128 u_macro (
                .clk     (clk),
                .ce_in   (enable),
                .we_in   (write),
                .addr_in (address),
                .wd_in   (write_data),
                .rd_out  (read_data)
            );
        end
    endgenerate

endmodule
