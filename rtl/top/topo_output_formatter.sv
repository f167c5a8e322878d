// Frame timing and the output port. The first event start seen for each event
// parity opens that event with its EVENT_ID and starts its deadline count. A
// start of a newer event while its parity is still open waits as the pending
// event of that parity, with its own count and start mask, and takes the
// parity over when the open event's frame starts. A start newer still replaces
// the pending event. The frame of the oldest open event starts when its merged
// end word arrives, when a word of a later event shows that its own words are
// over, or at the deadline, whichever is first: one header, then the sorter's
// entries, then empty slots up to 16.
// Status words fill the header flags, candidates go into the sorter, and
// responses wait in their own queue until no frame is running. Sectors that
// have not started an event within 64 cycles of its first start are reported
// west as silent, so that the column stages stop waiting for them.
module topo_output_formatter
  import topo_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 in_valid,
  input  logic [CAND_BITS+2:0] in_data,
  output logic                 in_ready,

  input  logic [1:0]           start_valid,
  input  logic [19:0]          start_id,
  input  logic [15:0]          start_sectors,
  output logic [1:0]           open_events,
  output logic [15:0]          silent,

  input  logic                 router_response_valid,
  input  logic [63:0]          router_response,
  output logic                 router_response_ready,
  output logic                 response_arrived,
  output logic [7:0]           response_fill,

  output logic                 push,
  output logic [2:0]           push_sector,
  output logic [63:0]          push_payload,
  output logic [1:0][19:0]     push_keys,
  output logic                 shift_out,
  input  logic                 sorter_head_valid,
  input  logic [63:0]          sorter_head_payload,
  input  logic                 sorter_empty,

  output logic                 frame_started,
  output logic                 frame_late,

  output logic                 out_valid,
  output logic [OUT_BITS-1:0]  out_data,

  output logic                 empty
);

  // Frame deadline. The last frame word must leave within 600 cycles of the
  // event's first link word, which reaches the sector's event_start within 14
  // cycles. A frame needs 17 cycles from its start decision (the header
  // register and 16 slots), plus 1 when a response takes the cycle between two
  // frames, so the decision must come at most 600 - 14 - 17 - 1 = 568 cycles
  // after the event_start pulse at the sector pin. A start from column 0 needs
  // 6 of them to open the event here (pin, column register, three more
  // columns, open flag), which leaves FRAME_DELAY - 6 for the countdown.
  // Starts from the columns further east arrive sooner and only bring the
  // deadline forward.
  localparam int FRAME_DELAY = 568;
  localparam int START_PATH = 6;
  localparam logic [9:0] DEADLINE_COUNT = 10'(FRAME_DELAY - START_PATH);

  // Start mask window, counted on the deadline countdown. It covers the
  // opening cycle and the next MASK_WINDOW - 1 cycles. Starts from column 0
  // take 3 cycles longer to get here than starts from column 3, so seen from
  // the sector pins the window is 64 cycles give or take 3.
  localparam int MASK_WINDOW = 64;
  localparam logic [9:0] WINDOW_END = DEADLINE_COUNT - 10'(MASK_WINDOW - 1);

  localparam int WORD_BITS = CAND_BITS + 3;

  // Input queue
  logic                 head_valid;
  logic [WORD_BITS-1:0] head;
  logic [WORD_BITS-1:0] head_next;
  logic                 pop;
  logic                 queue_empty;

  topo_spine_queue #(
    .WIDTH(WORD_BITS),
    .DEPTH(2),
    .PIN_REGISTER(1'b0)
  ) u_input_queue (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .head_valid(head_valid),
    .head_data(head),
    .head_next(head_next),
    .pop(pop),
    .empty(queue_empty)
  );

  logic [2:0]  head_sector;
  logic [1:0]  head_kind;
  logic        head_parity;
  logic [63:0] head_payload;

  assign head_sector = head[WORD_BITS-1:WORD_BITS-3];
  assign head_kind = head[CAND_BITS-1:CAND_BITS-2];
  assign head_parity = head[CAND_BITS-3];
  assign head_payload = head[63:0];

  // Events by parity
  logic [1:0]  open_q;
  logic [9:0]  event_id_q [2];
  logic [9:0]  last_id_q [2];
  logic [1:0]  last_valid_q;
  logic [9:0]  countdown_q [2];
  logic [4:0]  flags_q [2][8];
  logic [7:0]  status_seen_q [2];
  logic [7:0]  started_q [2];
  logic        next_parity_q;
  logic        frame_active_q;
  logic [3:0]  slot_q;

  // Pending events by parity
  logic [1:0]  pending_q;
  logic [9:0]  pending_id_q [2];
  logic [9:0]  pending_countdown_q [2];
  logic [7:0]  pending_started_q [2];

  logic        expired;
  logic        head_event;
  logic        head_open;
  logic        head_is_next;
  logic        start_on_end;
  logic        start_on_later;
  logic        start_on_deadline;
  logic        start;
  logic [1:0]  opening;
  logic [1:0]  open_after_start;
  logic [1:0]  repeated;
  logic [1:0]  own_start;
  logic [1:0]  deferring;
  logic [1:0]  replacing;
  logic [1:0]  joining;
  logic [1:0]  closing;
  logic [1:0]  handover;
  logic        handover_first;

  assign expired = (countdown_q[next_parity_q] == 10'd0);
  assign head_event = head_valid && (head_kind != KIND_RESPONSE);
  assign head_open = head_event && open_q[head_parity];
  assign head_is_next = head_open && (head_parity == next_parity_q);

  // Status and end words by EVENT_ID. The column stages merge by parity alone,
  // so a cut event that the sectors kept and this formatter replaced reaches
  // here under the parity of a newer event, and its words must not count for
  // that event.
  logic [9:0] head_id;
  logic       head_marked;
  logic       head_own;
  logic       head_later;
  logic       status_taken;

  assign head_id = head_payload[63:54];
  assign head_marked = head_event && (head_kind == KIND_STATUS || head_kind == KIND_END);
  assign head_own = head_id == event_id_q[head_parity];
  assign status_taken = head_is_next && head_kind == KIND_STATUS && head_own;

  // A word of another event held here comes after every word of the next event,
  // because the sectors send in event order. It then waits at the head until
  // the next event's frame has started.
  assign head_later = head_marked
                    && ((open_q[head_parity] && !head_is_next && head_own)
                        || (pending_q[head_parity] && head_id == pending_id_q[head_parity]));

  // A waiting response gets one cycle between two frames, so that back-to-back
  // frames cannot hold it for longer than one frame
  logic response_turn_q;
  logic may_start;

  assign may_start = !frame_active_q && open_q[next_parity_q]
                   && !(response_turn_q && response_fill[0]);
  assign start_on_end = may_start && head_is_next && (head_kind == KIND_END) && head_own;
  assign start_on_later = may_start && head_later;
  assign start_on_deadline = may_start && expired && !start_on_end && !start_on_later;
  assign start = start_on_end || start_on_later || start_on_deadline;

  // Start mask windows. Two starts of one parity that meet in a spine segment
  // leave with the newer EVENT_ID and both masks, so a sector that started
  // the pending event may have started the open one unseen. It is not
  // reported silent, to avoid dropping its words of the open event.
  logic [1:0] window_open;
  logic [1:0] pending_window;
  logic [7:0] started_either [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      window_open[p] = open_q[p] && (countdown_q[p] > WINDOW_END);
      pending_window[p] = pending_q[p] && (pending_countdown_q[p] > WINDOW_END);
      started_either[p] = started_q[p] | (pending_q[p] ? pending_started_q[p] : 8'd0);
      silent[8*p +: 8] = (open_q[p] && !window_open[p]) ? ~started_either[p] : 8'd0;
    end
  end

  // EVENT_ID a is later than b, within half the number range
  function automatic logic later_id(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] distance;
    distance = a - b;
    return (distance != 10'd0) && !distance[9];
  endfunction

  // Sort the starts. A repeated start of the event just sent, from a later
  // sector, opens nothing. Only a start later than the events held for its
  // parity defers or replaces, because a start of a replaced event can still
  // come from a column further west.
  //
  // The replaced event is always a cut one. A complete event holds the link
  // for 360 cycles, and the new start comes within 568 cycles of the open
  // event's first start, before its deadline. Had the pending event been
  // complete, it would have started less than 208 cycles after the open
  // event, which would then be cut. A cut event's status and end word follow
  // the list of the newest complete event ahead of it, and that list leaves by
  // its own deadline, at most 208 cycles after the open event started, so the
  // open event would have closed before the new start.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      repeated[p] = last_valid_q[p] && (last_id_q[p] == start_id[10*p +: 10]);
      opening[p] = start_valid[p] && !open_q[p] && !repeated[p];
      own_start[p] = start_valid[p] && open_q[p] && (event_id_q[p] == start_id[10*p +: 10]);
      deferring[p] = start_valid[p] && open_q[p] && !pending_q[p]
                   && later_id(start_id[10*p +: 10], event_id_q[p]);
      replacing[p] = start_valid[p] && open_q[p] && pending_q[p]
                   && later_id(start_id[10*p +: 10], pending_id_q[p]);
      joining[p] = start_valid[p] && pending_window[p]
                 && (pending_id_q[p] == start_id[10*p +: 10]);
      closing[p] = start && (next_parity_q == p[0]);
      handover[p] = closing[p] && (pending_q[p] || deferring[p] || replacing[p]);
    end
  end

  // Pending event as it takes the parity over, counted down as if it had
  // opened at its first start. A start that replaces it in that cycle takes
  // the parity over itself.
  logic [9:0] handover_id [2];
  logic [9:0] handover_countdown [2];
  logic [7:0] handover_started [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (pending_q[p] && !replacing[p]) begin
        handover_id[p] = pending_id_q[p];
        handover_countdown[p] = (pending_countdown_q[p] != 10'd0) ? pending_countdown_q[p] - 10'd1 : 10'd0;
        handover_started[p] = pending_started_q[p] | (joining[p] ? start_sectors[8*p +: 8] : 8'd0);
      end else begin
        handover_id[p] = start_id[10*p +: 10];
        handover_countdown[p] = DEADLINE_COUNT;
        handover_started[p] = start_sectors[8*p +: 8];
      end
    end
  end

  // The pending event goes next unless the other parity holds an older one
  assign handover_first = !open_q[!next_parity_q]
                        || (pending_q[next_parity_q] && !replacing[next_parity_q]
                            && pending_countdown_q[next_parity_q] < countdown_q[!next_parity_q]);

  always_comb begin
    open_after_start = open_q;
    if (start) begin
      open_after_start[next_parity_q] = handover[next_parity_q];
    end
  end

  // Response queue, without bits 31:0, which are always 0
  logic        response_push;
  logic [31:0] response_push_data;
  logic        response_pop;
  logic        response_valid;
  logic [31:0] response_head;
  logic        spine_response;
  logic        response_room;

  assign spine_response = head_valid && (head_kind == KIND_RESPONSE);
  assign response_room = !response_fill[7];
  assign response_push = (spine_response || router_response_valid) && response_room;
  assign response_push_data = spine_response ? head_payload[63:32] : router_response[63:32];
  assign router_response_ready = !spine_response && response_room;
  assign response_arrived = spine_response && response_room;

  topo_shift_queue #(
    .WIDTH(32),
    .DEPTH(8)
  ) u_response_queue (
    .clk(clk),
    .rst(rst),
    .push(response_push),
    .push_data(response_push_data),
    .pop(response_pop),
    .head_valid(response_valid),
    .head_data(response_head),
    .head_next(),
    .valid_next(),
    .valid_now(response_fill)
  );

  // Take the head word
  logic take_candidate;

  always_comb begin
    pop = 1'b0;
    take_candidate = 1'b0;
    if (spine_response) begin
      pop = response_room;
    end else if (head_event && !head_open) begin
      pop = 1'b1;
    end else if (head_later) begin
      pop = 1'b0;
    end else if (head_open && !head_is_next) begin
      // A word of the younger open event ahead of the older one's frame is a
      // late word of the event that had the parity before it, so drop it
      pop = 1'b1;
    end else if (head_is_next && head_kind == KIND_STATUS) begin
      pop = 1'b1;
    end else if (head_is_next && head_kind == KIND_CANDIDATE && !frame_active_q && !start) begin
      pop = 1'b1;
      take_candidate = 1'b1;
    end else if (head_is_next && head_kind == KIND_END) begin
      pop = start_on_end || !head_own;
    end
  end

  // The sorter registers a candidate with its compare outcome at the edge
  // that takes it from the queue, and inserts it one edge later. The last one
  // is inserted at the edge that loads the header, before the first slot is
  // read.
  assign push = take_candidate;
  assign push_sector = head_sector;
  assign push_payload = head_payload;

  // The sorter compares the key of the head word with all its entries at
  // once. Two copies of that key follow the head of the queue, each feeding
  // half of the compares, to keep that load off the head register.
  logic [1:0][19:0] key_copy_q;

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      key_copy_q[copy] <= {head_next[63:47], ~head_next[WORD_BITS-1:WORD_BITS-3]};
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !push || key_copy_q == {2{head_payload[63:47], ~head_sector}});

  assign push_keys = key_copy_q;

  // Event state
  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= '0;
      last_valid_q <= '0;
      next_parity_q <= 1'b0;
      pending_q <= '0;
      for (int p = 0; p < 2; p++) begin
        countdown_q[p] <= '0;
        status_seen_q[p] <= '0;
        started_q[p] <= '0;
        pending_countdown_q[p] <= '0;
        pending_started_q[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (opening[p]) begin
          open_q[p] <= 1'b1;
          countdown_q[p] <= DEADLINE_COUNT;
          status_seen_q[p] <= '0;
          started_q[p] <= start_sectors[8*p +: 8];
        end else if (handover[p]) begin
          last_valid_q[p] <= 1'b1;
          countdown_q[p] <= handover_countdown[p];
          status_seen_q[p] <= '0;
          started_q[p] <= handover_started[p];
        end else begin
          if (window_open[p] && own_start[p]) begin
            started_q[p] <= started_q[p] | start_sectors[8*p +: 8];
          end
          if (closing[p]) begin
            open_q[p] <= 1'b0;
            last_valid_q[p] <= 1'b1;
          end
          if (open_q[p] && countdown_q[p] != 10'd0) begin
            countdown_q[p] <= countdown_q[p] - 10'd1;
          end
          if (status_taken && head_parity == p[0]) begin
            status_seen_q[p][head_sector] <= 1'b1;
          end
        end

        if (handover[p]) begin
          pending_q[p] <= 1'b0;
        end else if (deferring[p] || replacing[p]) begin
          pending_q[p] <= 1'b1;
          pending_countdown_q[p] <= DEADLINE_COUNT;
          pending_started_q[p] <= start_sectors[8*p +: 8];
        end else begin
          if (pending_q[p] && pending_countdown_q[p] != 10'd0) begin
            pending_countdown_q[p] <= pending_countdown_q[p] - 10'd1;
          end
          if (joining[p]) begin
            pending_started_q[p] <= pending_started_q[p] | start_sectors[8*p +: 8];
          end
        end
      end

      if (start && !(handover[next_parity_q] && handover_first)) begin
        next_parity_q <= !next_parity_q;
      end
      if (open_after_start == 2'b00) begin
        if (opening[0]) begin
          next_parity_q <= 1'b0;
        end else if (opening[1]) begin
          next_parity_q <= 1'b1;
        end
      end
    end
  end

  // Pending event checks
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (pending_q & ~open_q) == 2'b00);

  for (genvar p = 0; p < 2; p++) begin : g_pending_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      pending_q[p] |-> pending_id_q[p] != event_id_q[p]
                       && pending_countdown_q[p] >= countdown_q[p]);
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    open_q != 2'b00 |-> open_q[next_parity_q]);

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (opening[p]) begin
        event_id_q[p] <= start_id[10*p +: 10];
        for (int k = 0; k < 8; k++) begin
          flags_q[p][k] <= '0;
        end
      end else if (handover[p]) begin
        event_id_q[p] <= handover_id[p];
        for (int k = 0; k < 8; k++) begin
          flags_q[p][k] <= '0;
        end
      end else if (status_taken && head_parity == p[0]) begin
        flags_q[p][head_sector] <= head_payload[52:48];
      end
      if (closing[p]) begin
        last_id_q[p] <= event_id_q[p];
      end
      if (deferring[p] || replacing[p]) begin
        pending_id_q[p] <= start_id[10*p +: 10];
      end
    end
  end

  // Header of the next frame
  logic [63:0] header;
  logic [7:0]  missing;

  always_comb begin
    missing = ~status_seen_q[next_parity_q];
    header = '0;
    header[63:54] = event_id_q[next_parity_q];
    header[49] = |missing;
    header[48] = start_on_deadline;
    for (int k = 0; k < 8; k++) begin
      header[6*k +: 5] = flags_q[next_parity_q][k];
      header[6*k + 5] = missing[k];
    end
  end

  // Output sequence
  logic                out_valid_q;
  logic [OUT_BITS-1:0] out_data_q;

  assign shift_out = frame_active_q;
  assign response_pop = !start && !frame_active_q && response_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      frame_active_q <= 1'b0;
      slot_q <= '0;
      response_turn_q <= 1'b0;
    end else begin
      out_valid_q <= start || frame_active_q || response_valid;
      response_turn_q <= frame_active_q && (slot_q == 4'd15);
      if (start) begin
        frame_active_q <= 1'b1;
        slot_q <= '0;
      end else if (frame_active_q) begin
        slot_q <= slot_q + 4'd1;
        if (slot_q == 4'd15) begin
          frame_active_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      out_data_q <= {OUT_HEADER, header};
    end else if (frame_active_q) begin
      if (sorter_head_valid) begin
        out_data_q <= {OUT_CANDIDATE, sorter_head_payload};
      end else begin
        out_data_q <= {OUT_EMPTY, 64'd0};
      end
    end else begin
      out_data_q <= {OUT_RESPONSE, response_head, 32'd0};
    end
  end

  assign frame_started = start;
  assign frame_late = start_on_deadline;
  assign open_events = open_q;
  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign empty = queue_empty && !frame_active_q && !response_valid && !out_valid_q
               && (open_q == 2'b00) && (pending_q == 2'b00) && sorter_empty;

endmodule
