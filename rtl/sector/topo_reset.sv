// Reset synchronizer of one clock domain, active high after the last flop
module topo_reset (
  input  logic clk,
  input  logic rst_n,
  output logic reset_next,
  output logic reset
);

  logic rst_n_sync;

  topo_sync u_sync (
    .clk(clk),
    .async_in(rst_n),
    .sync_out(rst_n_sync)
  );

  // reset_next leads reset by one cycle so that clock enables and handshakes
  // can rise together with it
  assign reset_next = ~rst_n_sync;

  always_ff @(posedge clk) begin
    reset <= reset_next;
  end

endmodule
