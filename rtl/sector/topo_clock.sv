// Root clock gate of the sector core and its enable, on the ungated branch.
// The enable is registered and is held on during any reset or FIFO reset
// request and for four cycles after it.
module topo_clock (
  input  logic clk,
  input  logic scan_en,
  input  logic reset_next,
  input  logic reset,
  input  logic fifo_reset_active,
  input  logic activity,
  output logic gated_clk,
  output logic enable,
  output logic sector_idle
);

  logic       force_now;
  logic [2:0] force_count;
  logic       forced;

  assign force_now = reset_next | reset | fifo_reset_active;
  assign forced = force_now | (force_count != 3'd0);

  always_ff @(posedge clk) begin
    if (force_now) begin
      force_count <= 3'd4;
    end else if (force_count != 3'd0) begin
      force_count <= force_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    enable <= forced | activity;
    sector_idle <= ~forced & ~activity;
  end

  topo_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

endmodule
