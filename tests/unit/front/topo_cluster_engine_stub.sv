// Stand-in for the cluster engine in the front-end unit test
// Takes cell words with row-boundary stalls, checks the interface rules and
// answers each event with status, candidates and end words.
module topo_cluster_engine (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  sector_id,
  input  logic [15:0] tau_emin,
  input  logic [9:0]  tau_seed_min,
  input  logic [7:0]  tau_core_min,
  input  logic [6:0]  tau_width_max,
  input  logic [6:0]  tau_box_max,
  input  logic        cell_valid,
  output logic        cell_ready,
  input  logic [7:0]  cell_index,
  input  logic [9:0]  cell_event_id,
  input  logic [79:0] cell_energy,
  input  logic [7:0]  cell_member,
  input  logic [7:0]  cell_seed,
  input  logic        event_abort,
  input  logic        abort_by_reset,
  output logic        result_valid,
  input  logic        result_ready,
  output logic [1:0]  result_kind,
  output logic        result_parity,
  output logic [63:0] result_data,
  output logic        busy
);

  logic        open;
  logic [7:0]  expected;
  logic [9:0]  open_id;
  logic [9:0]  seeds;
  logic [7:0]  stall;
  logic [66:0] results [$];
  logic [9:0]  seed_min_sampled;

  assign cell_ready = !rst && stall == 0;
  assign result_valid = results.size() != 0;
  assign {result_kind, result_parity, result_data} = results.size() != 0 ? results[0] : 67'd0;
  assign busy = open || results.size() != 0 || stall != 0;

  function automatic int popcount8(input logic [7:0] v);
    int n;
    n = 0;
    for (int i = 0; i < 8; i++) begin
      n += v[i];
    end
    return n;
  endfunction

  task automatic finish(input logic [9:0] id, input logic [63:0] flags, input int candidates);
    logic [63:0] status;
    status = '0;
    status[63:54] = id;
    status = status | flags;
    status[47:40] = 8'(candidates);
    status[39:35] = 5'(candidates);
    status[34:25] = seed_min_sampled;
    results.push_back({2'd1, id[0], status});
    for (int i = 0; i < candidates; i++) begin
      results.push_back({2'd0, id[0], 17'(1000 - i), 1'b0, 1'b0, sector_id, 42'd0});
    end
    results.push_back({2'd3, id[0], id, 54'd0});
  endtask

  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      stall <= '0;
      results.delete();
    end else begin
      if (stall != 0) begin
        stall <= stall - 1;
      end
      if (result_valid && result_ready) begin
        void'(results.pop_front());
      end
      if (event_abort) begin
        if (!open) begin
          $error("engine stub: abort with no event open");
        end
        if (cell_valid) begin
          $error("engine stub: abort together with a cell word");
        end
        open <= 1'b0;
        finish(open_id, abort_by_reset ? (64'd1 << 52) : (64'd1 << 48), 0);
      end
      if (cell_valid && cell_ready) begin
        if (open) begin
          if (cell_index != expected || cell_event_id != open_id) begin
            $error("engine stub: word %0d of event %0d, expected %0d of %0d", cell_index,
                   cell_event_id, expected, open_id);
          end
        end else if (cell_index != 0) begin
          $error("engine stub: event starts at word %0d", cell_index);
        end
        if (cell_index == 0) begin
          seeds <= 10'(popcount8(cell_seed));
          open_id <= cell_event_id;
          seed_min_sampled <= tau_seed_min;
        end else begin
          seeds <= seeds + 10'(popcount8(cell_seed));
        end
        expected <= cell_index + 1;
        open <= cell_index != 255;
        // row boundary, and a long stall on a marked word to overfill the FIFO
        if (cell_index[2:0] == 3'd7) begin
          stall <= 8'd3;
        end
        if (cell_energy[19:0] == {10'd1023, 10'd1021}) begin
          stall <= 8'd200;
        end
        if (cell_index == 255) begin
          finish(cell_event_id, 64'd0, (seeds + 10'(popcount8(cell_seed))) % 17);
        end
      end
    end
  end

endmodule
