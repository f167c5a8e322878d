// Bad input of the view check: a flop and three gates, whose other views each
// carry one fault
module views_case (clk, d, en, q, y);
  input clk;
  input d;
  input en;
  output q;
  output y;
  wire gated;
  wire stored;

  AND2x2_ASAP7_75t_R gate (.A(d), .B(en), .Y(gated));
  DFFHQNx1_ASAP7_75t_R flop (.CLK(clk), .D(gated), .QN(stored));
  INVx1_ASAP7_75t_R invert (.A(stored), .Y(q));
  BUFx2_ASAP7_75t_R pass (.A(en), .Y(y));
endmodule
