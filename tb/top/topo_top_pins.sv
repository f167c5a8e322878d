// Pins of topo_top as the testbench drives and samples them
interface topo_top_pins;

  timeunit 1ns;
  timeprecision 1ps;
  logic              core_clk;
  logic              link_clk;
  logic              core_rst_n;
  logic              link_rst_n;
  logic              beam_sync;
  logic [7:0]        link_valid;
  logic [7:0][127:0] link_data;
  logic              out_valid;
  logic [65:0]       out_data;
endinterface
