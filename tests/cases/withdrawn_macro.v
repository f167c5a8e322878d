// Netlist that still instantiates the withdrawn register file
module withdrawn_macro (
  input  wire        clk,
  input  wire [6:0]  addr,
  output wire [63:0] data
);

  fakeregfile_128x64 u_macro (
    .wclk(clk),
    .wen_in(1'b0),
    .waddr_in(addr),
    .wdata_in(64'd0),
    .wmask_in(64'd0),
    .rclk(clk),
    .ren_in(1'b1),
    .raddr_in(addr),
    .rdata_out(data)
  );

endmodule
