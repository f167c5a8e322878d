// Union-find over the 128 labels of an event. A union reads both labels'
// parents in one cycle (one from each bank's merge table, using the copy of
// the parent kept in the other bank), links the younger root under the older
// one in the next, and writes the loser's parent into both banks in the
// third. The link is broadcast so that every label holder, this queue
// included, rewrites the loser to the winner. A discard drops the queued
// requests of one table set, which always sit behind those of the other.
module topo_union_unit
  import topo_chain_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic [1:0]             clear,

  input  logic [CHUNK_PAIRS-1:0] request_valid,
  input  logic [6:0]             request_first [CHUNK_PAIRS],
  input  logic [6:0]             request_second [CHUNK_PAIRS],
  input  logic                   request_parity,
  output logic [4:0]             space,
  output logic [3:0]             drops [2],

  input  logic                   discard,
  input  logic                   discard_parity,

  input  logic                   issue_allowed,
  output logic                   issue,

  output logic                   read_enable,
  output logic                   read_parity,
  output logic [5:0]             read_address [2],
  input  logic [63:0]            read_data [2],

  output logic                   link_valid,
  output logic                   link_parity,
  output logic [6:0]             link_loser,
  output logic [6:0]             link_winner,

  output logic [127:0]           linked [2],
  output logic [1:0]             busy
);

  localparam int DEPTH = 16;
  localparam int S = CHUNK_PAIRS;

  typedef struct packed {
    logic       parity;
    logic [6:0] first;
    logic [6:0] second;
  } entry_t;

  entry_t        queue [DEPTH];
  logic [3:0]    head;
  logic [4:0]    count;

  logic          s1_valid;
  entry_t        s1;
  logic          s1_first_bank;
  logic          s2_valid;
  logic          s2_parity;
  logic [6:0]    s2_root_first;
  logic [6:0]    s2_root_second;
  logic          s2_equal;
  logic          s3_valid;
  logic          s3_parity;
  logic [6:0]    s3_loser;
  logic [6:0]    s3_winner;

  rewrite_t      update;

  assign update = '{valid: s3_valid, parity: s3_parity, loser: s3_loser, winner: s3_winner};
  assign link_valid = s3_valid;
  assign link_parity = s3_parity;
  assign link_loser = s3_loser;
  assign link_winner = s3_winner;

  // queue
  logic [4:0]    rank [S];
  logic [4:0]    accepted;
  logic [4:0]    room;
  logic [4:0]    kept;
  logic [4:0]    tail;
  logic          request_kept;
  entry_t        issued;

  assign issued = queue[head];
  assign issue = issue_allowed && count != 5'd0 && !(discard && issued.parity == discard_parity);
  assign room = 5'(DEPTH) - count;
  assign space = room;

  // A discard keeps the other set's entries, the oldest ones. Requests of
  // the discarded set are not taken, but those that find the queue full still
  // count as drops, so that RUNS_DROPPED does not depend on the discard.
  always_comb begin
    kept = 5'd0;
    for (int i = 0; i < DEPTH; i++) begin
      logic [3:0] offset;
      offset = 4'(i) - head;
      if ({1'b0, offset} < count && queue[i].parity != discard_parity) begin
        kept = kept + 5'd1;
      end
    end
  end

  assign tail = discard ? kept : count;
  assign request_kept = !(discard && request_parity == discard_parity);

  always_comb begin
    logic [4:0] position;
    position = 5'd0;
    accepted = 5'd0;
    drops[0] = 4'd0;
    drops[1] = 4'd0;
    for (int p = 0; p < S; p++) begin
      rank[p] = position;
      if (request_valid[p]) begin
        if (position < room) begin
          accepted = accepted + 5'd1;
        end else begin
          drops[request_parity] = drops[request_parity] + 4'd1;
        end
        position = position + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 4'd0;
      count <= 5'd0;
    end else begin
      head <= issue ? head + 4'd1 : head;
      count <= tail + (request_kept ? accepted : 5'd0) - (issue ? 5'd1 : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_t entry;
      logic [3:0] offset;
      entry = queue[i];
      offset = 4'(i) - head - tail[3:0];
      for (int p = 0; p < S; p++) begin
        if (request_valid[p] && request_kept && rank[p] < room && {1'b0, offset} == rank[p]) begin
          entry = '{parity: request_parity, first: request_first[p], second: request_second[p]};
        end
      end
      entry.first = rewrite(update, entry.parity, entry.first);
      entry.second = rewrite(update, entry.parity, entry.second);
      queue[i] <= entry;
    end
  end

  // read both parents: the first label from its own bank, the second from
  // the other macro (its own word, or the copy beside the first label's bank)
  assign read_enable = issue;
  assign read_parity = issued.parity;
  assign read_address[0] = issued.first[6] ? issued.second[5:0] : issued.first[5:0];
  assign read_address[1] = issued.first[6] ? issued.first[5:0] : issued.second[5:0];

  // cycle 1: roots and compare
  logic [6:0]    parent_first;
  logic [6:0]    parent_second;
  logic [6:0]    root_first;
  logic [6:0]    root_second;

  always_comb begin
    logic [63:0] word_first;
    logic [63:0] word_second;
    word_first = read_data[s1_first_bank];
    word_second = read_data[!s1_first_bank];
    parent_first = (s1.first[6] == s1_first_bank) ? word_first[6:0] : word_first[13:7];
    parent_second = (s1.second[6] == !s1_first_bank) ? word_second[6:0] : word_second[13:7];
    root_first = linked[s1.parity][s1.first] ? parent_first : s1.first;
    root_second = linked[s1.parity][s1.second] ? parent_second : s1.second;
    root_first = rewrite(update, s1.parity, root_first);
    root_second = rewrite(update, s1.parity, root_second);
  end

  // cycle 2: the older root wins
  logic [6:0]    link_first;
  logic [6:0]    link_second;
  logic          first_older;

  assign link_first = rewrite(update, s2_parity, s2_root_first);
  assign link_second = rewrite(update, s2_parity, s2_root_second);
  assign first_older = age_of(link_first) < age_of(link_second);

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid && !s2_equal && link_first != link_second;
    end
  end

  always_ff @(posedge clk) begin
    s1 <= '{parity: issued.parity, first: rewrite(update, issued.parity, issued.first), second: rewrite(update, issued.parity, issued.second)};
    s1_first_bank <= issued.first[6];
    s2_parity <= s1.parity;
    s2_root_first <= root_first;
    s2_root_second <= root_second;
    s2_equal <= root_first == root_second;
    s3_parity <= s2_parity;
    s3_loser <= first_older ? link_second : link_first;
    s3_winner <= first_older ? link_first : link_second;
  end

  // cycle 3: the loser is linked
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst || clear[p]) begin
        linked[p] <= '0;
      end else if (s3_valid && s3_parity == 1'(p)) begin
        linked[p][s3_loser] <= 1'b1;
      end
    end
  end

  always_comb begin
    busy = 2'b00;
    for (int i = 0; i < DEPTH; i++) begin
      logic [3:0] offset;
      offset = 4'(i) - head;
      if ({1'b0, offset} < count) begin
        busy[queue[i].parity] = 1'b1;
      end
    end
    if (s1_valid) begin
      busy[s1.parity] = 1'b1;
    end
    if (s2_valid) begin
      busy[s2_parity] = 1'b1;
    end
    if (s3_valid) begin
      busy[s3_parity] = 1'b1;
    end
  end

  // the discarded set's requests are the newest in the queue
  always_ff @(posedge clk) begin
    if (!rst && discard) begin
      for (int i = 0; i < DEPTH; i++) begin
        logic [3:0] offset;
        offset = 4'(i) - head;
        if ({1'b0, offset} < kept) begin
          assert (queue[i].parity != discard_parity)
            else $error("topo_union_unit: a discarded request is ahead of a kept one");
        end
      end
    end
  end

  // the loop takes exactly three cycles: read, link, write
  assert property (@(posedge clk) disable iff (rst) issue |=> s1_valid);
  assert property (@(posedge clk) disable iff (rst) s1_valid |=> s2_valid);
  assert property (@(posedge clk) disable iff (rst) s2_valid && !s2_equal && link_first != link_second |=> s3_valid && link_valid);

endmodule
