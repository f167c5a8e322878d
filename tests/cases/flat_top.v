// Top of the flat timing check's bad input: one launch flop feeds all
// eight sectors, whose clock of 50 ps no path can meet
module topo_top (core_clk, link_clk, core_rst_n, link_rst_n, d, q);
  input core_clk;
  input link_clk;
  input core_rst_n;
  input link_rst_n;
  input d;
  output [7:0] q;
  wire launched;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(core_clk), .D(d), .QN(launched));
  topo_sector u_sector0 (.core_clk(core_clk), .link_clk(link_clk), .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n), .d(launched), .q(q[0]));
  topo_sector u_sector1 (.core_clk(core_clk), .link_clk(link_clk), .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n), .d(launched), .q(q[1]));
  topo_sector u_sector2 (.core_clk(core_clk), .link_clk(link_clk), .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n), .d(launched), .q(q[2]));
  topo_sector u_sector3 (.core_clk(core_clk), .link_clk(link_clk), .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n), .d(launched), .q(q[3]));
  topo_sector u_sector4 (.core_clk(core_clk), .link_clk(link_clk), .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n), .d(launched), .q(q[4]));
  topo_sector u_sector5 (.core_clk(core_clk), .link_clk(link_clk), .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n), .d(launched), .q(q[5]));
  topo_sector u_sector6 (.core_clk(core_clk), .link_clk(link_clk), .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n), .d(launched), .q(q[6]));
  topo_sector u_sector7 (.core_clk(core_clk), .link_clk(link_clk), .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n), .d(launched), .q(q[7]));
endmodule
