// Bad input of the clock tree check: one register behind eight buffers
module clock_skew (clk, d, q_near, q_far);
  input clk;
  input d;
  output q_near;
  output q_far;
  wire [7:0] delayed;

  BUFx2_ASAP7_75t_R delay_0 (.A(clk), .Y(delayed[0]));
  BUFx2_ASAP7_75t_R delay_1 (.A(delayed[0]), .Y(delayed[1]));
  BUFx2_ASAP7_75t_R delay_2 (.A(delayed[1]), .Y(delayed[2]));
  BUFx2_ASAP7_75t_R delay_3 (.A(delayed[2]), .Y(delayed[3]));
  BUFx2_ASAP7_75t_R delay_4 (.A(delayed[3]), .Y(delayed[4]));
  BUFx2_ASAP7_75t_R delay_5 (.A(delayed[4]), .Y(delayed[5]));
  BUFx2_ASAP7_75t_R delay_6 (.A(delayed[5]), .Y(delayed[6]));
  BUFx2_ASAP7_75t_R delay_7 (.A(delayed[6]), .Y(delayed[7]));
  DFFHQNx1_ASAP7_75t_R near (.CLK(clk), .D(d), .QN(q_near));
  DFFHQNx1_ASAP7_75t_R far (.CLK(delayed[7]), .D(d), .QN(q_far));
endmodule
