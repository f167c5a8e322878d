// Read-modify-write pipeline of one bank: the merge word (without the parent
// fields) and both feature words of a label, read in the issue cycle, added
// to in the next and written in the one after. A label written by one of the
// two previous operations is taken from the pipeline instead of the tables,
// so back-to-back updates of one label need no stall. Fold reads pass through
// without a write and hand the stored record on.
module topo_feature_bank
  import topo_chain_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        op_valid,
  input  logic        op_write,
  input  logic        op_first,
  input  logic        op_parity,
  input  logic [5:0]  op_address,
  input  chain_t      op_record,

  output logic        read_enable,
  output logic        read_parity,
  output logic [5:0]  read_address,
  input  logic [63:0] read_merge,
  input  logic [63:0] read_word_a,
  input  logic [63:0] read_word_b,

  output logic        write_enable,
  output logic        write_parity,
  output logic [5:0]  write_address,
  output logic [63:0] write_merge,
  output logic [63:0] write_word_a,
  output logic [63:0] write_word_b,

  output logic        fold_valid,
  output chain_t      fold_record,

  output logic [1:0]  busy
);

  logic       a_valid;
  logic       a_write;
  logic       a_first;
  logic       a_parity;
  logic [5:0] a_address;
  chain_t     a_record;

  logic       b_valid;
  logic       b_write;
  logic       b_parity;
  logic [5:0] b_address;
  cluster_t   b_result;

  logic       l_valid;
  logic       l_parity;
  logic [5:0] l_address;
  cluster_t   l_result;

  assign read_enable = op_valid;
  assign read_parity = op_parity;
  assign read_address = op_address;

  // Add to the newest copy of the label. The address compares are made when
  // the operation is issued, against the two operations that will then sit
  // in the later stages, to keep them off the adder path.
  logic       a_from_b;
  logic       a_from_l;
  cluster_t   base;
  cluster_t   result;

  always_comb begin
    if (a_from_b) begin
      base = b_result;
    end else if (a_from_l) begin
      base = l_result;
    end else if (a_first) begin
      base = cluster_empty();
    end else begin
      base = cluster_unpack(read_merge, read_word_a, read_word_b);
    end
    result = a_write ? cluster_add(base, a_record) : base;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      l_valid <= 1'b0;
    end else begin
      a_valid <= op_valid;
      b_valid <= a_valid;
      l_valid <= b_valid && b_write;
    end
  end

  always_ff @(posedge clk) begin
    a_from_b <= a_valid && a_write && a_parity == op_parity && a_address == op_address;
    a_from_l <= b_valid && b_write && b_parity == op_parity && b_address == op_address;
    a_write <= op_write;
    a_first <= op_first;
    a_parity <= op_parity;
    a_address <= op_address;
    a_record <= op_record;
    b_write <= a_write;
    b_parity <= a_parity;
    b_address <= a_address;
    b_result <= result;
    l_parity <= b_parity;
    l_address <= b_address;
    l_result <= b_result;
  end

  assign write_enable = b_valid && b_write;
  assign write_parity = b_parity;
  assign write_address = b_address;
  assign write_merge = merge_word(b_result);
  assign write_word_a = feature_word_a(b_result);
  assign write_word_b = feature_word_b(b_result);

  assign fold_valid = b_valid && !b_write;
  assign fold_record = cluster_to_chain(b_result);

  always_comb begin
    busy = 2'b00;
    if (a_valid) begin
      busy[a_parity] = 1'b1;
    end
    if (b_valid) begin
      busy[b_parity] = 1'b1;
    end
  end

endmodule
