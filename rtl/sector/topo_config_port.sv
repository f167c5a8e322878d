// cfg_dn pin registers and ready, on the ungated clock so that an access
// wakes the sector
module topo_config_port (
  input  logic        clk,
  input  logic        reset_next,
  input  logic        reset,
  input  logic        dn_valid,
  input  logic [26:0] dn_data,
  input  logic        done,
  input  logic        sent,
  output logic        dn_ready,
  output logic        pending,
  output logic        busy,
  output logic        access_write,
  output logic [6:0]  access_addr,
  output logic [15:0] access_data,
  output logic [2:0]  access_origin
);

  logic accept;
  logic responding;

  assign accept = dn_valid & dn_ready;

  // pending until the response is loaded into the candidate port, then
  // responding until the top has taken it
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      responding <= 1'b0;
    end else begin
      pending <= accept | (pending & ~done);
      responding <= done | (responding & ~sent);
    end
  end

  always_ff @(posedge clk) begin
    dn_ready <= ~reset_next & ~accept & ~pending & ~(responding & ~sent);
  end

  assign busy = pending | responding;

  always_ff @(posedge clk) begin
    if (accept) begin
      {access_write, access_addr, access_data, access_origin} <= dn_data;
    end
  end

endmodule
