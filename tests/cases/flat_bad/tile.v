// ==========================================================================
// tile.v  Two-flop tile with a clock gate, for the flat timing check
// ==========================================================================

module mpt_tile (clk, en, din, dout);
  input  clk;
  input  en;
  input  din;
  output dout;

  wire clk_root;
  wire gated_clk;
  wire tie_low;
  wire capture_n;
  wire stage;
  wire launch_n;

  TIELOx1_ASAP7_75t_R  tie        (.L(tie_low));
  BUFx4_ASAP7_75t_R    clock_root (.A(clk), .Y(clk_root));
  ICGx1_ASAP7_75t_R    clock_gate (.CLK(clk_root), .ENA(en), .SE(tie_low), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R capture    (.CLK(clk_root), .D(din), .QN(capture_n));
  INVx1_ASAP7_75t_R    middle     (.A(capture_n), .Y(stage));
  DFFHQNx1_ASAP7_75t_R launch     (.CLK(gated_clk), .D(stage), .QN(launch_n));
  INVx1_ASAP7_75t_R    drive      (.A(launch_n), .Y(dout));
endmodule
