// Sixteen candidates in descending key order, key = {E, ~sector}. A new
// candidate is compared with every entry at once and goes after the entries
// with a greater or equal key; the entries behind it move down one place and
// the last one falls out. The formatter reads the list by shifting it up.
module topo_insertion_sorter (
  input  logic        clk,
  input  logic        rst,
  input  logic        insert,
  input  logic [2:0]  insert_sector,
  input  logic [63:0] insert_payload,
  input  logic        shift_out,
  output logic        head_valid,
  output logic [63:0] head_payload,
  output logic        empty
);

  localparam int ENTRIES = 16;

  logic [ENTRIES-1:0] valid_q;
  logic [2:0]         sector_q [ENTRIES];
  logic [63:0]        payload_q [ENTRIES];
  logic [19:0]        insert_key;
  logic [ENTRIES-1:0] stays;

  assign insert_key = {insert_payload[63:47], ~insert_sector};

  // Entries that keep their place ahead of the new one
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      stays[i] = valid_q[i] && ({payload_q[i][63:47], ~sector_q[i]} >= insert_key);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else if (shift_out) begin
      valid_q <= {1'b0, valid_q[ENTRIES-1:1]};
    end else if (insert) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (!stays[i]) begin
          valid_q[i] <= (i == 0) ? 1'b1 : (stays[(i + ENTRIES - 1) % ENTRIES] || valid_q[(i + ENTRIES - 1) % ENTRIES]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (shift_out) begin
        if (i + 1 < ENTRIES) begin
          sector_q[i] <= sector_q[(i + 1) % ENTRIES];
          payload_q[i] <= payload_q[(i + 1) % ENTRIES];
        end
      end else if (insert && !stays[i]) begin
        if (i == 0 || stays[(i + ENTRIES - 1) % ENTRIES]) begin
          sector_q[i] <= insert_sector;
          payload_q[i] <= insert_payload;
        end else begin
          sector_q[i] <= sector_q[(i + ENTRIES - 1) % ENTRIES];
          payload_q[i] <= payload_q[(i + ENTRIES - 1) % ENTRIES];
        end
      end
    end
  end

  assign head_valid = valid_q[0];
  assign head_payload = payload_q[0];
  assign empty = (valid_q == '0);

endmodule
