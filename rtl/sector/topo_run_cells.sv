// Per-pair sums of the member cells of one chunk (energy moments, seed, box)
module topo_run_cells
  import topo_chain_pkg::*;
(
  input  pair_base_t                pair [CHUNK_PAIRS],
  input  logic [3:0]                number,
  input  logic [4:0]                row,
  output chain_t                    pair_sum [CHUNK_PAIRS]
);

  localparam int W = CHUNK_CELLS;

  // The column of cell k is number * W + k. The moments are split into a part
  // that scales with the chunk number and constant multiples of the cell
  // offset, so that no full product waits on the decoded column.
  logic [6:0]       number_square;
  logic [9:0]       row_square;

  always_comb begin
    number_square = 7'(number * number);
    row_square = 10'(row * row);
    for (int p = 0; p < CHUNK_PAIRS; p++) begin
      logic [6:0] first_column;
      logic [6:0] second_column;
      first_column = 7'(number * W + 2 * p);
      second_column = 7'(number * W + 2 * p + 1);

      pair_sum[p] = chain_empty();
      pair_sum[p].energy = 17'(pair[p].total);
      pair_sum[p].count = 8'(pair[p].present[0]) + 8'(pair[p].present[1]);
      pair_sum[p].sum_x = 23'(pair[p].total * number * W) + 23'(pair[p].offset_sum);
      pair_sum[p].sum_y = 22'(pair[p].total * row);
      pair_sum[p].sum_xx = 29'(pair[p].total * number_square * (W * W)) + 29'(pair[p].offset_sum * number * (2 * W))
                           + 29'(pair[p].offset_square_sum);
      pair_sum[p].sum_yy = 27'(pair[p].total * row_square);
      pair_sum[p].seed = pair[p].seed;
      pair_sum[p].core = 17'(pair[p].core);
      if (pair[p].present != 2'b00) begin
        pair_sum[p].row_min = row;
        pair_sum[p].row_max = row;
        pair_sum[p].col_min = pair[p].present[0] ? first_column[5:0] : second_column[5:0];
        pair_sum[p].col_max = pair[p].present[1] ? second_column[5:0] : first_column[5:0];
      end
    end
  end

endmodule
