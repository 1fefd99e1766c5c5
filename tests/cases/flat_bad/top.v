// ==========================================================================
// top.v  Two tiles, a register and a bank, for the flat timing check
// ==========================================================================

module mpt_top (clk, en, din, dout);
  input  clk;
  input  en;
  input  din;
  output dout;

  wire link;
  wire tile_out;
  wire out_n;

  mpt_tile u_tile_0 (.clk(clk), .en(en), .din(din), .dout(link));
  mpt_tile u_tile_1 (.clk(clk), .en(en), .din(link), .dout(tile_out));

  DFFHQNx1_ASAP7_75t_R out_reg (.CLK(clk), .D(tile_out), .QN(out_n));
  INVx1_ASAP7_75t_R    out_drive (.A(out_n), .Y(dout));

  fakeregfile_128x64 u_bank (.rclk(clk), .wclk(clk));
endmodule
