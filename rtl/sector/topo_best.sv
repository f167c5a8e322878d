// The 16 largest candidates of an event by energy, which is the top 17 bits
// of an entry. Candidates arrive in allocation order, so a new one goes
// behind every entry of equal energy.
//
// The energy of the next word comes a cycle early, and we compare it with
// the entries ahead of time. The flags are then corrected for this cycle's
// insert, so the wide entry multiplexers start from a flop.
module topo_best #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,
  input  logic             insert,
  input  logic [WIDTH-1:0] word,
  input  logic [16:0]      next_energy,
  output logic [4:0]       count,
  output logic [WIDTH-1:0] entry [16]
);

  logic [15:0] keep;
  logic [15:0] entry_ahead;
  logic        word_ahead;
  logic [15:0] keep_next;

  // entry i after this cycle's insert holds an energy of at least the next word's
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      entry_ahead[i] = 5'(i) < count && entry[i][WIDTH-1 -: 17] >= next_energy;
    end
    word_ahead = word[WIDTH-1 -: 17] >= next_energy;

    for (int i = 0; i < 16; i++) begin
      if (!insert || keep[i]) begin
        keep_next[i] = entry_ahead[i];
      end else if (i == 0 || keep[(i + 15) % 16]) begin
        keep_next[i] = word_ahead;
      end else begin
        keep_next[i] = entry_ahead[(i + 15) % 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      count <= 5'd0;
      keep <= '0;
    end else begin
      keep <= keep_next;
      if (insert && count != 5'd16) begin
        count <= count + 5'd1;
      end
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

  // flags against a direct compare
  always_ff @(posedge clk) begin
    if (!rst && insert) begin
      for (int i = 0; i < 16; i++) begin
        assert (keep[i] == (5'(i) < count && entry[i][WIDTH-1 -: 17] >= word[WIDTH-1 -: 17]))
          else $error("topo_best: keep flag %0d is stale", i);
      end
    end
  end

endmodule
