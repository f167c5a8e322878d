// Sixteen candidates in descending key order, key = {E, ~sector}. A pushed
// candidate is compared with every entry at once, and the outcome is
// registered with it. At the next edge it goes after the entries with a
// greater or equal key, while the entries behind it move down one place and
// the last one falls out. A frame reads the head of the list in its first
// slot, and at the end of that cycle the other entries move into a buffer,
// which empties the list for the next event while the frame goes out.
module topo_insertion_sorter (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [2:0]       push_sector,
  input  logic [63:0]      push_payload,
  input  logic [1:0][19:0] push_keys,
  input  logic             load,
  output logic             head_valid,
  output logic [63:0]      head_payload,
  output logic             full,
  output logic             buffer_valid,
  output logic [63:0]      buffer_payload,
  output logic             empty
);

  localparam int ENTRIES = 16;

  // Key compare as a tree of (greater, equal) pairs. The plain operator was
  // built as a ripple through all 20 bits and did not fit the cycle.
  function automatic logic at_least(input logic [19:0] a, input logic [19:0] b);
    logic [31:0] greater;
    logic [31:0] equal;
    greater = '0;
    equal = '1;
    for (int i = 0; i < 20; i++) begin
      greater[i] = a[i] & ~b[i];
      equal[i] = ~(a[i] ^ b[i]);
    end
    for (int width = 16; width >= 1; width /= 2) begin
      for (int i = 0; i < width; i++) begin
        greater[i] = greater[2*i+1] | (equal[2*i+1] & greater[2*i]);
        equal[i] = equal[2*i+1] & equal[2*i];
      end
    end
    return greater[0] | equal[0];
  endfunction

  logic [ENTRIES-1:0] valid_q;
  logic [2:0]         sector_q [ENTRIES];
  logic [63:0]        payload_q [ENTRIES];

  logic               pending_q;
  logic [2:0]         pending_sector_q;
  logic [63:0]        pending_payload_q;
  logic [ENTRIES-1:0] lands_q [2];
  logic [ENTRIES-1:0] moves_q [2];

  // Compare stage. The pending candidate is inserted at the same edge that
  // registers this outcome, so the new one is compared with the list as it
  // will be after that insert: the pending candidate at its place and the
  // entries behind it one place down. The key of the new one comes in two
  // equal copies, each for half of the compares.
  logic [ENTRIES-1:0] entry_at_least;
  logic               pending_at_least;
  logic [ENTRIES-1:0] stays;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_at_least[i] = valid_q[i]
                        && at_least({payload_q[i][63:47], ~sector_q[i]}, push_keys[i / (ENTRIES / 2)]);
    end
    pending_at_least = at_least({pending_payload_q[63:47], ~pending_sector_q}, push_keys[1]);

    for (int i = 0; i < ENTRIES; i++) begin
      if (lands_q[1][i]) begin
        stays[i] = pending_at_least;
      end else if (moves_q[1][i]) begin
        stays[i] = entry_at_least[(i + ENTRIES - 1) % ENTRIES];
      end else begin
        stays[i] = entry_at_least[i];
      end
    end
  end

  // The new candidate lands on the first entry that does not stay, and the
  // entries behind it move. Both are registered per entry and in two copies,
  // so that each select at the insert comes straight from a flop and drives
  // only half of the entry's bits.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 1'b0;
      for (int copy = 0; copy < 2; copy++) begin
        lands_q[copy] <= '0;
        moves_q[copy] <= '0;
      end
    end else begin
      pending_q <= push;
      for (int copy = 0; copy < 2; copy++) begin
        for (int i = 0; i < ENTRIES; i++) begin
          if (i == 0) begin
            lands_q[copy][i] <= push && !stays[i];
            moves_q[copy][i] <= 1'b0;
          end else begin
            lands_q[copy][i] <= push && !stays[i] && stays[i - 1];
            moves_q[copy][i] <= push && !stays[i] && !stays[i - 1];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      pending_sector_q <= push_sector;
      pending_payload_q <= push_payload;
    end
  end

  // Insert stage. The valid entries always form a run from entry 0, and an
  // insert lengthens the run by one wherever the candidate lands, so the
  // valid bits need only the pending flag and not the per-entry selects.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else if (load) begin
      valid_q <= '0;
    end else if (pending_q) begin
      valid_q <= {valid_q[ENTRIES-2:0], 1'b1};
    end
  end

  // Copy 0 of the selects moves the sector and the upper payload half, copy 1
  // the lower half. A load never meets an insert, so it needs no term here.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (lands_q[0][i]) begin
        sector_q[i] <= pending_sector_q;
        payload_q[i][63:32] <= pending_payload_q[63:32];
      end else if (moves_q[0][i]) begin
        sector_q[i] <= sector_q[(i + ENTRIES - 1) % ENTRIES];
        payload_q[i][63:32] <= payload_q[(i + ENTRIES - 1) % ENTRIES][63:32];
      end
      if (lands_q[1][i]) begin
        payload_q[i][31:0] <= pending_payload_q[31:0];
      end else if (moves_q[1][i]) begin
        payload_q[i][31:0] <= payload_q[(i + ENTRIES - 1) % ENTRIES][31:0];
      end
    end
  end

  // Frame buffer, the entries behind the head. It shifts in every cycle that
  // does not load it, because only a frame reads it, so it needs no enables.
  logic [ENTRIES-2:0] buffer_valid_q;
  logic [63:0]        buffer_payload_q [ENTRIES-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid_q <= '0;
    end else if (load) begin
      buffer_valid_q <= valid_q[ENTRIES-1:1];
    end else begin
      buffer_valid_q <= {1'b0, buffer_valid_q[ENTRIES-2:1]};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES - 2; i++) begin
      buffer_payload_q[i] <= load ? payload_q[i + 1] : buffer_payload_q[i + 1];
    end
    buffer_payload_q[ENTRIES-2] <= payload_q[ENTRIES-1];
  end

  // The list is emptied only between inserts, since the outcome above holds
  // only if nothing moves the list between the compare and the insert. The
  // buffer must be read out before the next load.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(load && (push || pending_q)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) load |-> buffer_valid_q == '0);

  assign head_valid = valid_q[0];
  assign head_payload = payload_q[0];
  assign full = valid_q[ENTRIES-1];
  assign buffer_valid = buffer_valid_q[0];
  assign buffer_payload = buffer_payload_q[0];
  assign empty = (valid_q == '0) && !pending_q && (buffer_valid_q == '0);

endmodule
