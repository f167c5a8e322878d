// Flop models for zero-delay gate-level runs
//
// The kit's own models update QN from a primitive in the active region, so a
// flop behind more clock buffers than the flop feeding it can take the new
// value in the same time step, and a chain loses a stage (Icarus does so
// behind ten buffers). These models update in the nonblocking region, after
// every clock buffer has settled. An X on SE merges SI and D.
`timescale 1ns / 1ps

`define GATE_SCAN_FLOP(name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define GATE_FLOP(name) \
module name (output reg QN, input D, input CLK); \
  always @(posedge CLK) QN <= ~D; \
endmodule

`GATE_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`GATE_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`GATE_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`GATE_SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`GATE_SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`GATE_SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`GATE_SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`GATE_SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`GATE_SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`GATE_SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`GATE_SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`GATE_SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

`GATE_FLOP(DFFHQNx1_ASAP7_75t_R)
`GATE_FLOP(DFFHQNx2_ASAP7_75t_R)
`GATE_FLOP(DFFHQNx3_ASAP7_75t_R)
`GATE_FLOP(DFFHQNx1_ASAP7_75t_L)
`GATE_FLOP(DFFHQNx2_ASAP7_75t_L)
`GATE_FLOP(DFFHQNx3_ASAP7_75t_L)
`GATE_FLOP(DFFHQNx1_ASAP7_75t_SL)
`GATE_FLOP(DFFHQNx2_ASAP7_75t_SL)
`GATE_FLOP(DFFHQNx3_ASAP7_75t_SL)

`undef GATE_SCAN_FLOP
`undef GATE_FLOP
