// Reset hold, beam-gap detector and clock gate enables, on the ungated clock.
// The top sleeps when beam_sync has been low for GAP_CYCLES cycles, every
// sector is idle, no packet waits and its own pipeline is empty; any of these
// changing opens the gates again in the next cycle. The sector event_start
// pulses are caught here too, because a sector can start an event in the
// cycles before the gates have opened again.
module topo_idle_control (
  input  logic        clk,
  input  logic        reset_sync,
  input  logic        beam_sync,
  input  logic [7:0]  sector_idle,
  input  logic [7:0]  up_valid,
  input  logic [7:0]  event_start,
  input  logic [15:0] gap_cycles,
  input  logic        pipeline_empty,
  output logic        rst,
  output logic        gate_enable,
  output logic [7:0]  start_seen
);

  // Reset held 4 cycles past the synchronizer, then gates held open 4 more
  logic [2:0] hold_q;
  logic       rst_q;
  logic [2:0] force_q;

  always_ff @(posedge clk) begin
    if (reset_sync) begin
      hold_q <= 3'd4;
    end else if (hold_q != 3'd0) begin
      hold_q <= hold_q - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    rst_q <= reset_sync || (hold_q != 3'd0);
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      force_q <= 3'd4;
    end else if (force_q != 3'd0) begin
      force_q <= force_q - 3'd1;
    end
  end

  // Pin flops that must see the sectors while the top sleeps
  logic       beam_q;
  logic [7:0] idle_q;
  logic [7:0] up_valid_q;
  logic [7:0] start_q;
  logic       start_take;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      beam_q <= 1'b0;
      idle_q <= '0;
      up_valid_q <= '0;
      start_q <= '0;
    end else begin
      beam_q <= beam_sync;
      idle_q <= sector_idle;
      up_valid_q <= up_valid;
      start_q <= event_start | (start_q & ~{8{start_take}});
    end
  end

  // Beam gap
  logic [15:0] gap_count_q;
  logic        gap_reached;

  always_ff @(posedge clk) begin
    if (rst_q || beam_q) begin
      gap_count_q <= '0;
    end else if (gap_count_q != 16'hFFFF) begin
      gap_count_q <= gap_count_q + 16'd1;
    end
  end

  assign gap_reached = !beam_q && (gap_count_q >= gap_cycles);

  // Gate enables. pipeline_empty is one cycle old, so the sector side must
  // also have been quiet for two cycles. A word that entered the spine in the
  // last cycle was then still seen at the pins.
  logic quiet;
  logic quiet_q;
  logic sleep;
  logic enable_q;
  logic enable_prev_q;

  assign quiet = (&idle_q) && (up_valid_q == '0) && (start_q == '0);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      quiet_q <= 1'b0;
    end else begin
      quiet_q <= quiet;
    end
  end

  assign sleep = gap_reached && quiet && quiet_q && pipeline_empty
               && !reset_sync && !rst_q && (force_q == 3'd0);

  always_ff @(posedge clk) begin
    enable_q <= !sleep;
    enable_prev_q <= enable_q;
  end

  // An event start is taken once the gated flops have run for two cycles, so
  // that the event_id flop at the pin holds the sector's current value
  assign start_take = enable_q && enable_prev_q;

  assign rst = rst_q;
  assign gate_enable = enable_q;
  assign start_seen = start_q & {8{start_take}};

endmodule
