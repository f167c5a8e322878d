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

  chain_t single [CHUNK_PAIRS*2];

  always_comb begin
    for (int k = 0; k < CHUNK_PAIRS * 2; k++) begin
      logic [9:0]  value;
      logic [6:0]  column;
      logic [11:0] column_square;
      logic [9:0]  row_square;
      logic [22:0] product_x;
      logic [21:0] product_y;
      logic [28:0] product_xx;
      logic [26:0] product_yy;
      single[k] = chain_empty();
      value = (k < CHUNK_CELLS) ? energy[(k % CHUNK_CELLS)*10 +: 10] : 10'd0;
      column = 7'(number * CHUNK_CELLS + k);
      column_square = column[5:0] * column[5:0];
      row_square = row * row;
      product_x = value * column[5:0];
      product_y = value * row;
      product_xx = value * column_square;
      product_yy = value * row_square;
      if (k < CHUNK_CELLS && member[k % CHUNK_CELLS] && column < 7'd64) begin
        single[k].energy = 21'(value);
        single[k].count = 12'd1;
        single[k].sum_x = product_x;
        single[k].sum_y = product_y;
        single[k].sum_xx = product_xx;
        single[k].sum_yy = product_yy;
        single[k].seed = value;
        single[k].core = seed[k % CHUNK_CELLS] ? 21'(value) : 21'd0;
        single[k].row_min = row;
        single[k].row_max = row;
        single[k].col_min = column[5:0];
        single[k].col_max = column[5:0];
      end
    end
    for (int p = 0; p < CHUNK_PAIRS; p++) begin
      pair_sum[p] = chain_add(single[2*p], single[2*p+1]);
    end
  end

endmodule
