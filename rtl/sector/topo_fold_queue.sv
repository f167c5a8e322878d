// Folds of linked labels in link order; the target follows later links. A
// discard drops the folds of one table set, which sit behind the other's.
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

  input  logic       discard,
  input  logic       discard_parity,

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
  logic [3:0] kept;
  logic [3:0] tail;
  logic       push_kept;

  // a discarded head is not offered, so no fold of it starts
  assign head_valid = count != 4'd0 && !(discard && queue[head].parity == discard_parity);
  assign head_parity = queue[head].parity;
  assign head_loser = queue[head].loser;
  assign head_winner = queue[head].winner;
  assign room = 4'(DEPTH) - count;

  always_comb begin
    kept = 4'd0;
    for (int i = 0; i < DEPTH; i++) begin
      logic [2:0] offset;
      offset = 3'(i) - head;
      if ({1'b0, offset} < count && queue[i].parity != discard_parity) begin
        kept = kept + 4'd1;
      end
    end
  end

  assign tail = discard ? kept : count;
  assign push_kept = push && !(discard && push_parity == discard_parity);

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 3'd0;
      count <= 4'd0;
    end else begin
      head <= pop ? head + 3'd1 : head;
      count <= tail + (push_kept ? 4'd1 : 4'd0) - (pop ? 4'd1 : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      fold_t entry;
      entry = queue[i];
      if (push_kept && 3'(i) == head + tail[2:0]) begin
        entry = '{parity: push_parity, loser: push_loser, winner: push_winner};
      end
      entry.winner = rewrite(rewrite_in, entry.parity, entry.winner);
      queue[i] <= entry;
    end
  end

  // the discarded set's folds are the newest in the queue
  always_ff @(posedge clk) begin
    if (!rst && discard) begin
      for (int i = 0; i < DEPTH; i++) begin
        logic [2:0] offset;
        offset = 3'(i) - head;
        if ({1'b0, offset} < kept) begin
          assert (queue[i].parity != discard_parity)
            else $error("topo_fold_queue: a discarded fold is ahead of a kept one");
        end
      end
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
