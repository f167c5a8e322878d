// cfg_dn pin registers and ready, on the ungated clock so that an access
// wakes the sector
module topo_config_port (
  input  logic        clk,
  input  logic        reset_next,
  input  logic        reset,
  input  logic        dn_valid,
  input  logic [26:0] dn_data,
  input  logic        done,
  output logic        dn_ready,
  output logic        pending,
  output logic        access_write,
  output logic [6:0]  access_addr,
  output logic [15:0] access_data,
  output logic [2:0]  access_origin
);

  logic accept;

  assign accept = dn_valid & dn_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else if (accept) begin
      pending <= 1'b1;
    end else if (done) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    dn_ready <= ~reset_next & ~accept & ~(pending & ~done);
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      {access_write, access_addr, access_data, access_origin} <= dn_data;
    end
  end

endmodule
