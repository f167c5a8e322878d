// Gearbox from 8-cell link words to labeler chunks of CELLS_PER_CYCLE cells.
// Cells of one row are packed into chunks from column 0; a row ends with a
// short chunk when 64 is not a multiple of the chunk size, and cells of two
// rows never share a chunk. At 8 cells a cycle it is a plain register, which
// holds the pair sums of the word rather than its cells.
module topo_run_gearbox
  import topo_chain_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      clear,

  input  logic                      word_valid,
  output logic                      word_ready,
  input  logic [2:0]                word_group,
  input  logic [4:0]                word_row,
  input  logic [79:0]               word_energy,
  input  logic [7:0]                word_member,
  input  logic [7:0]                word_seed,

  output logic                      chunk_valid,
  input  logic                      chunk_take,
  output pair_base_t                chunk_pair [CHUNK_PAIRS],
  output logic [CHUNK_CELLS-1:0]    chunk_member,
  output logic [4:0]                chunk_row,
  output logic [3:0]                chunk_number,
  output logic                      chunk_row_last
);

  generate
    if (CHUNK_CELLS == 8) begin : g_register
      // one word is one chunk, so a single register does
      logic        full;
      pair_base_t  pair [CHUNK_PAIRS];
      logic [7:0]  member;
      logic [4:0]  row;
      logic [2:0]  group;
      logic        accept;

      assign chunk_valid = full;
      assign chunk_pair = pair;
      assign chunk_member = member;
      assign chunk_row = row;
      assign chunk_number = {1'b0, group};
      assign chunk_row_last = group == 3'd7;
      assign word_ready = !clear && (!full || chunk_take);
      assign accept = word_valid && word_ready;

      always_ff @(posedge clk) begin
        if (rst || clear) begin
          full <= 1'b0;
        end else if (accept) begin
          full <= 1'b1;
        end else if (chunk_take) begin
          full <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (accept) begin
          for (int p = 0; p < CHUNK_PAIRS; p++) begin
            pair[p] <= pair_base(word_energy, word_member, word_seed & word_member, {1'b0, word_group}, p);
          end
          member <= word_member;
          row <= word_row;
          group <= word_group;
        end
      end
    end else begin : g_pack
      localparam int DEPTH = 16;

      logic [DEPTH*10-1:0] energy;
      logic [DEPTH-1:0]    member;
      logic [DEPTH-1:0]    seed;
      logic [4:0]          fill;
      logic [4:0]          row;
      logic                row_complete;
      logic [3:0]          number;

      logic                last_chunk;
      logic [4:0]          fill_after;
      logic                complete_after;
      logic                accept;
      logic [DEPTH*10-1:0] energy_after;
      logic [DEPTH-1:0]    member_after;
      logic [DEPTH-1:0]    seed_after;
      logic [DEPTH*10-1:0] energy_word;
      logic [DEPTH-1:0]    member_word;
      logic [DEPTH-1:0]    seed_word;

      assign chunk_valid = (fill >= 5'(CHUNK_CELLS)) || (row_complete && fill != 5'd0);
      assign last_chunk = row_complete && fill <= 5'(CHUNK_CELLS);
      assign chunk_member = member[CHUNK_CELLS-1:0];
      always_comb begin
        for (int p = 0; p < CHUNK_PAIRS; p++) begin
          chunk_pair[p] = pair_base(energy[CHUNK_CELLS*10-1:0], member[CHUNK_CELLS-1:0], seed[CHUNK_CELLS-1:0], number, p);
        end
      end
      assign chunk_row = row;
      assign chunk_number = number;
      assign chunk_row_last = last_chunk;

      // contents once this cycle's chunk has gone
      always_comb begin
        if (chunk_take && last_chunk) begin
          fill_after = 5'd0;
          complete_after = 1'b0;
          energy_after = '0;
          member_after = '0;
          seed_after = '0;
        end else if (chunk_take) begin
          fill_after = fill - 5'(CHUNK_CELLS);
          complete_after = row_complete;
          energy_after = energy >> (CHUNK_CELLS * 10);
          member_after = member >> CHUNK_CELLS;
          seed_after = seed >> CHUNK_CELLS;
        end else begin
          fill_after = fill;
          complete_after = row_complete;
          energy_after = energy;
          member_after = member;
          seed_after = seed;
        end
      end

      // a new row waits until the previous one has left
      assign accept = word_valid && word_ready;
      assign word_ready = !clear && (fill_after <= 5'(DEPTH - 8)) && !complete_after;

      assign energy_word = {{(DEPTH-8)*10{1'b0}}, word_energy} << (fill_after * 10);
      assign member_word = {{(DEPTH-8){1'b0}}, word_member} << fill_after;
      assign seed_word = {{(DEPTH-8){1'b0}}, word_seed & word_member} << fill_after;

      always_ff @(posedge clk) begin
        if (rst || clear) begin
          fill <= 5'd0;
          row_complete <= 1'b0;
          number <= 4'd0;
          member <= '0;
          seed <= '0;
          energy <= '0;
        end else begin
          fill <= accept ? fill_after + 5'd8 : fill_after;
          row_complete <= complete_after || (accept && word_group == 3'd7);
          member <= accept ? (member_after | member_word) : member_after;
          seed <= accept ? (seed_after | seed_word) : seed_after;
          energy <= accept ? (energy_after | energy_word) : energy_after;
          if (chunk_take) begin
            number <= last_chunk ? 4'd0 : number + 4'd1;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (accept) begin
          row <= word_row;
        end
      end
    end
  endgenerate

endmodule
