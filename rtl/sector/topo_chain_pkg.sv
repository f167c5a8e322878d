// Cluster engine record formats, table word packing and record arithmetic
package topo_chain_pkg;

  import topo_pkg::*;

  // Chunk geometry
  localparam int CHUNK_CELLS = CELLS_PER_CYCLE;
  localparam int CHUNK_PAIRS = (CHUNK_CELLS + 1) / 2;
  localparam int ROW_CHUNKS = (COLUMNS + CHUNK_CELLS - 1) / CHUNK_CELLS;
  localparam int LINE_CELLS = ROW_CHUNKS * CHUNK_CELLS;
  localparam int LINE_PAIRS = ROW_CHUNKS * CHUNK_PAIRS;

  // Flush window behind the head of the record line, in chunks
  localparam int FLUSH_CHUNKS = 4;
  localparam int FLUSH_SLOTS = FLUSH_CHUNKS * CHUNK_PAIRS;

  // Partial record carried along a run chain. E, N and CORE saturate at the
  // table's widths, which leaves the table's sums unchanged because a
  // saturating sum of non-negative terms can be saturated at every step.
  typedef struct packed {
    logic [16:0] energy;
    logic [7:0]  count;
    logic [22:0] sum_x;
    logic [21:0] sum_y;
    logic [28:0] sum_xx;
    logic [26:0] sum_yy;
    logic [9:0]  seed;
    logic [16:0] core;
    logic [4:0]  row_min;
    logic [4:0]  row_max;
    logic [5:0]  col_min;
    logic [5:0]  col_max;
  } chain_t;

  function automatic logic [16:0] saturate_17(logic [19:0] value);
    return (value[19:17] != 3'd0) ? 17'h1ffff : value[16:0];
  endfunction

  function automatic logic [7:0] saturate_8(logic [10:0] value);
    return (value[10:8] != 3'd0) ? 8'hff : value[7:0];
  endfunction

  // Cell sums of one pair that do not depend on the chunk's place in the
  // grid, formed ahead of the gearbox register at 8 cells a cycle
  typedef struct packed {
    logic [1:0]  present;
    logic [10:0] total;
    logic [14:0] offset_sum;
    logic [17:0] offset_square_sum;
    logic [10:0] core;
    logic [9:0]  seed;
  } pair_base_t;

  // Label record as the tables hold it
  typedef struct packed {
    logic [16:0] energy;
    logic [7:0]  count;
    logic [22:0] sum_x;
    logic [21:0] sum_y;
    logic [28:0] sum_xx;
    logic [26:0] sum_yy;
    logic [9:0]  seed;
    logic [16:0] core;
    logic [4:0]  row_min;
    logic [4:0]  row_max;
    logic [5:0]  col_min;
    logic [5:0]  col_max;
    logic        overflow;
  } cluster_t;

  // One slot of the record line
  typedef struct packed {
    logic        valid;
    logic        flush;
    logic [1:0]  owner;
    logic        tag;
    logic        parity;
    logic [6:0]  label;
    chain_t      record;
  } slot_t;

  // Union broadcast: every label holder of that parity rewrites loser to winner
  typedef struct packed {
    logic       valid;
    logic       parity;
    logic [6:0] loser;
    logic [6:0] winner;
  } rewrite_t;

  function automatic chain_t chain_empty();
    chain_t result;
    result = '0;
    result.row_min = 5'd31;
    result.col_min = 6'd63;
    return result;
  endfunction

  function automatic chain_t chain_add(chain_t a, chain_t b);
    chain_t result;
    result.energy = saturate_17(20'(a.energy) + 20'(b.energy));
    result.count = saturate_8(11'(a.count) + 11'(b.count));
    result.sum_x = a.sum_x + b.sum_x;
    result.sum_y = a.sum_y + b.sum_y;
    result.sum_xx = a.sum_xx + b.sum_xx;
    result.sum_yy = a.sum_yy + b.sum_yy;
    result.seed = (a.seed > b.seed) ? a.seed : b.seed;
    result.core = saturate_17(20'(a.core) + 20'(b.core));
    result.row_min = (a.row_min < b.row_min) ? a.row_min : b.row_min;
    result.row_max = (a.row_max > b.row_max) ? a.row_max : b.row_max;
    result.col_min = (a.col_min < b.col_min) ? a.col_min : b.col_min;
    result.col_max = (a.col_max > b.col_max) ? a.col_max : b.col_max;
    return result;
  endfunction

  // Sums of pair p of a chunk, with cell offsets counted from the chunk's
  // first column; cells past column 63 are left out
  function automatic pair_base_t pair_base(logic [CHUNK_CELLS*10-1:0] energy, logic [CHUNK_CELLS-1:0] member,
                                           logic [CHUNK_CELLS-1:0] seed, logic [3:0] number, int p);
    pair_base_t  result;
    logic [9:0]  value [2];
    logic [9:0]  core_value [2];
    for (int i = 0; i < 2; i++) begin
      int         k;
      logic [6:0] position;
      k = 2 * p + i;
      position = 7'(number * CHUNK_CELLS + k);
      result.present[i] = k < CHUNK_CELLS && member[k % CHUNK_CELLS] && position < 7'd64;
      value[i] = result.present[i] ? energy[(k % CHUNK_CELLS)*10 +: 10] : 10'd0;
      core_value[i] = seed[k % CHUNK_CELLS] ? value[i] : 10'd0;
    end
    result.total = 11'(value[0]) + 11'(value[1]);
    result.offset_sum = 15'(value[0] * (2 * p)) + 15'(value[1] * (2 * p + 1));
    result.offset_square_sum = 18'(value[0] * (4 * p * p)) + 18'(value[1] * ((2 * p + 1) * (2 * p + 1)));
    result.core = 11'(core_value[0]) + 11'(core_value[1]);
    result.seed = (value[0] > value[1]) ? value[0] : value[1];
    return result;
  endfunction

  function automatic cluster_t cluster_empty();
    cluster_t result;
    result = '0;
    result.row_min = 5'd31;
    result.col_min = 6'd63;
    return result;
  endfunction

  // Table record plus a partial record, saturating E, N and CORE
  function automatic cluster_t cluster_add(cluster_t a, chain_t b);
    cluster_t result;
    logic [17:0] energy;
    logic [8:0]  count;
    logic [17:0] core;
    energy = {1'b0, a.energy} + {1'b0, b.energy};
    count = {1'b0, a.count} + {1'b0, b.count};
    core = {1'b0, a.core} + {1'b0, b.core};
    result.energy = energy[17] ? 17'h1ffff : energy[16:0];
    result.count = count[8] ? 8'hff : count[7:0];
    result.sum_x = a.sum_x + b.sum_x;
    result.sum_y = a.sum_y + b.sum_y;
    result.sum_xx = a.sum_xx + b.sum_xx;
    result.sum_yy = a.sum_yy + b.sum_yy;
    result.seed = (a.seed > b.seed) ? a.seed : b.seed;
    result.core = core[17] ? 17'h1ffff : core[16:0];
    result.row_min = (a.row_min < b.row_min) ? a.row_min : b.row_min;
    result.row_max = (a.row_max > b.row_max) ? a.row_max : b.row_max;
    result.col_min = (a.col_min < b.col_min) ? a.col_min : b.col_min;
    result.col_max = (a.col_max > b.col_max) ? a.col_max : b.col_max;
    result.overflow = a.overflow | (count > 9'd128);
    return result;
  endfunction

  function automatic chain_t cluster_to_chain(cluster_t a);
    chain_t result;
    result.energy = a.energy;
    result.count = a.count;
    result.sum_x = a.sum_x;
    result.sum_y = a.sum_y;
    result.sum_xx = a.sum_xx;
    result.sum_yy = a.sum_yy;
    result.seed = a.seed;
    result.core = a.core;
    result.row_min = a.row_min;
    result.row_max = a.row_max;
    result.col_min = a.col_min;
    result.col_max = a.col_max;
    return result;
  endfunction

  // Table words
  function automatic logic [63:0] merge_word(cluster_t a);
    return {a.overflow, a.col_max, a.col_min, a.row_max, a.row_min, a.core, a.seed, 14'd0};
  endfunction

  function automatic logic [63:0] feature_word_a(cluster_t a);
    return {2'd0, a.sum_y, a.sum_x, a.energy};
  endfunction

  function automatic logic [63:0] feature_word_b(cluster_t a);
    return {a.count, a.sum_yy, a.sum_xx};
  endfunction

  function automatic cluster_t cluster_unpack(logic [63:0] merge, logic [63:0] word_a, logic [63:0] word_b);
    cluster_t result;
    result.energy = word_a[16:0];
    result.sum_x = word_a[39:17];
    result.sum_y = word_a[61:40];
    result.sum_xx = word_b[28:0];
    result.sum_yy = word_b[55:29];
    result.count = word_b[63:56];
    result.seed = merge[23:14];
    result.core = merge[40:24];
    result.row_min = merge[45:41];
    result.row_max = merge[50:46];
    result.col_min = merge[56:51];
    result.col_max = merge[62:57];
    result.overflow = merge[63];
    return result;
  endfunction

  // Allocation count to label and back (banks alternate)
  function automatic logic [6:0] label_of(logic [6:0] count);
    return {count[0], count[6:1]};
  endfunction

  function automatic logic [6:0] age_of(logic [6:0] label);
    return {label[5:0], label[6]};
  endfunction

  function automatic logic [6:0] rewrite(rewrite_t update, logic parity, logic [6:0] label);
    return (update.valid && update.parity == parity && update.loser == label) ? update.winner : label;
  endfunction

endpackage
