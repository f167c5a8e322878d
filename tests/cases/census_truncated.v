/* Flat netlist whose instance line 35 is cut short, so the census must stop there */
module census_truncated(core_clk, first, second, cand_valid);
  input core_clk;
  input first;
  input [1:0] second;
  output cand_valid;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire \u_engine.u_union._01_ ;
  wire \u_engine.u_union._02_ ;
  DFFHQNx1_ASAP7_75t_L \u_engine.u_union.s1_valid$_DFF_P_  (
    .QN(_01_),
    .CLK(core_clk),
    .D(\u_engine.u_union._01_ )
  );
  DFFHQNx1_ASAP7_75t_L \u_cand.cand_valid$_DFF_P_  (
    .QN(_02_),
    .CLK(core_clk),
    .D(\u_engine.u_union._02_ )
  );
  INVx1_ASAP7_75t_L \u_engine.u_union._03_  (
    .Y(_03_),
    .A(_01_)
  );
  NAND2x1_ASAP7_75t_L _05_ (
    .Y(_04_),
    .A(_03_),
    .B(_02_)
  );
  AO21x1_ASAP7_75t_L \u_engine.u_union._04_  (
    .Y(\u_engine.u_union._01_ ),
    .A1(first),
    .A2(\u_engine.u_un
    .B(_04_)
  );
  XOR2x2_ASAP7_75t_L \u_cand._05_  (
    .Y(\u_engine.u_union._02_ ),
    .A(second[1]),
    .B(_04_)
  );
  BUFx2_ASAP7_75t_L _06_ (
    .Y(cand_valid),
    .A(_02_)
  );
endmodule
