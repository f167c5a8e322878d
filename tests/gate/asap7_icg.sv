// Clock gate model for zero-delay gate-level runs
//
// The same latch and AND as the project's model of ICGx1_ASAP7_75t_L, built
// from primitives. The simulator runs the procedural latch about five times
// slower per clock edge, which at 6,704 gates in the top took the scan shift
// past its time-out.
`timescale 1ns / 1ps

primitive gate_icg_latch (q, clk, d);
  output q;
  reg q;
  input clk, d;
  table
  // clk d : q : q+
     0    0 : ? : 0;
     0    1 : ? : 1;
     1    ? : ? : -;
     x    0 : 0 : -;
     x    1 : 1 : -;
  endtable
endprimitive

module ICGx1_ASAP7_75t_L (output GCLK, input CLK, input ENA, input SE);
  wire enable;
  wire enable_latched;

  or (enable, ENA, SE);
  gate_icg_latch latch (enable_latched, CLK, enable);
  and (GCLK, CLK, enable_latched);
endmodule

// The RVT and SLVT gates have the same function; the clock ECO of the top
// puts some gates on RVT
module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
  ICGx1_ASAP7_75t_L base (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));
endmodule

module ICGx1_ASAP7_75t_SL (output GCLK, input CLK, input ENA, input SE);
  ICGx1_ASAP7_75t_L base (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));
endmodule
