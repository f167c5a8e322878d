// Link receiver: registers the link word and keeps data and packet words
module topo_link_rx (
  input  logic         clk,
  input  logic         reset,
  input  logic         link_valid,
  input  logic [127:0] link_data,
  output logic         word_valid,
  output logic [127:0] word_data
);

  logic valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= link_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (link_valid) begin
      word_data <= link_data;
    end
  end

  // idle words (DATA = 0, PKT_VALID = 0) never enter the FIFO
  assign word_valid = valid_q & (word_data[80] | word_data[99]);

endmodule
