// One side of the FIFO reset handshake. A local reset raises a request that
// the far side follows by holding its own half of the FIFO in reset, and the
// request stays up until the far side has acknowledged and the local reset
// has ended. The far side's request is followed here in the same way. The
// acknowledge rises one cycle after the pointers were cleared, and both cross
// under the same bound, so they can reach the far side's synchronizers in the
// same edge. The far side acts on the acknowledge only from acknowledge_seen,
// one flop after its synchronizer, by when the cleared pointer has passed its
// own.
module topo_fifo_reset (
  input  logic clk,
  input  logic reset_next,
  input  logic reset,
  input  logic far_request,
  input  logic far_acknowledge,
  output logic request,
  output logic acknowledge,
  output logic far_request_sync,
  output logic follow,
  output logic hold
);

  logic far_acknowledge_sync;
  logic acknowledge_seen;
  logic waiting;
  logic follow_delayed;

  // far side
  topo_sync u_request_sync (
    .clk(clk),
    .async_in(far_request),
    .sync_out(far_request_sync)
  );

  topo_sync u_acknowledge_sync (
    .clk(clk),
    .async_in(far_acknowledge),
    .sync_out(far_acknowledge_sync)
  );

  always_ff @(posedge clk) begin
    acknowledge_seen <= far_acknowledge_sync;
  end

  // own request; a new one waits until the previous acknowledge has fallen
  always_ff @(posedge clk) begin
    if (request) begin
      request <= reset_next | ~acknowledge_seen;
      waiting <= 1'b0;
    end else if (waiting | reset_next) begin
      request <= ~acknowledge_seen;
      waiting <= acknowledge_seen;
    end
  end

  // following the far request
  always_ff @(posedge clk) begin
    if (reset) begin
      follow <= 1'b0;
      follow_delayed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      follow <= far_request_sync;
      follow_delayed <= follow;
      acknowledge <= follow_delayed;
    end
  end

  assign hold = reset | request | waiting | follow;

endmodule
