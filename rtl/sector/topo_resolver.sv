// Resolver of a closed event. It walks the roots (written, not linked) in
// allocation order, one a cycle, reads each root's record, takes one
// reciprocal of its energy and turns the moments into centroids, widths and
// core fraction, then applies the tau test. Clusters with a seed cell are
// counted and the 16 largest are kept for the candidate words.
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
  input  logic [63:0]  read_merge,
  input  logic [63:0]  read_word_a,
  input  logic [63:0]  read_word_b,

  output logic         busy,
  output logic         done,
  output logic [7:0]   clusters,
  output logic [7:0]   overflow_clusters,
  output logic [4:0]   candidates,
  output logic [63:0]  candidate [16]
);

  localparam int DIVIDE_STAGES = 11;

  typedef struct packed {
    logic        valid;
    logic [22:0] sum_x;
    logic [21:0] sum_y;
    logic [28:0] sum_xx;
    logic [26:0] sum_yy;
    logic [16:0] core;
    logic [16:0] energy;
    logic [9:0]  seed;
    logic [5:0]  height;
    logic [6:0]  width;
    logic        overflow;
  } moment_t;

  typedef struct packed {
    logic        valid;
    logic [16:0] energy;
    logic [9:0]  seed;
    logic [5:0]  height;
    logic [6:0]  width;
    logic        overflow;
  } key_t;

  // root walk
  logic [127:0] pending;
  logic         walking;
  logic [6:0]   next_count;
  logic         found;

  always_comb begin
    found = 1'b0;
    next_count = 7'd0;
    for (int a = 127; a >= 0; a--) begin
      if (pending[a]) begin
        found = 1'b1;
        next_count = 7'(a);
      end
    end
  end

  assign read_enable = walking && found;
  assign read_label = label_of(next_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      walking <= 1'b0;
      pending <= '0;
    end else if (start) begin
      walking <= 1'b1;
      for (int a = 0; a < 128; a++) begin
        pending[a] <= written[label_of(7'(a))] && !linked[label_of(7'(a))];
      end
    end else if (walking) begin
      if (found) begin
        pending[next_count] <= 1'b0;
      end else begin
        walking <= 1'b0;
      end
    end
  end

  // record of the root
  logic         fetched;
  moment_t      fetched_moment;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetched <= 1'b0;
    end else begin
      fetched <= read_enable;
    end
  end

  always_comb begin
    cluster_t record;
    record = cluster_unpack(read_merge, read_word_a, read_word_b);
    fetched_moment.valid = fetched && record.core != 17'd0;
    fetched_moment.sum_x = record.sum_x;
    fetched_moment.sum_y = record.sum_y;
    fetched_moment.sum_xx = record.sum_xx;
    fetched_moment.sum_yy = record.sum_yy;
    fetched_moment.core = record.core;
    fetched_moment.energy = record.energy;
    fetched_moment.seed = record.seed;
    fetched_moment.height = 6'(record.row_max - record.row_min) + 6'd1;
    fetched_moment.width = 7'(record.col_max - record.col_min) + 7'd1;
    fetched_moment.overflow = record.overflow;
  end

  // reciprocal, with the moments alongside
  logic         reciprocal_valid;
  logic [31:0]  reciprocal;
  moment_t      delayed [DIVIDE_STAGES];

  topo_reciprocal u_reciprocal (
    .clk(clk),
    .rst(rst),
    .in_valid(fetched_moment.valid),
    .divisor(fetched_moment.energy),
    .out_valid(reciprocal_valid),
    .quotient(reciprocal)
  );

  always_ff @(posedge clk) begin
    for (int s = 0; s < DIVIDE_STAGES; s++) begin
      delayed[s] <= (s == 0) ? fetched_moment : delayed[(s + DIVIDE_STAGES - 1) % DIVIDE_STAGES];
      if (rst) begin
        delayed[s].valid <= 1'b0;
      end
    end
  end

  // products, in two halves of the reciprocal
  key_t         product_key;
  logic [38:0]  x_low;
  logic [38:0]  x_high;
  logic [37:0]  y_low;
  logic [37:0]  y_high;
  logic [44:0]  xx_low;
  logic [44:0]  xx_high;
  logic [42:0]  yy_low;
  logic [42:0]  yy_high;
  logic [32:0]  core_low;
  logic [32:0]  core_high;

  moment_t      entering;
  assign entering = delayed[DIVIDE_STAGES-1];

  always_ff @(posedge clk) begin
    product_key <= '{valid: entering.valid && reciprocal_valid, energy: entering.energy, seed: entering.seed, height: entering.height, width: entering.width, overflow: entering.overflow};
    if (rst) begin
      product_key.valid <= 1'b0;
    end
    x_low <= entering.sum_x * reciprocal[15:0];
    x_high <= entering.sum_x * reciprocal[31:16];
    y_low <= entering.sum_y * reciprocal[15:0];
    y_high <= entering.sum_y * reciprocal[31:16];
    xx_low <= entering.sum_xx * reciprocal[15:0];
    xx_high <= entering.sum_xx * reciprocal[31:16];
    yy_low <= entering.sum_yy * reciprocal[15:0];
    yy_high <= entering.sum_yy * reciprocal[31:16];
    core_low <= entering.core * reciprocal[15:0];
    core_high <= entering.core * reciprocal[31:16];
  end

  key_t         sum_key;
  logic [54:0]  x_product;
  logic [53:0]  y_product;
  logic [60:0]  xx_product;
  logic [58:0]  yy_product;
  logic [48:0]  core_product;

  always_ff @(posedge clk) begin
    sum_key <= product_key;
    if (rst) begin
      sum_key.valid <= 1'b0;
    end
    x_product <= {16'd0, x_low} + {x_high, 16'd0};
    y_product <= {16'd0, y_low} + {y_high, 16'd0};
    xx_product <= {16'd0, xx_low} + {xx_high, 16'd0};
    yy_product <= {16'd0, yy_low} + {yy_high, 16'd0};
    core_product <= {16'd0, core_low} + {core_high, 16'd0};
  end

  // centroids and core fraction
  key_t         centroid_key;
  logic [9:0]   center_x;
  logic [8:0]   center_y;
  logic [7:0]   core_fraction;
  logic [31:0]  second_x;
  logic [31:0]  second_y;

  always_ff @(posedge clk) begin
    centroid_key <= sum_key;
    if (rst) begin
      centroid_key.valid <= 1'b0;
    end
    center_x <= (x_product[54:28] > 27'd1023) ? 10'd1023 : x_product[37:28];
    center_y <= (y_product[53:28] > 26'd511) ? 9'd511 : y_product[36:28];
    core_fraction <= (core_product[48:24] > 25'd255) ? 8'd255 : core_product[31:24];
    second_x <= xx_product[60:29];
    second_y <= {2'd0, yy_product[58:29]};
  end

  // widths
  key_t         width_key;
  logic [9:0]   width_center_x;
  logic [8:0]   width_center_y;
  logic [7:0]   width_core_fraction;
  logic [6:0]   width_x;
  logic [6:0]   width_y;

  always_ff @(posedge clk) begin
    logic [19:0] square_x;
    logic [17:0] square_y;
    logic [32:0] spread_x;
    logic [32:0] spread_y;
    square_x = center_x * center_x;
    square_y = center_y * center_y;
    spread_x = {1'b0, second_x} - {18'd0, square_x[19:5]};
    spread_y = {1'b0, second_y} - {20'd0, square_y[17:5]};
    width_key <= centroid_key;
    if (rst) begin
      width_key.valid <= 1'b0;
    end
    width_center_x <= center_x;
    width_center_y <= center_y;
    width_core_fraction <= core_fraction;
    width_x <= spread_x[32] ? 7'd0 : ((spread_x > 33'd127) ? 7'd127 : spread_x[6:0]);
    width_y <= spread_y[32] ? 7'd0 : ((spread_y > 33'd127) ? 7'd127 : spread_y[6:0]);
  end

  // tau test and candidate word
  logic         tau;
  logic [63:0]  word;

  always_comb begin
    tau = !width_key.overflow;
    tau = tau && width_key.energy >= {1'b0, tau_emin};
    tau = tau && width_key.seed >= tau_seed_min;
    tau = tau && width_core_fraction >= tau_core_min;
    tau = tau && width_x <= tau_width_max;
    tau = tau && width_y <= tau_width_max;
    tau = tau && {1'b0, width_key.height} <= tau_box_max;
    tau = tau && width_key.width <= tau_box_max;
    word = {width_key.energy, tau, width_key.overflow, sector_id, width_center_x, width_center_y, width_x, width_y, width_core_fraction, 1'b0};
  end

  topo_best u_best (
    .clk(clk),
    .rst(rst),
    .clear(start),
    .insert(width_key.valid),
    .word(word),
    .count(candidates),
    .entry(candidate)
  );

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

  // busy from start until the last root has left the pipeline
  logic [19:0]  in_flight;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[18:0], read_enable};
    end
  end

  logic         busy_before;

  assign busy = walking || in_flight != '0;
  assign done = busy_before && !busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_before <= 1'b0;
    end else begin
      busy_before <= busy;
    end
  end

endmodule
