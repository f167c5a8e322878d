// Queue of classified words and aborts in front of the cluster engine: a
// head register that drives the engine and four stored entries behind it. A
// word that finds the store empty goes straight to a free head. An entry may
// carry an abort and the word 0 of the next event; the abort goes first, in
// a cycle of its own.
module topo_classifier_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        push,
  input  logic        push_cell,
  input  logic        push_abort,
  input  logic        push_by_reset,
  input  logic [7:0]  push_index,
  input  logic [9:0]  push_event_id,
  input  logic [79:0] push_energy,
  input  logic [7:0]  push_member,
  input  logic [7:0]  push_seed,
  output logic        cell_valid,
  input  logic        cell_ready,
  output logic [7:0]  cell_index,
  output logic [9:0]  cell_event_id,
  output logic [79:0] cell_energy,
  output logic [7:0]  cell_member,
  output logic [7:0]  cell_seed,
  output logic        event_abort,
  output logic        abort_by_reset,
  output logic        retire
);

  localparam int WIDTH = 117;

  logic [WIDTH-1:0] store [4];
  logic [1:0]       store_head;
  logic [1:0]       store_tail;
  logic [2:0]       store_count;
  logic [WIDTH-1:0] incoming;
  logic             head_valid;
  logic             head_cell;
  logic             head_abort;
  logic [WIDTH-3:0] head_payload;
  logic             head_free;
  logic             head_load;
  logic             bypass;
  logic             store_push;
  logic             clear_abort;

  assign incoming = {push_cell, push_abort, push_by_reset, push_index, push_event_id, push_energy,
                     push_member, push_seed};

  // head
  assign event_abort = head_valid & head_abort;
  assign cell_valid = head_valid & head_cell & ~head_abort;
  assign clear_abort = event_abort & head_cell;
  assign retire = (event_abort & ~head_cell) | (cell_valid & cell_ready);
  assign {abort_by_reset, cell_index, cell_event_id, cell_energy, cell_member, cell_seed} =
      head_payload;

  assign head_free = ~head_valid | retire;
  assign bypass = push & (store_count == 3'd0);
  assign head_load = head_free & ((store_count != 3'd0) | push);
  assign store_push = push & ~(bypass & head_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (head_free) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      {head_cell, head_abort, head_payload} <= store_count != 3'd0 ? store[store_head] : incoming;
    end else if (clear_abort) begin
      head_abort <= 1'b0;
    end
  end

  // the header issues reads only against free slots, so the store never overflows
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(store_push && store_count == 3'd4));
    end
  end

  // store
  always_ff @(posedge clk) begin
    if (store_push) begin
      store[store_tail] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      store_head <= '0;
      store_tail <= '0;
      store_count <= '0;
    end else begin
      if (store_push) begin
        store_tail <= store_tail + 2'd1;
      end
      if (head_load & (store_count != 3'd0)) begin
        store_head <= store_head + 2'd1;
      end
      store_count <= store_count + 3'(store_push) - 3'(head_load & (store_count != 3'd0));
    end
  end

endmodule
