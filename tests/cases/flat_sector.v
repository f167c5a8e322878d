// Sector of the flat timing check's bad input: each sector's capture flop
// sits four buffers behind its pin
module topo_sector (core_clk, link_clk, core_rst_n, link_rst_n, d, q);
  input core_clk;
  input link_clk;
  input core_rst_n;
  input link_rst_n;
  input d;
  output q;
  wire [3:0] delayed;
  wire reset_q;

  BUFx2_ASAP7_75t_R delay_0 (.A(d), .Y(delayed[0]));
  BUFx2_ASAP7_75t_R delay_1 (.A(delayed[0]), .Y(delayed[1]));
  BUFx2_ASAP7_75t_R delay_2 (.A(delayed[1]), .Y(delayed[2]));
  BUFx2_ASAP7_75t_R delay_3 (.A(delayed[2]), .Y(delayed[3]));
  DFFHQNx1_ASAP7_75t_R stage1 (.CLK(core_clk), .D(core_rst_n), .QN(reset_q));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(core_clk), .D(delayed[3]), .QN(q));
endmodule
