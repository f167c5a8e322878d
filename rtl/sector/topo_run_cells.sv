// Per-pair sums of the member cells of one chunk (energy moments, seed, box)
module topo_run_cells
  import topo_chain_pkg::*;
(
  input  logic [CHUNK_CELLS*10-1:0] energy,
  input  logic [CHUNK_CELLS-1:0]    member,
  input  logic [CHUNK_CELLS-1:0]    seed,
  input  logic [3:0]                number,
  input  logic [4:0]                row,
  output chain_t                    pair_sum [CHUNK_PAIRS]
);

  localparam int W = CHUNK_CELLS;
  localparam int CELLS = CHUNK_PAIRS * 2;

  // The column of cell k is number * W + k. The moments are split into a part
  // that scales with the chunk number and constant multiples of the cell
  // offset, so that no full product waits on the decoded column.
  logic [CELLS-1:0] present;
  logic [9:0]       value [CELLS];
  logic [9:0]       core_value [CELLS];
  logic [5:0]       column [CELLS];
  logic [6:0]       number_square;
  logic [9:0]       row_square;

  always_comb begin
    number_square = 7'(number * number);
    row_square = 10'(row * row);
    for (int k = 0; k < CELLS; k++) begin
      logic [6:0] position;
      position = 7'(number * W + k);
      column[k] = position[5:0];
      present[k] = k < W && member[k % W] && position < 7'd64;
      value[k] = present[k] ? energy[(k % W)*10 +: 10] : 10'd0;
      core_value[k] = seed[k % W] ? value[k] : 10'd0;
    end
  end

  always_comb begin
    for (int p = 0; p < CHUNK_PAIRS; p++) begin
      logic [10:0] total;
      logic [14:0] offset_sum;
      logic [17:0] offset_square_sum;
      total = 11'(value[2*p]) + 11'(value[2*p+1]);
      offset_sum = 15'(value[2*p] * (2 * p)) + 15'(value[2*p+1] * (2 * p + 1));
      offset_square_sum = 18'(value[2*p] * (4 * p * p)) + 18'(value[2*p+1] * ((2 * p + 1) * (2 * p + 1)));

      pair_sum[p] = chain_empty();
      pair_sum[p].energy = 21'(total);
      pair_sum[p].count = 12'(present[2*p]) + 12'(present[2*p+1]);
      pair_sum[p].sum_x = 23'(total * number * W) + 23'(offset_sum);
      pair_sum[p].sum_y = 22'(total * row);
      pair_sum[p].sum_xx = 29'(total * number_square * (W * W)) + 29'(offset_sum * number * (2 * W)) + 29'(offset_square_sum);
      pair_sum[p].sum_yy = 27'(total * row_square);
      pair_sum[p].seed = (value[2*p] > value[2*p+1]) ? value[2*p] : value[2*p+1];
      pair_sum[p].core = 21'(core_value[2*p]) + 21'(core_value[2*p+1]);
      if (present[2*p] || present[2*p+1]) begin
        pair_sum[p].row_min = row;
        pair_sum[p].row_max = row;
        pair_sum[p].col_min = present[2*p] ? column[2*p] : column[2*p+1];
        pair_sum[p].col_max = present[2*p+1] ? column[2*p+1] : column[2*p];
      end
    end
  end

endmodule
