// The 16 largest candidates of an event by energy, which is the top 17 bits
// of an entry. Candidates arrive in allocation order, so a new one goes
// behind every entry of equal energy.
module topo_best #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,
  input  logic             insert,
  input  logic [WIDTH-1:0] word,
  output logic [4:0]       count,
  output logic [WIDTH-1:0] entry [16]
);

  logic [15:0] keep;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      keep[i] = 5'(i) < count && entry[i][WIDTH-1 -: 17] >= word[WIDTH-1 -: 17];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      count <= 5'd0;
    end else if (insert && count != 5'd16) begin
      count <= count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      for (int i = 0; i < 16; i++) begin
        if (!keep[i]) begin
          entry[i] <= (i == 0 || keep[(i + 15) % 16]) ? word : entry[(i + 15) % 16];
        end
      end
    end
  end

endmodule
