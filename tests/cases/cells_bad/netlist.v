// Bad input for scripts/check_cells.py: two of three flops on the raw
// clock and half of the logic cells SLVT, so both shares fail
module cells_bad (clk, enable, scan_en, d, q);
  input clk;
  input enable;
  input scan_en;
  input d;
  output [2:0] q;
  wire gated_clk;
  wire buffered_clk;
  wire a;
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_SL u_buffer (.A(gated_clk), .Y(buffered_clk));
  INVx1_ASAP7_75t_SL u_invert (.A(d), .Y(a));
  DFFHQNx1_ASAP7_75t_R u_flop_0 (.CLK(buffered_clk), .D(a), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R u_flop_1 (.CLK(clk), .D(a), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R u_flop_2 (.CLK(clk), .D(a), .QN(q[2]));
endmodule
