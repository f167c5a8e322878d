// Label tables of both events: merge words and feature words per bank and
// event parity, with the port sharing between unions, the two bank pipelines
// and the resolver. Only a link writes the parent fields.
module topo_merge_tables (
  input  logic        clk,

  // unions: one read of each bank's merge word, and the link write
  input  logic        union_read_enable,
  input  logic        union_read_parity,
  input  logic [5:0]  union_read_address [2],
  output logic [63:0] union_read_data [2],
  input  logic        link_valid,
  input  logic        link_parity,
  input  logic [6:0]  link_loser,
  input  logic [6:0]  link_winner,

  // bank pipelines
  input  logic [1:0]  bank_read_enable,
  input  logic [1:0]  bank_read_parity,
  input  logic [5:0]  bank_read_address [2],
  output logic [63:0] bank_read_merge [2],
  output logic [63:0] bank_read_word_a [2],
  output logic [63:0] bank_read_word_b [2],
  input  logic [1:0]  bank_write_enable,
  input  logic [1:0]  bank_write_parity,
  input  logic [5:0]  bank_write_address [2],
  input  logic [63:0] bank_write_merge [2],
  input  logic [63:0] bank_write_word_a [2],
  input  logic [63:0] bank_write_word_b [2],

  // resolver
  input  logic        resolve_read_enable,
  input  logic        resolve_parity,
  input  logic [6:0]  resolve_label,
  input  logic        again_read_enable,
  input  logic [6:0]  again_label,
  input  logic        resolve_write_enable,
  input  logic [6:0]  resolve_write_label,
  input  logic [63:0] resolve_write_word,
  output logic [63:0] resolve_merge,
  output logic [63:0] resolve_word_a,
  output logic [63:0] resolve_word_b
);

  localparam logic [63:0] PARENT_MASK = 64'h0000_0000_0000_007f;
  localparam logic [63:0] OTHER_PARENT_MASK = 64'h0000_0000_0000_3f80;
  localparam logic [63:0] RECORD_MASK = 64'hffff_ffff_ffff_c000;

  // read and write ports of each macro, index [bank][parity]
  logic        merge_read_enable [2][2];
  logic [5:0]  merge_read_address [2][2];
  logic [63:0] merge_read_data [2][2];
  logic        merge_write_enable [2][2];
  logic [5:0]  merge_write_address [2][2];
  logic [63:0] merge_write_data [2][2];
  logic [63:0] merge_write_mask [2][2];

  logic        feature_read_enable [2][2];
  logic [5:0]  feature_read_address [2][2];
  logic        feature_b_read_enable [2][2];
  logic [5:0]  feature_b_read_address [2][2];
  logic [63:0] feature_a_read_data [2][2];
  logic [63:0] feature_b_read_data [2][2];
  logic        feature_write_enable [2][2];
  logic [5:0]  feature_write_address [2][2];
  logic        feature_a_write_enable [2][2];
  logic [5:0]  feature_a_write_address [2][2];
  logic [63:0] feature_a_write_data [2][2];
  logic [63:0] feature_b_write_data [2][2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < 2; p++) begin
        // reads: unions and bank pipelines never meet on a parity the resolver holds
        merge_read_enable[b][p] = 1'b0;
        merge_read_address[b][p] = resolve_label[5:0];
        feature_read_enable[b][p] = 1'b0;
        feature_read_address[b][p] = resolve_label[5:0];
        if (union_read_enable && union_read_parity == 1'(p)) begin
          merge_read_enable[b][p] = 1'b1;
          merge_read_address[b][p] = union_read_address[b];
        end else if (bank_read_enable[b] && bank_read_parity[b] == 1'(p)) begin
          merge_read_enable[b][p] = 1'b1;
          merge_read_address[b][p] = bank_read_address[b];
        end else if (again_read_enable && resolve_parity == 1'(p) && again_label[6] == 1'(b)) begin
          merge_read_enable[b][p] = 1'b1;
          merge_read_address[b][p] = again_label[5:0];
        end
        feature_b_read_enable[b][p] = 1'b0;
        feature_b_read_address[b][p] = again_label[5:0];
        if (bank_read_enable[b] && bank_read_parity[b] == 1'(p)) begin
          feature_read_enable[b][p] = 1'b1;
          feature_read_address[b][p] = bank_read_address[b];
          feature_b_read_enable[b][p] = 1'b1;
          feature_b_read_address[b][p] = bank_read_address[b];
        end else begin
          if (resolve_read_enable && resolve_parity == 1'(p) && resolve_label[6] == 1'(b)) begin
            feature_read_enable[b][p] = 1'b1;
          end
          if (again_read_enable && resolve_parity == 1'(p) && again_label[6] == 1'(b)) begin
            feature_b_read_enable[b][p] = 1'b1;
          end
        end

        // writes: a link sets the loser's parent in both banks
        merge_write_enable[b][p] = 1'b0;
        merge_write_address[b][p] = bank_write_address[b];
        merge_write_data[b][p] = bank_write_merge[b];
        merge_write_mask[b][p] = RECORD_MASK;
        if (link_valid && link_parity == 1'(p)) begin
          merge_write_enable[b][p] = 1'b1;
          merge_write_address[b][p] = link_loser[5:0];
          merge_write_data[b][p] = {50'd0, link_winner, link_winner};
          merge_write_mask[b][p] = (link_loser[6] == 1'(b)) ? PARENT_MASK : OTHER_PARENT_MASK;
        end else if (bank_write_enable[b] && bank_write_parity[b] == 1'(p)) begin
          merge_write_enable[b][p] = 1'b1;
        end
        feature_write_enable[b][p] = bank_write_enable[b] && bank_write_parity[b] == 1'(p);
        feature_write_address[b][p] = bank_write_address[b];
        feature_a_write_enable[b][p] = feature_write_enable[b][p];
        feature_a_write_address[b][p] = bank_write_address[b];
        feature_a_write_data[b][p] = bank_write_word_a[b];
        if (resolve_write_enable && resolve_parity == 1'(p) && resolve_write_label[6] == 1'(b)) begin
          feature_a_write_enable[b][p] = 1'b1;
          feature_a_write_address[b][p] = resolve_write_label[5:0];
          feature_a_write_data[b][p] = resolve_write_word;
        end
        feature_b_write_data[b][p] = bank_write_word_b[b];
      end
    end
  end

  // read data goes to whoever read the macro in the previous cycle
  logic        union_parity_q;
  logic [1:0]  bank_parity_q;
  logic        resolve_parity_q;
  logic        resolve_bank_q;
  logic        again_bank_q;

  always_ff @(posedge clk) begin
    union_parity_q <= union_read_parity;
    bank_parity_q <= bank_read_parity;
    resolve_parity_q <= resolve_parity;
    resolve_bank_q <= resolve_label[6];
    again_bank_q <= again_label[6];
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      union_read_data[b] = merge_read_data[b][union_parity_q];
      bank_read_merge[b] = merge_read_data[b][bank_parity_q[b]];
      bank_read_word_a[b] = feature_a_read_data[b][bank_parity_q[b]];
      bank_read_word_b[b] = feature_b_read_data[b][bank_parity_q[b]];
    end
    resolve_merge = merge_read_data[again_bank_q][resolve_parity_q];
    resolve_word_a = feature_a_read_data[resolve_bank_q][resolve_parity_q];
    resolve_word_b = feature_b_read_data[again_bank_q][resolve_parity_q];
  end

  // macros
  topo_sram_2clk_64x64 u_merge_b0_p0 (
    .wr_clk(clk),
    .wr_en(merge_write_enable[0][0]),
    .wr_addr(merge_write_address[0][0]),
    .wr_data(merge_write_data[0][0]),
    .wr_mask(merge_write_mask[0][0]),
    .rd_clk(clk),
    .rd_en(merge_read_enable[0][0]),
    .rd_addr(merge_read_address[0][0]),
    .rd_data(merge_read_data[0][0])
  );

  topo_sram_2clk_64x64 u_merge_b0_p1 (
    .wr_clk(clk),
    .wr_en(merge_write_enable[0][1]),
    .wr_addr(merge_write_address[0][1]),
    .wr_data(merge_write_data[0][1]),
    .wr_mask(merge_write_mask[0][1]),
    .rd_clk(clk),
    .rd_en(merge_read_enable[0][1]),
    .rd_addr(merge_read_address[0][1]),
    .rd_data(merge_read_data[0][1])
  );

  topo_sram_2clk_64x64 u_merge_b1_p0 (
    .wr_clk(clk),
    .wr_en(merge_write_enable[1][0]),
    .wr_addr(merge_write_address[1][0]),
    .wr_data(merge_write_data[1][0]),
    .wr_mask(merge_write_mask[1][0]),
    .rd_clk(clk),
    .rd_en(merge_read_enable[1][0]),
    .rd_addr(merge_read_address[1][0]),
    .rd_data(merge_read_data[1][0])
  );

  topo_sram_2clk_64x64 u_merge_b1_p1 (
    .wr_clk(clk),
    .wr_en(merge_write_enable[1][1]),
    .wr_addr(merge_write_address[1][1]),
    .wr_data(merge_write_data[1][1]),
    .wr_mask(merge_write_mask[1][1]),
    .rd_clk(clk),
    .rd_en(merge_read_enable[1][1]),
    .rd_addr(merge_read_address[1][1]),
    .rd_data(merge_read_data[1][1])
  );

  topo_sram_2clk_64x64 u_feature_b0_p0_wa (
    .wr_clk(clk),
    .wr_en(feature_a_write_enable[0][0]),
    .wr_addr(feature_a_write_address[0][0]),
    .wr_data(feature_a_write_data[0][0]),
    .wr_mask(64'hffff_ffff_ffff_ffff),
    .rd_clk(clk),
    .rd_en(feature_read_enable[0][0]),
    .rd_addr(feature_read_address[0][0]),
    .rd_data(feature_a_read_data[0][0])
  );

  topo_sram_2clk_64x64 u_feature_b0_p0_wb (
    .wr_clk(clk),
    .wr_en(feature_write_enable[0][0]),
    .wr_addr(feature_write_address[0][0]),
    .wr_data(feature_b_write_data[0][0]),
    .wr_mask(64'hffff_ffff_ffff_ffff),
    .rd_clk(clk),
    .rd_en(feature_b_read_enable[0][0]),
    .rd_addr(feature_b_read_address[0][0]),
    .rd_data(feature_b_read_data[0][0])
  );

  topo_sram_2clk_64x64 u_feature_b0_p1_wa (
    .wr_clk(clk),
    .wr_en(feature_a_write_enable[0][1]),
    .wr_addr(feature_a_write_address[0][1]),
    .wr_data(feature_a_write_data[0][1]),
    .wr_mask(64'hffff_ffff_ffff_ffff),
    .rd_clk(clk),
    .rd_en(feature_read_enable[0][1]),
    .rd_addr(feature_read_address[0][1]),
    .rd_data(feature_a_read_data[0][1])
  );

  topo_sram_2clk_64x64 u_feature_b0_p1_wb (
    .wr_clk(clk),
    .wr_en(feature_write_enable[0][1]),
    .wr_addr(feature_write_address[0][1]),
    .wr_data(feature_b_write_data[0][1]),
    .wr_mask(64'hffff_ffff_ffff_ffff),
    .rd_clk(clk),
    .rd_en(feature_b_read_enable[0][1]),
    .rd_addr(feature_b_read_address[0][1]),
    .rd_data(feature_b_read_data[0][1])
  );

  topo_sram_2clk_64x64 u_feature_b1_p0_wa (
    .wr_clk(clk),
    .wr_en(feature_a_write_enable[1][0]),
    .wr_addr(feature_a_write_address[1][0]),
    .wr_data(feature_a_write_data[1][0]),
    .wr_mask(64'hffff_ffff_ffff_ffff),
    .rd_clk(clk),
    .rd_en(feature_read_enable[1][0]),
    .rd_addr(feature_read_address[1][0]),
    .rd_data(feature_a_read_data[1][0])
  );

  topo_sram_2clk_64x64 u_feature_b1_p0_wb (
    .wr_clk(clk),
    .wr_en(feature_write_enable[1][0]),
    .wr_addr(feature_write_address[1][0]),
    .wr_data(feature_b_write_data[1][0]),
    .wr_mask(64'hffff_ffff_ffff_ffff),
    .rd_clk(clk),
    .rd_en(feature_b_read_enable[1][0]),
    .rd_addr(feature_b_read_address[1][0]),
    .rd_data(feature_b_read_data[1][0])
  );

  topo_sram_2clk_64x64 u_feature_b1_p1_wa (
    .wr_clk(clk),
    .wr_en(feature_a_write_enable[1][1]),
    .wr_addr(feature_a_write_address[1][1]),
    .wr_data(feature_a_write_data[1][1]),
    .wr_mask(64'hffff_ffff_ffff_ffff),
    .rd_clk(clk),
    .rd_en(feature_read_enable[1][1]),
    .rd_addr(feature_read_address[1][1]),
    .rd_data(feature_a_read_data[1][1])
  );

  topo_sram_2clk_64x64 u_feature_b1_p1_wb (
    .wr_clk(clk),
    .wr_en(feature_write_enable[1][1]),
    .wr_addr(feature_write_address[1][1]),
    .wr_data(feature_b_write_data[1][1]),
    .wr_mask(64'hffff_ffff_ffff_ffff),
    .rd_clk(clk),
    .rd_en(feature_b_read_enable[1][1]),
    .rd_addr(feature_b_read_address[1][1]),
    .rd_data(feature_b_read_data[1][1])
  );

endmodule
