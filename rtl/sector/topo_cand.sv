// Candidate port. The engine's words and the configuration responses share
// one output register with a skid register behind it, so result_ready comes
// from flops. A pending response holds the engine off until the output
// register is empty and then goes next. Status words get CFG_DROP and the
// core-reset RESET_DISCARD ORed in, and the status counters and the largest
// EVENT_CYCLES are kept here.
// The top's take of a response is reported a cycle late (response_sent) so
// that cand_ready only feeds flops of this module.
module topo_cand
  import topo_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  output logic        cand_valid,
  input  logic        cand_ready,
  output logic [66:0] cand_data,
  input  logic        result_valid,
  output logic        result_ready,
  input  logic [1:0]  result_kind,
  input  logic        result_parity,
  input  logic [63:0] result_data,
  input  logic        response_valid,
  input  logic [63:0] response_data,
  output logic        response_take,
  output logic        response_sent,
  input  logic        cfg_drop,
  output logic [15:0] count_events,
  output logic [15:0] count_fifo_ovfs,
  output logic [15:0] count_label_ovfs,
  output logic [15:0] count_run_drops,
  output logic [15:0] count_cfg_drops,
  output logic [15:0] count_reset_discards,
  output logic [9:0]  max_event_cycles,
  output logic        busy
);

  logic        skid_valid;
  logic        response_held;
  logic [66:0] skid_data;
  logic        output_free;
  logic        result_take;
  logic        status_take;
  logic [66:0] result_word;
  logic [63:0] status_flags;
  logic        cfg_drop_flag;
  logic        core_reset_flag;

  assign output_free = ~cand_valid | cand_ready;
  assign result_ready = ~skid_valid & ~response_valid;
  assign result_take = result_valid & result_ready;
  assign response_take = response_valid & ~cand_valid & ~skid_valid;

  // status flags
  assign status_take = result_take & (result_kind == KIND_STATUS);
  assign status_flags = {10'd0, cfg_drop_flag, core_reset_flag, 52'd0};
  assign result_word = {result_kind, result_parity,
                        result_data | (result_kind == KIND_STATUS ? status_flags : 64'd0)};

  // every core reset may have discarded an event, so the first status word
  // after it always carries RESET_DISCARD
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_drop_flag <= 1'b0;
      core_reset_flag <= 1'b1;
    end else begin
      cfg_drop_flag <= (cfg_drop_flag & ~status_take) | cfg_drop;
      core_reset_flag <= core_reset_flag & ~status_take;
    end
  end

  // output and skid registers
  always_ff @(posedge clk) begin
    if (reset) begin
      cand_valid <= 1'b0;
      cand_data <= '0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        if (skid_valid) begin
          cand_valid <= 1'b1;
          cand_data <= skid_data;
          skid_valid <= 1'b0;
        end else if (response_take) begin
          cand_valid <= 1'b1;
          cand_data <= {KIND_RESPONSE, 1'b0, response_data};
        end else if (result_take) begin
          cand_valid <= 1'b1;
          cand_data <= result_word;
        end else begin
          cand_valid <= 1'b0;
        end
      end else if (result_take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // response word in the output register
  always_ff @(posedge clk) begin
    if (reset) begin
      response_held <= 1'b0;
      response_sent <= 1'b0;
    end else begin
      response_sent <= response_held & cand_ready;
      if (output_free) begin
        response_held <= response_take;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_take & ~output_free) begin
      skid_data <= result_word;
    end
  end

  assign busy = cand_valid | skid_valid;

  // status counters
  always_ff @(posedge clk) begin
    if (reset) begin
      count_events <= '0;
      count_fifo_ovfs <= '0;
      count_label_ovfs <= '0;
      count_run_drops <= '0;
      count_reset_discards <= '0;
    end else if (status_take) begin
      count_events <= count_events + 16'd1;
      count_fifo_ovfs <= saturate(count_fifo_ovfs, {7'd0, result_data[48]});
      count_label_ovfs <= saturate(count_label_ovfs, {7'd0, result_data[49]});
      count_run_drops <= saturate(count_run_drops, result_data[24:17]);
      count_reset_discards <= saturate(count_reset_discards, {7'd0, result_data[52]});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      max_event_cycles <= '0;
    end else if (status_take & (result_data[34:25] > max_event_cycles)) begin
      max_event_cycles <= result_data[34:25];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_cfg_drops <= '0;
    end else if (cfg_drop) begin
      count_cfg_drops <= saturate(count_cfg_drops, 8'd1);
    end
  end

  function automatic logic [15:0] saturate(input logic [15:0] count, input logic [7:0] step);
    logic [16:0] sum;
    sum = {1'b0, count} + {9'd0, step};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

endmodule
