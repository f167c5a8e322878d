// Threshold classifier. A cell word reads its code word from the code table
// in the cycle after the header check, and the next cycle compares the eight
// energies with the thresholds that the codes select. The table port goes to
// a configuration access only in a cycle without a classifier read. The
// event's thresholds are sampled in the cycle its word 0 reads the table.
module topo_classifier (
  input  logic             clk,
  input  logic             reset,
  input  logic             word_valid,
  input  logic             word_cell,
  input  logic             word_abort,
  input  logic             word_by_reset,
  input  logic             word_open,
  input  logic [7:0]       word_index,
  input  logic [9:0]       word_event_id,
  input  logic [79:0]      word_energy,
  input  logic             code_enable,
  input  logic [15:0][9:0] seed_threshold,
  input  logic [15:0][9:0] neighbor_threshold,
  input  logic             table_request,
  input  logic             table_write,
  input  logic [7:0]       table_addr,
  input  logic [63:0]      table_write_data,
  output logic             table_grant,
  output logic [63:0]      table_read_data,
  output logic             sample,
  output logic             event_start,
  output logic [9:0]       event_id,
  output logic             entry_valid,
  output logic             entry_cell,
  output logic             entry_abort,
  output logic             entry_by_reset,
  output logic [7:0]       entry_index,
  output logic [9:0]       entry_event_id,
  output logic [79:0]      entry_energy,
  output logic [7:0]       entry_member,
  output logic [7:0]       entry_seed
);

  logic        table_read;
  logic [63:0] codes;

  // code table port
  assign table_read = word_valid & word_cell;
  assign table_grant = table_request & ~table_read;

  topo_sram_sp_256x64 u_code_table (
    .clk(clk),
    .enable(table_read | table_grant),
    .write(table_grant & table_write),
    .addr(table_read ? word_index : table_addr),
    .wr_data(table_write_data),
    .rd_data(table_read_data)
  );

  // event opening
  assign sample = word_valid & word_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_start <= 1'b0;
      event_id <= '0;
    end else begin
      event_start <= sample;
      if (sample) begin
        event_id <= word_event_id;
      end
    end
  end

  // word carried beside the table read
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      entry_cell <= word_cell;
      entry_abort <= word_abort;
      entry_by_reset <= word_by_reset;
      entry_index <= word_index;
      entry_event_id <= word_event_id;
      entry_energy <= word_energy;
    end
  end

  // compare
  assign codes = code_enable ? table_read_data : 64'd0;

  for (genvar k = 0; k < 8; k++) begin : g_cell
    topo_code_cell u_cell (
      .energy(entry_energy[10*k +: 10]),
      .code(codes[8*k +: 8]),
      .seed_threshold(seed_threshold),
      .neighbor_threshold(neighbor_threshold),
      .member(entry_member[k]),
      .seed(entry_seed[k])
    );
  end

endmodule
