// Folds of linked labels in link order; the target follows later links
module topo_fold_queue
  import topo_chain_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  input  logic       push,
  input  logic       push_parity,
  input  logic [6:0] push_loser,
  input  logic [6:0] push_winner,

  output logic       head_valid,
  output logic       head_parity,
  output logic [6:0] head_loser,
  output logic [6:0] head_winner,
  input  logic       pop,

  input  rewrite_t   rewrite_in,
  output logic [3:0] room,
  output logic [1:0] busy
);

  localparam int DEPTH = 8;

  typedef struct packed {
    logic       parity;
    logic [6:0] loser;
    logic [6:0] winner;
  } fold_t;

  fold_t      queue [DEPTH];
  logic [2:0] head;
  logic [3:0] count;

  assign head_valid = count != 4'd0;
  assign head_parity = queue[head].parity;
  assign head_loser = queue[head].loser;
  assign head_winner = queue[head].winner;
  assign room = 4'(DEPTH) - count;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 3'd0;
      count <= 4'd0;
    end else begin
      head <= pop ? head + 3'd1 : head;
      count <= count + (push ? 4'd1 : 4'd0) - (pop ? 4'd1 : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      fold_t entry;
      entry = queue[i];
      if (push && 3'(i) == head + count[2:0]) begin
        entry = '{parity: push_parity, loser: push_loser, winner: push_winner};
      end
      entry.winner = rewrite(rewrite_in, entry.parity, entry.winner);
      queue[i] <= entry;
    end
  end

  always_comb begin
    busy = 2'b00;
    for (int i = 0; i < DEPTH; i++) begin
      logic [2:0] offset;
      offset = 3'(i) - head;
      if ({1'b0, offset} < count) begin
        busy[queue[i].parity] = 1'b1;
      end
    end
  end

endmodule
