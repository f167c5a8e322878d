// Resolver of a closed event. It walks the roots (written, not linked) in
// allocation order, one a cycle, reads each root's record, takes one
// reciprocal of its energy and turns the moments into centroids, widths and
// core fraction, then applies the tau test. Clusters with a seed cell are
// counted and the 16 largest are kept for the candidate words.
//
// We split every product into tiles of an 8-bit part of the moment by an
// 8-bit slice of the reciprocal, and add the tiles over three more cycles.
// The squares of the means are split the same way, so that no stage holds
// more than one small multiplier or one adder.
module topo_resolver
  import topo_chain_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         start,
  input  logic [127:0] written,
  input  logic [127:0] linked,
  input  logic [2:0]   sector_id,
  input  logic [15:0]  tau_emin,
  input  logic [9:0]   tau_seed_min,
  input  logic [7:0]   tau_core_min,
  input  logic [6:0]   tau_width_max,
  input  logic [6:0]   tau_box_max,

  output logic         read_enable,
  output logic [6:0]   read_label,
  output logic         again_enable,
  output logic [6:0]   again_label,
  output logic         write_enable,
  output logic [6:0]   write_label,
  output logic [63:0]  write_word,

  input  logic         list_read,
  input  logic [3:0]   list_index,
  input  logic [63:0]  read_merge,
  input  logic [63:0]  read_word_a,
  input  logic [63:0]  read_word_b,

  output logic         busy,
  output logic         done,
  output logic [7:0]   clusters,
  output logic [7:0]   overflow_clusters,
  output logic [4:0]   candidates,
  output logic [63:0]  list_word
);

  // latency of topo_reciprocal, which the moments wait out
  localparam int DIVIDE_STAGES = 16;
  localparam int MOMENTS = 5;
  localparam int PARTS = 4;
  localparam int PART = 8;
  localparam int SLICES = 4;
  localparam int SLICE = 8;
  localparam int COPIES = 2;
  localparam int MOMENT_X = 0;
  localparam int MOMENT_Y = 1;
  localparam int MOMENT_XX = 2;
  localparam int MOMENT_YY = 3;
  localparam int MOMENT_CORE = 4;

  // The first read takes feature word A alone. Word B and the merge word
  // are read again when the reciprocal is ready, so that only the label and
  // the first moments wait for it.
  typedef struct packed {
    logic        valid;
    logic [6:0]  label;
    logic [22:0] sum_x;
    logic [21:0] sum_y;
    logic [16:0] energy;
  } record_t;

  typedef struct packed {
    logic        valid;
    logic [6:0]  label;
    logic [22:0] sum_x;
    logic [21:0] sum_y;
  } moment_t;

  typedef struct packed {
    logic        valid;
    logic [6:0]  label;
    logic [16:0] energy;
    logic        shape_ok;
    logic        overflow;
  } key_t;

  // next root, two-level search over groups of 16
  logic [127:0] pending;
  logic         walking;
  logic         issue_valid;
  logic [6:0]   issue_label;

  logic [7:0]   group_any;
  logic [7:0]   group_first;
  logic [15:0]  group_lowest [8];
  logic [3:0]   group_offset [8];
  logic [127:0] taken;
  logic [6:0]   chosen;
  logic         found;

  function automatic logic [15:0] lowest_of_16(logic [15:0] bits);
    logic [15:0] prefix;
    prefix = bits;
    for (int level = 1; level < 16; level = level * 2) begin
      prefix = prefix | (prefix << level);
    end
    return bits & ~(prefix << 1);
  endfunction

  function automatic logic [7:0] lowest_of_8(logic [7:0] bits);
    logic [7:0] prefix;
    prefix = bits;
    for (int level = 1; level < 8; level = level * 2) begin
      prefix = prefix | (prefix << level);
    end
    return bits & ~(prefix << 1);
  endfunction

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |pending[16*g +: 16];
      group_lowest[g] = lowest_of_16(pending[16*g +: 16]);
      group_offset[g] = '0;
      for (int i = 0; i < 16; i++) begin
        group_offset[g] = group_offset[g] | (group_lowest[g][i] ? 4'(i) : 4'd0);
      end
    end
    group_first = lowest_of_8(group_any);
    found = |group_any;

    chosen = '0;
    for (int g = 0; g < 8; g++) begin
      chosen = chosen | (group_first[g] ? {3'(g), group_offset[g]} : 7'd0);
      taken[16*g +: 16] = group_first[g] ? group_lowest[g] : 16'd0;
    end
  end

  // The label leaves from a flop, which keeps the search away from the
  // tables' read enables.
  always_ff @(posedge clk) begin
    if (rst) begin
      walking <= 1'b0;
      issue_valid <= 1'b0;
      pending <= '0;
    end else if (start) begin
      walking <= 1'b1;
      issue_valid <= 1'b0;
      for (int a = 0; a < 128; a++) begin
        pending[a] <= written[label_of(7'(a))] && !linked[label_of(7'(a))];
      end
    end else if (walking) begin
      issue_valid <= found;
      pending <= pending & ~taken;
      if (!found) begin
        walking <= 1'b0;
      end
    end else begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    issue_label <= label_of(chosen);
  end

  // After the walk the same port reads the candidate words of the list back.
  logic [6:0]   list_label;

  assign read_enable = issue_valid || list_read;
  assign read_label = issue_valid ? issue_label : list_label;

  // word A of the root
  logic         fetched;
  logic [6:0]   fetched_label;
  record_t      loaded;
  moment_t      shaped;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetched <= 1'b0;
    end else begin
      fetched <= issue_valid;
    end
    fetched_label <= read_label;
  end

  always_ff @(posedge clk) begin
    cluster_t record;
    record = cluster_unpack(read_merge, read_word_a, read_word_b);
    loaded.valid <= fetched;
    loaded.label <= fetched_label;
    loaded.sum_x <= record.sum_x;
    loaded.sum_y <= record.sum_y;
    loaded.energy <= record.energy;
    if (rst) begin
      loaded.valid <= 1'b0;
    end
  end

  assign shaped = '{valid: loaded.valid, label: loaded.label, sum_x: loaded.sum_x, sum_y: loaded.sum_y};

  // reciprocal, with the moments alongside
  logic         reciprocal_valid;
  logic [16:0]  reciprocal_energy;
  logic [32:0]  reciprocal [MOMENTS*COPIES];
  moment_t      delayed [DIVIDE_STAGES];

  topo_reciprocal #(
    .COPIES(MOMENTS * COPIES)
  ) u_reciprocal (
    .clk(clk),
    .rst(rst),
    .in_valid(loaded.valid),
    .divisor(loaded.energy),
    .out_valid(reciprocal_valid),
    .out_divisor(reciprocal_energy),
    .quotient(reciprocal)
  );

  always_ff @(posedge clk) begin
    for (int s = 0; s < DIVIDE_STAGES; s++) begin
      delayed[s] <= (s == 0) ? shaped : delayed[(s + DIVIDE_STAGES - 1) % DIVIDE_STAGES];
      if (rst) begin
        delayed[s].valid <= 1'b0;
      end
    end
  end

  // The moments leave the last delay stage in two kept copies, one for each
  // pair of reciprocal slices, as the reciprocal has one copy for each pair
  // of moment parts. No flop then drives more than 17 multiplier inputs.
  moment_t      entering;
  logic [31:0]  moment [MOMENTS];

  (* keep *) logic [31:0] operand [MOMENTS][COPIES];

  assign entering = delayed[DIVIDE_STAGES-1];

  // word B and the merge word, read two stages before the products
  assign again_enable = delayed[DIVIDE_STAGES-3].valid;
  assign again_label = delayed[DIVIDE_STAGES-3].label;

  cluster_t     again;
  logic         seeded;
  logic         overflow_seen;
  logic [9:0]   seed_seen;
  logic [6:0]   height_seen;
  logic [6:0]   width_seen;

  always_comb begin
    moment_t source;
    source = delayed[DIVIDE_STAGES-2];
    again = cluster_unpack(read_merge, read_word_a, read_word_b);
    moment[MOMENT_X] = 32'(source.sum_x);
    moment[MOMENT_Y] = 32'(source.sum_y);
    moment[MOMENT_XX] = 32'(again.sum_xx);
    moment[MOMENT_YY] = 32'(again.sum_yy);
    moment[MOMENT_CORE] = 32'(again.core);
  end

  always_ff @(posedge clk) begin
    seeded <= again.core != 17'd0;
    overflow_seen <= again.overflow;
    seed_seen <= again.seed;
    height_seen <= {2'd0, again.row_max} - {2'd0, again.row_min} + 7'd1;
    width_seen <= {1'b0, again.col_max} - {1'b0, again.col_min} + 7'd1;
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MOMENTS; m++) begin
      for (int c = 0; c < COPIES; c++) begin
        operand[m][c] <= moment[m];
      end
    end
  end

  // tiles, one operand part by one reciprocal slice
  key_t         product_key;
  logic [15:0]  tile [MOMENTS][PARTS][SLICES-1];
  logic [16:0]  top_tile [MOMENTS][PARTS];

  always_ff @(posedge clk) begin
    product_key <= '{valid: entering.valid && reciprocal_valid && seeded, label: entering.label, energy: reciprocal_energy,
                     shape_ok: !overflow_seen && reciprocal_energy >= {1'b0, tau_emin} && seed_seen >= tau_seed_min
                               && height_seen <= tau_box_max && width_seen <= tau_box_max,
                     overflow: overflow_seen};
    if (rst) begin
      product_key.valid <= 1'b0;
    end
    for (int m = 0; m < MOMENTS; m++) begin
      for (int i = 0; i < PARTS; i++) begin
        for (int j = 0; j < SLICES - 1; j++) begin
          tile[m][i][j] <= operand[m][j / 2][PART*i +: PART] * reciprocal[m*COPIES + i / 2][SLICE*j +: SLICE];
        end
        top_tile[m][i] <= operand[m][1][PART*i +: PART] * reciprocal[m*COPIES + i / 2][32:SLICE*(SLICES-1)];
      end
    end
  end

  // Tiles two slices apart do not overlap, so the four tiles of a part go
  // side by side into two words and the stage keeps a single carry chain.
  key_t         quarter_key;
  logic [40:0]  quarter [MOMENTS][PARTS];

  always_ff @(posedge clk) begin
    quarter_key <= product_key;
    if (rst) begin
      quarter_key.valid <= 1'b0;
    end
    for (int m = 0; m < MOMENTS; m++) begin
      for (int i = 0; i < PARTS; i++) begin
        quarter[m][i] <= 41'({tile[m][i][2], tile[m][i][0]}) + (41'({top_tile[m][i], tile[m][i][1]}) << SLICE);
      end
    end
  end

  // sums of pairs of parts
  key_t         half_key;
  logic [48:0]  half [MOMENTS][2];

  always_ff @(posedge clk) begin
    half_key <= quarter_key;
    if (rst) begin
      half_key.valid <= 1'b0;
    end
    for (int m = 0; m < MOMENTS; m++) begin
      for (int h = 0; h < 2; h++) begin
        half[m][h] <= 49'(quarter[m][2*h]) + (49'(quarter[m][2*h + 1]) << PART);
      end
    end
  end

  // full products, and two copies of each mean for the squares
  key_t         sum_key;
  logic [61:0]  full [MOMENTS];
  logic [61:0]  product [MOMENTS];

  (* keep *) logic [17:0] mean_x [2];
  (* keep *) logic [16:0] mean_y [2];

  always_comb begin
    for (int m = 0; m < MOMENTS; m++) begin
      full[m] = 62'(half[m][0]) + (62'(half[m][1]) << (2 * PART));
    end
  end

  always_ff @(posedge clk) begin
    sum_key <= half_key;
    if (rst) begin
      sum_key.valid <= 1'b0;
    end
    for (int m = 0; m < MOMENTS; m++) begin
      product[m] <= full[m];
    end
    for (int c = 0; c < 2; c++) begin
      mean_x[c] <= full[MOMENT_X][37:20];
      mean_y[c] <= full[MOMENT_Y][36:20];
    end
  end

  // centroids, core fraction and partial squares of the means
  typedef struct packed {
    logic [9:0]  center_x;
    logic [8:0]  center_y;
    logic [7:0]  core_fraction;
    logic        second_x_large;
    logic        second_y_large;
    logic [15:0] second_x;
    logic [13:0] second_y;
  } centroid_t;

  key_t         centroid_key;
  centroid_t    centroid;
  logic [17:0]  high_x;
  logic [17:0]  cross_x;
  logic [17:0]  low_x;
  logic [15:0]  high_y;
  logic [16:0]  cross_y;
  logic [17:0]  low_y;

  // The means keep 18 and 17 bits, which hold every cluster of at most 128
  // cells. A second moment above 2^16 (2^14 for rows) exceeds any square by
  // more than 127, so only its low bits and a flag go on.
  always_ff @(posedge clk) begin
    centroid_key <= sum_key;
    if (rst) begin
      centroid_key.valid <= 1'b0;
    end
    centroid.center_x <= (product[MOMENT_X][61:38] != '0) ? 10'd1023 : product[MOMENT_X][37:28];
    centroid.center_y <= (product[MOMENT_Y][61:37] != '0) ? 9'd511 : product[MOMENT_Y][36:28];
    centroid.core_fraction <= (product[MOMENT_CORE][61:32] != '0) ? 8'd255 : product[MOMENT_CORE][31:24];
    centroid.second_x_large <= product[MOMENT_XX][61:45] != '0;
    centroid.second_y_large <= product[MOMENT_YY][61:43] != '0;
    centroid.second_x <= product[MOMENT_XX][44:29];
    centroid.second_y <= product[MOMENT_YY][42:29];
    high_x <= mean_x[0][17:9] * mean_x[0][17:9];
    low_x <= mean_x[0][8:0] * mean_x[0][8:0];
    cross_x <= mean_x[1][17:9] * mean_x[1][8:0];
    high_y <= mean_y[0][16:9] * mean_y[0][16:9];
    low_y <= mean_y[0][8:0] * mean_y[0][8:0];
    cross_y <= mean_y[1][16:9] * mean_y[1][8:0];
  end

  // squares of the means, the outer partial squares side by side
  key_t         square_key;
  centroid_t    squared;
  logic [14:0]  square_x;
  logic [12:0]  square_y;

  always_ff @(posedge clk) begin
    logic [35:0] whole_x;
    logic [33:0] whole_y;
    whole_x = {high_x, low_x} + (36'(cross_x) << 10);
    whole_y = {high_y, low_y} + (34'(cross_y) << 10);
    square_key <= centroid_key;
    if (rst) begin
      square_key.valid <= 1'b0;
    end
    squared <= centroid;
    square_x <= whole_x[35:21];
    square_y <= whole_y[33:21];
  end

  // widths
  key_t         width_key;
  logic [9:0]   width_center_x;
  logic [8:0]   width_center_y;
  logic [7:0]   width_core_fraction;
  logic [6:0]   width_x;
  logic [6:0]   width_y;

  always_ff @(posedge clk) begin
    logic [16:0] spread_x;
    logic [14:0] spread_y;
    spread_x = {1'b0, squared.second_x} - {2'd0, square_x};
    spread_y = {1'b0, squared.second_y} - {2'd0, square_y};
    width_key <= square_key;
    if (rst) begin
      width_key.valid <= 1'b0;
    end
    width_center_x <= squared.center_x;
    width_center_y <= squared.center_y;
    width_core_fraction <= squared.core_fraction;
    if (squared.second_x_large) begin
      width_x <= 7'd127;
    end else if (spread_x[16]) begin
      width_x <= 7'd0;
    end else begin
      width_x <= (spread_x[15:7] != '0) ? 7'd127 : spread_x[6:0];
    end
    if (squared.second_y_large) begin
      width_y <= 7'd127;
    end else if (spread_y[14]) begin
      width_y <= 7'd0;
    end else begin
      width_y <= (spread_y[13:7] != '0) ? 7'd127 : spread_y[6:0];
    end
  end

  // tau test and candidate entry
  // The list keeps energy and label. The rest of the candidate word goes
  // into feature word A of the root, which the walk has read for the last
  // time, and comes back from there when the list is sent.
  localparam int ENTRY_WIDTH = 24;

  logic                   tau;
  logic [ENTRY_WIDTH-1:0] best_word;
  logic [ENTRY_WIDTH-1:0] best_entry [16];

  always_comb begin
    tau = width_key.shape_ok;
    tau = tau && width_core_fraction >= tau_core_min;
    tau = tau && width_x <= tau_width_max;
    tau = tau && width_y <= tau_width_max;
    best_word = {width_key.energy, width_key.label};
  end

  assign write_enable = width_key.valid;
  assign write_label = width_key.label;
  assign write_word = {21'd0, tau, width_key.overflow, width_center_x, width_center_y, width_x, width_y, width_core_fraction};

  topo_best #(
    .WIDTH(ENTRY_WIDTH)
  ) u_best (
    .clk(clk),
    .rst(rst),
    .clear(start),
    .insert(width_key.valid),
    .word(best_word),
    .next_energy(square_key.energy),
    .count(candidates),
    .entry(best_entry)
  );

  logic [16:0]  list_energy;

  assign list_label = best_entry[list_index][6:0];

  always_ff @(posedge clk) begin
    list_energy <= best_entry[list_index][23:7];
  end

  assign list_word = {list_energy, read_word_a[42:41], sector_id, read_word_a[40:0], 1'b0};

  always_ff @(posedge clk) begin
    if (rst || start) begin
      clusters <= 8'd0;
      overflow_clusters <= 8'd0;
    end else if (width_key.valid) begin
      clusters <= clusters + 8'd1;
      if (width_key.overflow && overflow_clusters != 8'hff) begin
        overflow_clusters <= overflow_clusters + 8'd1;
      end
    end
  end

  // busy from start until the last root has left the pipeline, 25 cycles
  // after its read, with three cycles to spare
  localparam int FLIGHT = 28;

  logic [FLIGHT-1:0] in_flight;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[FLIGHT-2:0], issue_valid};
    end
  end

  logic         busy_before;

  assign busy = walking || issue_valid || in_flight != '0;
  assign done = busy_before && !busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_before <= 1'b0;
    end else begin
      busy_before <= busy;
    end
  end

endmodule
