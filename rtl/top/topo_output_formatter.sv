// Frame timing and the output port. Every EVENT_ID that a sector starts takes
// one of eight slots with its own deadline count, start mask and first status
// of each sector, and with every slot taken a new start replaces an event that
// each of its sectors has cut short. The oldest event held is named to the
// column stages with the one after it, which they merge next. The named event
// is framed when its merged end word arrives, when the sorter holds sixteen of
// its candidates and every starter's status is in, at its own deadline, or
// earlier when the slots behind it would otherwise miss theirs. An event that
// every starter has cut short needs no merge, so its frame of empty slots may
// go ahead of older events, or it is dropped when no sector sent its status.
module topo_output_formatter
  import topo_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  in_valid,
  input  logic [CAND_BITS+12:0] in_data,
  output logic                  in_ready,

  input  logic [7:0]            start_valid,
  input  logic [79:0]           start_id,
  output logic                  current_valid,
  output logic [9:0]            current_id,
  output logic [7:0]            silent,
  output logic                  following_valid,
  output logic [9:0]            following_id,
  output logic [7:0]            following_silent,

  input  logic                  router_response_valid,
  input  logic [63:0]           router_response,
  output logic                  router_response_ready,
  output logic                  response_arrived,
  output logic [7:0]            response_fill,

  output logic                  push,
  output logic [2:0]            push_sector,
  output logic [63:0]           push_payload,
  output logic [1:0][19:0]      push_keys,
  output logic                  sorter_load,
  input  logic                  sorter_head_valid,
  input  logic [63:0]           sorter_head_payload,
  input  logic                  sorter_full,
  input  logic                  buffer_valid,
  input  logic [63:0]           buffer_payload,
  input  logic                  sorter_empty,

  output logic                  frame_started,
  output logic                  frame_late,

  output logic                  out_valid,
  output logic [OUT_BITS-1:0]   out_data,

  output logic                  empty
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

  // A whole event holds the link for 256 link cycles, 360 core cycles, so a
  // sector that starts again sooner has cut its previous event short
  localparam int EVENT_SLOTS = 8;
  localparam logic [8:0] CUT_CYCLES = 9'd350;

  // Starts of one event from column 0 arrive up to 3 cycles after those from
  // column 3, so an event is replaced only once it is 4 cycles old
  localparam logic [9:0] SETTLED = DEADLINE_COUNT - 10'd4;

  // A frame and the response turn after it hold the output for 18 cycles
  localparam int FRAME_TURN = 18;

  // Stream word: EVENT_ID, sector, port word
  localparam int WORD_BITS = CAND_BITS + 13;
  localparam int SECTOR_LOW = CAND_BITS;
  localparam int ID_LOW = CAND_BITS + 3;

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

  logic [9:0]  head_id;
  logic [2:0]  head_sector;
  logic [1:0]  head_kind;
  logic [63:0] head_payload;

  assign head_id = head[ID_LOW +: 10];
  assign head_sector = head[SECTOR_LOW +: 3];
  assign head_kind = head[CAND_BITS-1:CAND_BITS-2];
  assign head_payload = head[63:0];

  logic        frame_active_q;
  logic        early_frame_q;
  logic [3:0]  slot_q;

  // EVENT_ID a is later than b, within half the number range
  function automatic logic later_id(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] distance;
    distance = a - b;
    return (distance != 10'd0) && !distance[9];
  endfunction

  // Event slots
  logic [EVENT_SLOTS-1:0] slot_valid_q;
  logic [9:0]             slot_id_q [EVENT_SLOTS];
  logic [9:0]             slot_countdown_q [EVENT_SLOTS];
  logic [7:0]             slot_started_q [EVENT_SLOTS];
  logic [7:0]             slot_cut_q [EVENT_SLOTS];
  logic [7:0]             slot_latest_q [EVENT_SLOTS];
  logic [EVENT_SLOTS-1:0] slot_older_q [EVENT_SLOTS];

  // EVENT_IDs of the last events framed or dropped. Early frames and drops
  // go out of opening order, so a late start of any of them can still come.
  localparam int HISTORY = 8;
  logic [HISTORY-1:0]     framed_valid_q;
  logic [9:0]             framed_id_q [HISTORY];

  // First status word of each slot, per sector. A sector that aborts an event
  // and opens it again with the same EVENT_ID sends a second one, which is
  // ignored. Done marks a sector that will send no candidates of the event,
  // because its status says the event was discarded or a status of a later
  // event came first.
  logic [4:0]             slot_flags_q [EVENT_SLOTS][8];
  logic [7:0]             slot_seen_q [EVENT_SLOTS];
  logic [7:0]             slot_done_q [EVENT_SLOTS];
  logic [EVENT_SLOTS-1:0] cut_everywhere_q;

  // Next event, the first one opened of those held
  logic [EVENT_SLOTS-1:0] window_open;
  logic [EVENT_SLOTS-1:0] next_slot;
  logic                   next_valid;
  logic [9:0]             next_id;
  logic [9:0]             next_countdown;
  logic [7:0]             next_started;
  logic [7:0]             next_seen;
  logic                   next_window;

  always_comb begin
    next_id = '0;
    next_countdown = '0;
    next_started = '0;
    next_seen = '0;
    next_window = 1'b0;
    for (int k = 0; k < EVENT_SLOTS; k++) begin
      window_open[k] = slot_countdown_q[k] > WINDOW_END;
      next_slot[k] = slot_valid_q[k]
                   && (&(slot_older_q[k] | ~slot_valid_q | (EVENT_SLOTS'(1) << k)));
      if (next_slot[k]) begin
        next_id = next_id | slot_id_q[k];
        next_countdown = next_countdown | slot_countdown_q[k];
        next_started = next_started | slot_started_q[k];
        next_seen = next_seen | slot_seen_q[k];
        next_window = next_window | window_open[k];
      end
    end
    next_valid = |slot_valid_q;
  end

  assign current_valid = next_valid;
  assign current_id = next_id;
  assign silent = (next_valid && !next_window) ? ~next_started : 8'd0;

  // Following event, the second one opened of those held
  logic [EVENT_SLOTS-1:0] following_slot;
  logic [9:0]             second_id;
  logic [7:0]             second_started;
  logic                   second_window;

  always_comb begin
    second_id = '0;
    second_started = '0;
    second_window = 1'b0;
    for (int k = 0; k < EVENT_SLOTS; k++) begin
      following_slot[k] = slot_valid_q[k] && !next_slot[k]
                        && (&(slot_older_q[k] | ~slot_valid_q | next_slot | (EVENT_SLOTS'(1) << k)));
      if (following_slot[k]) begin
        second_id = second_id | slot_id_q[k];
        second_started = second_started | slot_started_q[k];
        second_window = second_window | window_open[k];
      end
    end
  end

  assign following_valid = following_slot != '0;
  assign following_id = second_id;
  assign following_silent = (following_valid && !second_window) ? ~second_started : 8'd0;

  // Starts, each sector's newest one waiting while it finds no slot
  logic [7:0]             hold_valid_q;
  logic [9:0]             hold_id_q [8];
  logic [9:0]             hold_wait_q [8];
  logic [8:0]             since_start_q [8];
  logic [7:0]             offer_valid;
  logic [9:0]             offer_id [8];
  logic [9:0]             offer_wait [8];
  logic [EVENT_SLOTS-1:0] match [8];
  logic [7:0]             matched;
  logic [7:0]             fresh;
  logic                   new_stale;
  logic [7:0]             joining;
  logic [7:0]             processed;
  logic                   new_any;
  logic [9:0]             new_id;
  logic [9:0]             new_wait;
  logic [EVENT_SLOTS-1:0] free_slot;
  logic [EVENT_SLOTS-1:0] replaceable;
  logic [EVENT_SLOTS-1:0] target;
  logic                   allocate;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      offer_valid[s] = start_valid[s] || hold_valid_q[s];
      offer_id[s] = start_valid[s] ? start_id[10*s +: 10] : hold_id_q[s];
      offer_wait[s] = start_valid[s] ? 10'd0 : hold_wait_q[s];
      for (int k = 0; k < EVENT_SLOTS; k++) begin
        match[s][k] = slot_valid_q[k] && (slot_id_q[k] == offer_id[s]);
      end
      matched[s] = |match[s];
      fresh[s] = offer_valid[s] && !matched[s];
    end

    // One new event a cycle, the lowest sector's
    new_any = 1'b0;
    new_id = '0;
    new_wait = '0;
    for (int s = 7; s >= 0; s--) begin
      if (fresh[s]) begin
        new_any = 1'b1;
        new_id = offer_id[s];
        new_wait = offer_wait[s];
      end
    end
    for (int s = 0; s < 8; s++) begin
      joining[s] = fresh[s] && (offer_id[s] == new_id);
    end

    // A late start of an event framed or dropped lately opens nothing. Only
    // the chosen EVENT_ID is looked up, and other starts wait a cycle, to
    // keep the compares with the history at eight.
    new_stale = 1'b0;
    for (int h = 0; h < HISTORY; h++) begin
      if (framed_valid_q[h] && new_id == framed_id_q[h]) begin
        new_stale = 1'b1;
      end
    end

    // A free slot first, else the newest event that every starter has cut
    // short, but never the oldest such event. Sectors keep the oldest and the
    // newest status of a run of cut events, and so does this choice.
    target = '0;
    for (int k = 0; k < EVENT_SLOTS; k++) begin
      free_slot[k] = !slot_valid_q[k];
      replaceable[k] = slot_valid_q[k] && (slot_countdown_q[k] <= SETTLED)
                     && ((slot_started_q[k] & ~slot_cut_q[k]) == 8'd0);
    end
    for (int k = 0; k < EVENT_SLOTS; k++) begin
      logic [EVENT_SLOTS-1:0] older_replaceable;
      logic [EVENT_SLOTS-1:0] newer_replaceable;
      for (int j = 0; j < EVENT_SLOTS; j++) begin
        older_replaceable[j] = replaceable[j] && (j != k) && slot_older_q[j][k];
        newer_replaceable[j] = replaceable[j] && (j != k) && slot_older_q[k][j];
      end
      if (replaceable[k] && (older_replaceable != '0) && (newer_replaceable == '0)) begin
        target = EVENT_SLOTS'(1) << k;
      end
    end
    for (int k = EVENT_SLOTS - 1; k >= 0; k--) begin
      if (free_slot[k]) begin
        target = EVENT_SLOTS'(1) << k;
      end
    end
    allocate = new_any && !new_stale && (target != '0);

    for (int s = 0; s < 8; s++) begin
      processed[s] = offer_valid[s] && (matched[s] || (joining[s] && (allocate || new_stale)));
    end
  end

  logic [9:0] new_countdown;

  assign new_countdown = (new_wait < DEADLINE_COUNT) ? DEADLINE_COUNT - new_wait : 10'd0;

  // Words by the EVENT_ID they carry. A status word comes after slot k's
  // event when its own event opened after k, or when it is held nowhere and
  // its EVENT_ID is later.
  logic [EVENT_SLOTS-1:0] head_match;
  logic [EVENT_SLOTS-1:0] head_after;
  logic                   head_event;
  logic                   head_named;
  logic                   status_arrived;
  logic                   status_done;

  always_comb begin
    for (int k = 0; k < EVENT_SLOTS; k++) begin
      head_match[k] = slot_valid_q[k] && (slot_id_q[k] == head_id);
    end
    for (int k = 0; k < EVENT_SLOTS; k++) begin
      head_after[k] = (head_match != '0) ? ((head_match & slot_older_q[k]) != '0)
                                         : later_id(head_id, slot_id_q[k]);
    end
  end

  assign head_event = head_valid && (head_kind != KIND_RESPONSE);
  assign head_named = head_event && ((head_match & next_slot) != '0);
  assign status_arrived = head_valid && (head_kind == KIND_STATUS);

  // A discarded event sends no candidates. RESET_DISCARD also marks the first
  // status after a core reset, of an event that may well be whole, so it
  // counts only with CANDIDATES at 0.
  assign status_done = (head_payload[39:35] == 5'd0) && (head_payload[48] || head_payload[52]);

  // Events cut short everywhere, the oldest first. Those with a status get an
  // early frame and the others are dropped.
  logic [EVENT_SLOTS-1:0] counted_any;
  logic [EVENT_SLOTS-1:0] early_ready;
  logic [EVENT_SLOTS-1:0] early_slot;
  logic [EVENT_SLOTS-1:0] drop_ready;
  logic [EVENT_SLOTS-1:0] drop_slot;

  always_comb begin
    for (int k = 0; k < EVENT_SLOTS; k++) begin
      counted_any[k] = (slot_started_q[k] & slot_seen_q[k]) != 8'd0;
    end
    early_ready = cut_everywhere_q & counted_any;
    drop_ready = cut_everywhere_q & ~counted_any;
    for (int k = 0; k < EVENT_SLOTS; k++) begin
      early_slot[k] = early_ready[k]
                    && (&(slot_older_q[k] | ~early_ready | (EVENT_SLOTS'(1) << k)));
      drop_slot[k] = drop_ready[k]
                   && (&(slot_older_q[k] | ~drop_ready | (EVENT_SLOTS'(1) << k)));
    end
  end

  // Deadlines of the slots behind the named one. A slot with p older slots
  // held is framed after their p frames, so the named frame starts at the
  // latest when that slot's countdown is down to 18 p, and an early frame,
  // which goes ahead of all of them, needs 18 cycles more. The compares are
  // registered with one cycle to spare. They are stale for a cycle after a
  // slot leaves, so the deadline compare is ignored then, and early frames
  // wait a cycle after a new slot, whose compare is not in yet.
  logic [2:0]             position [EVENT_SLOTS];
  logic [9:0]             frames_ahead [EVENT_SLOTS];
  logic [EVENT_SLOTS-1:0] behind_due;
  logic                   early_room;
  logic                   behind_due_q;
  logic                   early_room_q;
  logic                   slot_left_q;

  always_comb begin
    early_room = 1'b1;
    for (int k = 0; k < EVENT_SLOTS; k++) begin
      position[k] = '0;
      for (int j = 0; j < EVENT_SLOTS; j++) begin
        if (j != k && slot_valid_q[j] && slot_older_q[j][k]) begin
          position[k] = position[k] + 3'd1;
        end
      end
      frames_ahead[k] = 10'(FRAME_TURN) * {7'd0, position[k]};
      behind_due[k] = slot_valid_q[k] && (position[k] != 3'd0)
                    && (slot_countdown_q[k] <= frames_ahead[k] + 10'd2);
      if (slot_valid_q[k] && slot_countdown_q[k] <= frames_ahead[k] + 10'(FRAME_TURN + 4)) begin
        early_room = 1'b0;
      end
    end
  end

  // Frame start. A waiting response gets one cycle between two frames, so
  // that back-to-back frames cannot hold it for longer than one frame.
  logic response_turn_q;
  logic may_start;
  logic end_arrived;
  logic discard;
  logic start_on_end;
  logic start_on_full;
  logic start_on_deadline;
  logic start_named;
  logic start_early;
  logic start;
  logic deadline;
  logic named_due;
  logic full_ready;
  logic drop;
  logic [EVENT_SLOTS-1:0] closing;
  logic [EVENT_SLOTS-1:0] frame_slot;

  assign end_arrived = head_named && (head_kind == KIND_END);
  assign discard = end_arrived && ((next_started & next_seen) == 8'd0);
  assign may_start = !frame_active_q && next_valid && !(response_turn_q && response_fill[0]);
  assign deadline = (next_countdown == 10'd0) || (behind_due_q && !slot_left_q);

  // The merged stream comes in descending key order, so once the sorter is
  // full and no sector of the mask can still start or send its status, no
  // later candidate can enter the frame. The frame is then final, not LATE.
  assign full_ready = sorter_full && !next_window && ((next_started & ~next_seen) == 8'd0);

  assign named_due = end_arrived || full_ready || deadline;
  assign start_on_end = may_start && end_arrived && !discard;
  assign start_on_full = may_start && full_ready && !end_arrived;
  assign start_on_deadline = may_start && deadline && !end_arrived && !full_ready;
  assign start_named = start_on_end || start_on_full || start_on_deadline;
  assign start_early = may_start && (early_ready != '0) && early_room_q && !named_due;
  assign start = start_named || start_early;
  assign drop = (drop_ready != '0) && !start && !discard;
  assign frame_slot = named_due ? next_slot : early_slot;

  // One slot leaves a cycle, so that one EVENT_ID a cycle goes into the history
  always_comb begin
    if (start_named || discard) begin
      closing = next_slot;
    end else if (start_early) begin
      closing = early_slot;
    end else if (drop) begin
      closing = drop_slot;
    end else begin
      closing = '0;
    end
  end

  logic [9:0] closing_id;

  always_comb begin
    closing_id = '0;
    for (int k = 0; k < EVENT_SLOTS; k++) begin
      if (closing[k]) begin
        closing_id = closing_id | slot_id_q[k];
      end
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

  // Take the head word. Statuses are always taken, and candidates and end
  // words only for the named event. Candidates wait in the cycle of a named
  // frame start and in the next one, when the list moves to the frame buffer,
  // and go on during the rest of the frame.
  logic named_frame;
  logic take_candidate;

  assign named_frame = frame_active_q && !early_frame_q;
  assign sorter_load = named_frame && (slot_q == 4'd0);

  always_comb begin
    pop = 1'b0;
    take_candidate = 1'b0;
    if (spine_response) begin
      pop = response_room;
    end else if (status_arrived || (head_event && !head_named)) begin
      pop = 1'b1;
    end else if (head_named && head_kind == KIND_CANDIDATE) begin
      take_candidate = !sorter_load && !start_named;
      pop = take_candidate;
    end else if (end_arrived) begin
      pop = start_on_end || discard;
    end
  end

  // The sorter registers a candidate with its compare outcome at the edge
  // that takes it from the queue, and inserts it one edge later. The last one
  // is inserted at the edge that loads the header, so the first slot is read
  // from the head of the list and the others from the buffer.
  assign push = take_candidate;
  assign push_sector = head_sector;
  assign push_payload = head_payload;

  // The sorter compares the key of the head word with all its entries at
  // once. Two copies of that key follow the head of the queue, each feeding
  // half of the compares, to keep that load off the head register.
  logic [1:0][19:0] key_copy_q;

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      key_copy_q[copy] <= {head_next[63:47], ~head_next[SECTOR_LOW +: 3]};
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !push || key_copy_q == {2{head_payload[63:47], ~head_sector}});

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    push |-> next_valid && head_id == next_id);

  // The buffer is loaded only in the cycle after a named frame start, which
  // waits for the frame before to end
  assert property (@(posedge clk) disable iff (rst !== 1'b0) sorter_load |-> $past(start_named));

  assign push_keys = key_copy_q;

  // Event state
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid_q <= '0;
      cut_everywhere_q <= '0;
      behind_due_q <= 1'b0;
      early_room_q <= 1'b0;
      slot_left_q <= 1'b0;
      framed_valid_q <= '0;
      hold_valid_q <= '0;
      for (int s = 0; s < 8; s++) begin
        since_start_q[s] <= CUT_CYCLES;
      end
    end else begin
      for (int k = 0; k < EVENT_SLOTS; k++) begin
        if (allocate && target[k]) begin
          slot_valid_q[k] <= 1'b1;
        end else if (closing[k]) begin
          slot_valid_q[k] <= 1'b0;
        end
        // A cycle late, which keeps the wide compare off the start decision
        cut_everywhere_q[k] <= slot_valid_q[k] && !closing[k] && !(allocate && target[k])
                             && !window_open[k] && ((slot_started_q[k] & ~slot_done_q[k]) == 8'd0);
      end
      behind_due_q <= behind_due != '0;
      early_room_q <= early_room && !allocate;
      slot_left_q <= (closing != '0) || (allocate && (target & slot_valid_q) != '0);
      if (closing != '0) begin
        framed_valid_q <= {framed_valid_q[HISTORY-2:0], 1'b1};
      end

      for (int s = 0; s < 8; s++) begin
        hold_valid_q[s] <= offer_valid[s] && !processed[s];
        if (processed[s]) begin
          since_start_q[s] <= '0;
        end else if (since_start_q[s] < CUT_CYCLES) begin
          since_start_q[s] <= since_start_q[s] + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < EVENT_SLOTS; k++) begin
      if (allocate && target[k]) begin
        slot_id_q[k] <= new_id;
        slot_countdown_q[k] <= new_countdown;
        slot_started_q[k] <= joining;
        slot_cut_q[k] <= '0;
        slot_latest_q[k] <= joining;
        slot_seen_q[k] <= '0;
        slot_done_q[k] <= '0;
        for (int j = 0; j < EVENT_SLOTS; j++) begin
          if (j != k) begin
            slot_older_q[k][j] <= 1'b0;
            slot_older_q[j][k] <= 1'b1;
          end
        end
      end else begin
        if (slot_countdown_q[k] != 10'd0) begin
          slot_countdown_q[k] <= slot_countdown_q[k] - 10'd1;
        end
        for (int s = 0; s < 8; s++) begin
          if (processed[s]) begin
            if (slot_latest_q[k][s] && since_start_q[s] < CUT_CYCLES) begin
              slot_cut_q[k][s] <= 1'b1;
            end
            slot_latest_q[k][s] <= match[s][k];
            if (match[s][k] && window_open[k]) begin
              slot_started_q[k][s] <= 1'b1;
            end
          end
        end
        if (status_arrived && !slot_seen_q[k][head_sector]) begin
          if (head_match[k]) begin
            slot_seen_q[k][head_sector] <= 1'b1;
            slot_done_q[k][head_sector] <= status_done;
            slot_flags_q[k][head_sector] <= head_payload[52:48];
          end else if (head_after[k]) begin
            slot_done_q[k][head_sector] <= 1'b1;
          end
        end
      end
    end
    if (closing != '0) begin
      for (int h = HISTORY - 1; h > 0; h--) begin
        framed_id_q[h] <= framed_id_q[h-1];
      end
      framed_id_q[0] <= closing_id;
    end

    for (int s = 0; s < 8; s++) begin
      hold_id_q[s] <= offer_id[s];
      hold_wait_q[s] <= (offer_wait[s] < DEADLINE_COUNT) ? offer_wait[s] + 10'd1 : offer_wait[s];
    end
  end

  // Slot checks
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(next_slot));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(following_slot));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    following_valid |-> next_valid && following_id != next_id);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(closing));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (cut_everywhere_q & ~slot_valid_q) == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (closing & ~slot_valid_q) == '0);

  // An early frame never pushes a slot past its own deadline
  for (genvar k = 0; k < EVENT_SLOTS; k++) begin : g_early_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      start_early && slot_valid_q[k]
      |-> slot_countdown_q[k] > frames_ahead[k] + 10'(FRAME_TURN + 2));
  end

  // An early frame leaves the sorter alone, so it must not hold candidates
  // of the event that the frame takes away
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    start_early && (early_slot & next_slot) != '0 |-> sorter_empty);

  for (genvar k = 0; k < EVENT_SLOTS; k++) begin : g_slot_check
    for (genvar j = k + 1; j < EVENT_SLOTS; j++) begin : g_pair
      assert property (@(posedge clk) disable iff (rst !== 1'b0)
        slot_valid_q[k] && slot_valid_q[j] |-> slot_id_q[k] != slot_id_q[j]);
    end
  end

  // Header of the next frame. A sector counts only when it is in the start
  // mask and its status came.
  logic [63:0] header;
  logic [9:0]  frame_id;
  logic [7:0]  counted;
  logic [4:0]  frame_flags [8];

  always_comb begin
    frame_id = '0;
    counted = '0;
    for (int s = 0; s < 8; s++) begin
      frame_flags[s] = '0;
    end
    for (int k = 0; k < EVENT_SLOTS; k++) begin
      if (frame_slot[k]) begin
        frame_id = frame_id | slot_id_q[k];
        counted = counted | (slot_started_q[k] & slot_seen_q[k]);
        for (int s = 0; s < 8; s++) begin
          frame_flags[s] = frame_flags[s] | slot_flags_q[k][s];
        end
      end
    end

    header = '0;
    header[63:54] = frame_id;
    header[49] = counted != 8'hFF;
    header[48] = start_on_deadline;
    for (int s = 0; s < 8; s++) begin
      header[6*s +: 5] = counted[s] ? frame_flags[s] : 5'd0;
      header[6*s + 5] = !counted[s];
    end
  end

  // Output sequence
  logic                out_valid_q;
  logic [OUT_BITS-1:0] out_data_q;

  assign response_pop = !start && !frame_active_q && response_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      frame_active_q <= 1'b0;
      early_frame_q <= 1'b0;
      slot_q <= '0;
      response_turn_q <= 1'b0;
    end else begin
      out_valid_q <= start || frame_active_q || response_valid;
      response_turn_q <= frame_active_q && (slot_q == 4'd15);
      if (start) begin
        frame_active_q <= 1'b1;
        early_frame_q <= start_early;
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
      if (sorter_load && sorter_head_valid) begin
        out_data_q <= {OUT_CANDIDATE, sorter_head_payload};
      end else if (named_frame && buffer_valid) begin
        out_data_q <= {OUT_CANDIDATE, buffer_payload};
      end else begin
        out_data_q <= {OUT_EMPTY, 64'd0};
      end
    end else begin
      out_data_q <= {OUT_RESPONSE, response_head, 32'd0};
    end
  end

  assign frame_started = start;
  assign frame_late = start_on_deadline;
  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign empty = queue_empty && !frame_active_q && !response_valid && !out_valid_q
               && (slot_valid_q == '0) && (hold_valid_q == '0) && sorter_empty;

endmodule
