// Bad input of the crossing bound check: a core_clk register feeds a first stage on core_clk
module crossing_same_clock (core_clk, link_clk, d, q_same, q_crossed);
  input core_clk;
  input link_clk;
  input d;
  output q_same;
  output q_crossed;
  wire core_q;
  wire core_buffered;
  wire link_q;

  DFFHQNx1_ASAP7_75t_L \u_core.flag$_DFF_P_  (.CLK(core_clk), .D(d), .QN(core_q));
  BUFx2_ASAP7_75t_L \u_core.buffer  (.A(core_q), .Y(core_buffered));
  DFFHQNx1_ASAP7_75t_L \u_same_sync.stage1$_DFF_P_  (.CLK(core_clk), .D(core_buffered), .QN(q_same));
  DFFHQNx1_ASAP7_75t_L \u_link.flag$_DFF_P_  (.CLK(link_clk), .D(d), .QN(link_q));
  DFFHQNx1_ASAP7_75t_L \u_link_sync.stage1$_DFF_P_  (.CLK(core_clk), .D(link_q), .QN(q_crossed));
endmodule
