// Link-to-core FIFO of 64 words of 128 bits in two register files. Gray
// pointers cross through two-flop synchronizers, and the read enable is
// taken from the synchronized write pointer, so a word is read only after it
// has settled in the macro. A reset of either domain clears both halves
// through a request and acknowledge pair, and writes are refused until both
// sides are out of reset.
module topo_fifo (
  input  logic         link_clk,
  input  logic         link_reset_next,
  input  logic         link_reset,
  input  logic         write_valid,
  input  logic [127:0] write_data,
  input  logic         core_clk,
  input  logic         core_gclk,
  input  logic         core_reset_next,
  input  logic         core_reset,
  input  logic         read_allow,
  output logic         read_valid,
  output logic [127:0] read_data,
  output logic         not_empty,
  output logic         link_follow,
  output logic         reset_active
);

  logic       link_request;
  logic       link_acknowledge;
  logic       link_sees_core_request;
  logic       write_hold;
  logic       core_request;
  logic       core_acknowledge;
  logic       core_sees_link_request;
  logic       read_hold;

  logic [6:0] write_pointer;
  logic [6:0] write_next;
  logic [6:0] write_gray;
  logic [6:0] read_gray_sync;
  logic       full;
  logic       write_enable;

  logic [6:0] read_pointer;
  logic [6:0] read_next;
  logic [6:0] read_gray;
  logic [6:0] write_gray_sync;
  logic       read_block;
  logic       read_issue;

  // reset handshake
  topo_fifo_reset u_link_reset (
    .clk(link_clk),
    .reset_next(link_reset_next),
    .reset(link_reset),
    .far_request(core_request),
    .far_acknowledge(core_acknowledge),
    .request(link_request),
    .acknowledge(link_acknowledge),
    .far_request_sync(link_sees_core_request),
    .follow(),
    .hold(write_hold)
  );

  topo_fifo_reset u_core_reset (
    .clk(core_clk),
    .reset_next(core_reset_next),
    .reset(core_reset),
    .far_request(link_request),
    .far_acknowledge(link_acknowledge),
    .request(core_request),
    .acknowledge(core_acknowledge),
    .far_request_sync(core_sees_link_request),
    .follow(link_follow),
    .hold(read_hold)
  );

  // write side
  assign full = write_gray == {~read_gray_sync[6:5], read_gray_sync[4:0]};
  assign write_enable = write_valid & ~full & ~write_hold & ~link_sees_core_request;
  assign write_next = write_pointer + 7'd1;

  always_ff @(posedge link_clk) begin
    if (write_hold) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  topo_sync #(.WIDTH(7)) u_read_gray_sync (
    .clk(link_clk),
    .async_in(read_gray),
    .sync_out(read_gray_sync)
  );

  // occupancy, on the ungated branch so that words wake the sector
  topo_sync #(.WIDTH(7)) u_write_gray_sync (
    .clk(core_clk),
    .async_in(write_gray),
    .sync_out(write_gray_sync)
  );

  assign not_empty = write_gray_sync != read_gray;

  // read side; a far request blocks reads at once because the write
  // pointer may jump back to zero right behind it
  assign read_block = read_hold | core_sees_link_request;
  assign read_issue = not_empty & read_allow & ~read_block;
  assign read_next = read_pointer + 7'd1;

  always_ff @(posedge core_gclk) begin
    if (read_hold) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_issue) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  always_ff @(posedge core_gclk) begin
    read_valid <= read_issue;
  end

  assign reset_active = read_hold | core_sees_link_request;

  // storage
  topo_sram_2clk_64x64 u_ram_lo (
    .wr_clk(link_clk),
    .wr_en(write_enable),
    .wr_addr(write_pointer[5:0]),
    .wr_data(write_data[63:0]),
    .wr_mask({64{1'b1}}),
    .rd_clk(core_gclk),
    .rd_en(read_issue),
    .rd_addr(read_pointer[5:0]),
    .rd_data(read_data[63:0])
  );

  topo_sram_2clk_64x64 u_ram_hi (
    .wr_clk(link_clk),
    .wr_en(write_enable),
    .wr_addr(write_pointer[5:0]),
    .wr_data(write_data[127:64]),
    .wr_mask({64{1'b1}}),
    .rd_clk(core_gclk),
    .rd_en(read_issue),
    .rd_addr(read_pointer[5:0]),
    .rd_data(read_data[127:64])
  );

endmodule
