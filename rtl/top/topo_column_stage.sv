// One column of the result spine. It merges the candidate ports of its north
// and south sectors with the stream from the column to the west and passes one
// word a cycle east. Responses go first and status words of any event next,
// while candidates move only for the target event, the largest key first once
// every input shows one of that event or has ended it. The target is the event
// that the formatter names, or the one after it once the named event's merged
// end word has gone, so the next event flows without waiting for the frame.
// Sector end words are taken at once and only recorded, and one merged end
// word goes on when every input has ended the target. The candidates of an
// event that a sector aborted and opened again under the same EVENT_ID are
// dropped, since the first copy has ended it.
module topo_column_stage
  import topo_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  north_valid,
  input  logic [CAND_BITS-1:0]  north_data,
  output logic                  north_ready,
  input  logic                  south_valid,
  input  logic [CAND_BITS-1:0]  south_data,
  output logic                  south_ready,

  input  logic                  west_valid,
  input  logic [CAND_BITS+12:0] west_data,
  output logic                  west_ready,

  input  logic                  current_valid,
  input  logic [9:0]            current_id,
  input  logic [7:0]            silent,
  input  logic                  following_valid,
  input  logic [9:0]            following_id,
  input  logic [7:0]            following_silent,

  output logic                  out_valid,
  output logic [CAND_BITS+12:0] out_data,
  input  logic                  out_ready,

  output logic                  empty
);

  // Stream word: EVENT_ID, sector, port word
  localparam int WORD_BITS = CAND_BITS + 13;
  localparam int SECTOR_LOW = CAND_BITS;
  localparam int ID_LOW = CAND_BITS + 3;
  localparam int NORTH = 0;
  localparam int SOUTH = 1;
  localparam int WEST = 2;
  localparam bit HAS_WEST = (COLUMN > 0);
  localparam logic [2:0] NORTH_SECTOR = 3'(COLUMN);
  localparam logic [2:0] SOUTH_SECTOR = 3'(COLUMN + 4);
  localparam logic [3:0] WEST_ROW = 4'((1 << COLUMN) - 1);
  localparam logic [7:0] WEST_SECTORS = {WEST_ROW, WEST_ROW};

  logic [2:0]           head_valid;
  logic [WORD_BITS-1:0] head [3];
  logic [2:0]           pop;
  logic [2:0]           input_empty;
  logic [CAND_BITS-1:0] port_head [2];

  // Input queues
  topo_spine_queue #(
    .WIDTH(CAND_BITS),
    .DEPTH(3),
    .PIN_REGISTER(1'b1)
  ) u_north_queue (
    .clk(clk),
    .rst(rst),
    .in_valid(north_valid),
    .in_data(north_data),
    .in_ready(north_ready),
    .head_valid(head_valid[NORTH]),
    .head_data(port_head[NORTH]),
    .head_next(),
    .pop(pop[NORTH]),
    .empty(input_empty[NORTH])
  );

  topo_spine_queue #(
    .WIDTH(CAND_BITS),
    .DEPTH(3),
    .PIN_REGISTER(1'b1)
  ) u_south_queue (
    .clk(clk),
    .rst(rst),
    .in_valid(south_valid),
    .in_data(south_data),
    .in_ready(south_ready),
    .head_valid(head_valid[SOUTH]),
    .head_data(port_head[SOUTH]),
    .head_next(),
    .pop(pop[SOUTH]),
    .empty(input_empty[SOUTH])
  );

  if (HAS_WEST) begin : g_west
    topo_spine_queue #(
      .WIDTH(WORD_BITS),
      .DEPTH(2),
      .PIN_REGISTER(1'b0)
    ) u_west_queue (
      .clk(clk),
      .rst(rst),
      .in_valid(west_valid),
      .in_data(west_data),
      .in_ready(west_ready),
      .head_valid(head_valid[WEST]),
      .head_data(head[WEST]),
      .head_next(),
      .pop(pop[WEST]),
      .empty(input_empty[WEST])
    );
  end else begin : g_no_west
    assign west_ready = 1'b0;
    assign head_valid[WEST] = 1'b0;
    assign head[WEST] = '0;
    assign input_empty[WEST] = 1'b1;
  end

  // EVENT_ID a is later than b, within half the number range
  function automatic logic later_id(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] distance;
    distance = a - b;
    return (distance != 10'd0) && !distance[9];
  endfunction

  // Last status or end word taken from each sector input. A candidate belongs
  // to the status word before it, which is always the last one taken.
  logic [9:0] last_id_q [2];
  logic [1:0] last_known_q;
  logic [1:0] last_end_q;

  // The last status taken came right after the end word of its own event
  logic [1:0] reopened_q;

  for (genvar i = 0; i < 2; i++) begin : g_port_word
    logic [1:0] kind;
    logic [9:0] word_id;
    assign kind = port_head[i][CAND_BITS-1:CAND_BITS-2];
    assign word_id = (kind == KIND_CANDIDATE) ? last_id_q[i] : port_head[i][63:54];
    assign head[i] = {word_id, (i == NORTH) ? NORTH_SECTOR : SOUTH_SECTOR, port_head[i]};
  end

  // Last merged end word taken from the west
  logic [9:0] west_end_id_q;
  logic       west_end_known_q;

  // The records are forgotten when the last event held goes. EVENT_IDs may
  // start again anywhere after that (a restarted run), and an old record
  // could then read as later than the next event and end it at once. Words
  // of a framed event can still come in after that, so while no event is
  // held an end word is recorded only behind the status of its own event,
  // and a merged end word from the west, which is always old then, never.
  logic       held_q;
  logic       forget;
  logic [2:0] record;

  assign forget = held_q && !current_valid;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      record[i] = pop[i] && (is_status[i] || (is_end[i]
                  && (current_valid || (last_known_q[i] && !last_end_q[i]
                                        && last_id_q[i] == port_head[i][63:54]))));
    end
    record[WEST] = pop[WEST] && is_end[WEST] && current_valid;
  end

  // Last two merged end words sent east
  logic [1:0] sent_valid_q;
  logic [9:0] sent_id_q [2];
  logic       named_sent;
  logic       following_sent;

  assign named_sent = (sent_valid_q[0] && sent_id_q[0] == current_id)
                    || (sent_valid_q[1] && sent_id_q[1] == current_id);
  assign following_sent = (sent_valid_q[0] && sent_id_q[0] == following_id)
                        || (sent_valid_q[1] && sent_id_q[1] == following_id);

  // Target event, registered to keep the choice off the merge path. It lags
  // the sent list by a cycle, so the end word just sent still marks it
  // finished in that cycle. With nothing left to send there is no target,
  // and the EVENT_ID kept is that of the last event sent, so that candidates
  // of later events wait and those of the events sent are dropped.
  logic       target_valid_q;
  logic [9:0] target_id_q;
  logic [7:0] target_silent_q;
  logic       finished;

  always_ff @(posedge clk) begin
    if (rst) begin
      target_valid_q <= 1'b0;
      target_silent_q <= '0;
    end else if (current_valid && !named_sent) begin
      target_valid_q <= 1'b1;
      target_silent_q <= silent;
    end else if (current_valid && following_valid && !following_sent) begin
      target_valid_q <= 1'b1;
      target_silent_q <= following_silent;
    end else begin
      target_valid_q <= 1'b0;
      target_silent_q <= '0;
    end
  end

  logic [9:0] next_target_id;

  assign next_target_id = (named_sent && following_valid) ? following_id : current_id;

  always_ff @(posedge clk) begin
    target_id_q <= next_target_id;
  end

  assign finished = sent_valid_q[0] && (sent_id_q[0] == target_id_q);

  // The target before this one. Sectors need not send EVENT_IDs in rising
  // order, and the formatter may frame an event while its words are still on
  // the way, so words of the event left behind must not count as later. They
  // would end the new target before its own words arrive.
  logic       previous_valid_q;
  logic [9:0] previous_id_q;

  always_ff @(posedge clk) begin
    if (rst || !current_valid) begin
      previous_valid_q <= 1'b0;
    end else if (next_target_id != target_id_q) begin
      previous_valid_q <= held_q;
    end
  end

  always_ff @(posedge clk) begin
    if (next_target_id != target_id_q) begin
      previous_id_q <= target_id_q;
    end
  end

  // Word of an event after the target
  function automatic logic after_target(input logic [9:0] id);
    return later_id(id, target_id_q) && !(previous_valid_q && id == previous_id_q);
  endfunction

  // Classify the heads against the target event
  logic [2:0] is_response;
  logic [2:0] is_status;
  logic [2:0] is_candidate;
  logic [2:0] is_end;
  logic [2:0] is_dropped;
  logic [2:0] has_ended;
  logic [2:0] input_silent;
  logic [2:0] recorded_end;
  logic [2:0] candidate_known;
  logic [2:0] copy;
  logic [2:0] named_candidate;

  // An input that has ended the target stays ended, even if a word with an
  // older EVENT_ID is taken from it after that
  logic [2:0] ended_q;
  logic [9:0] ended_id_q;
  logic [2:0] still_ended;

  assign still_ended = (ended_id_q == target_id_q) ? ended_q : 3'd0;

  // West words carry their own EVENT_ID, and copies never reach the west input
  assign candidate_known = {1'b1, last_known_q};
  assign copy = {1'b0, reopened_q};

  // Silent stays low until the mask window has closed, so an input never
  // ends early on a sector that may still start
  assign input_silent[NORTH] = target_silent_q[COLUMN];
  assign input_silent[SOUTH] = target_silent_q[COLUMN + 4];
  assign input_silent[WEST] = &(target_silent_q | ~WEST_SECTORS);

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      recorded_end[i] = last_known_q[i]
                      && (((last_end_q[i] || reopened_q[i]) && last_id_q[i] == target_id_q)
                          || after_target(last_id_q[i]));
    end
    recorded_end[WEST] = west_end_known_q
                       && (west_end_id_q == target_id_q || after_target(west_end_id_q));
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [1:0] kind;
      logic [2:0] sector;
      logic [9:0] word_id;
      logic       known;
      logic       named;
      logic       later;
      logic       ending_word;
      kind = head[i][CAND_BITS-1:CAND_BITS-2];
      sector = head[i][SECTOR_LOW +: 3];
      word_id = head[i][ID_LOW +: 10];
      known = candidate_known[i];
      named = target_valid_q && (word_id == target_id_q);
      later = held_q && after_target(word_id);
      // Status words on the west stream end nothing, the merged end word does
      ending_word = (i == WEST) ? (kind == KIND_CANDIDATE || kind == KIND_END)
                                : (kind != KIND_RESPONSE);
      is_response[i] = head_valid[i] && (kind == KIND_RESPONSE);
      is_status[i] = head_valid[i] && (kind == KIND_STATUS);
      is_end[i] = head_valid[i] && (kind == KIND_END);
      named_candidate[i] = head_valid[i] && (kind == KIND_CANDIDATE) && known && named;
      is_candidate[i] = named_candidate[i] && !target_silent_q[sector] && !finished && !copy[i];
      // Candidates of a later event wait for it to become the target
      is_dropped[i] = head_valid[i] && (kind == KIND_CANDIDATE) && !is_candidate[i]
                    && (copy[i] || !(known && later));
      has_ended[i] = still_ended[i] || recorded_end[i] || (is_end[i] && named)
                   || (head_valid[i] && ending_word && later) || input_silent[i];
    end
    if (!HAS_WEST) begin
      has_ended[WEST] = 1'b1;
    end
  end

  // Key compare as a tree of (greater, equal) pairs. The plain operator was
  // built as a ripple through all 20 bits, which left no room for the pops.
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

  // Largest key among the candidates shown
  logic [19:0] key [3];
  logic        south_over_north;
  logic        west_over_north;
  logic        west_over_south;
  logic [2:0]  wins;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      key[i] = {head[i][63:47], ~head[i][SECTOR_LOW +: 3]};
    end
    south_over_north = at_least(key[SOUTH], key[NORTH]);
    west_over_north = at_least(key[WEST], key[NORTH]);
    west_over_south = at_least(key[WEST], key[SOUTH]);

    wins[NORTH] = is_candidate[NORTH]
                && (!is_candidate[SOUTH] || !south_over_north)
                && (!is_candidate[WEST] || !west_over_north);
    wins[SOUTH] = is_candidate[SOUTH]
                && (!is_candidate[NORTH] || south_over_north)
                && (!is_candidate[WEST] || !west_over_south);
    wins[WEST] = is_candidate[WEST]
               && (!is_candidate[NORTH] || west_over_north)
               && (!is_candidate[SOUTH] || west_over_south);
  end

  // Round robin among responses
  logic [1:0] last_response_q;
  logic [2:0] response_pick;

  always_comb begin
    response_pick = '0;
    case (last_response_q)
      2'd0: begin
        if (is_response[SOUTH]) begin
          response_pick[SOUTH] = 1'b1;
        end else if (is_response[WEST]) begin
          response_pick[WEST] = 1'b1;
        end else if (is_response[NORTH]) begin
          response_pick[NORTH] = 1'b1;
        end
      end
      2'd1: begin
        if (is_response[WEST]) begin
          response_pick[WEST] = 1'b1;
        end else if (is_response[NORTH]) begin
          response_pick[NORTH] = 1'b1;
        end else if (is_response[SOUTH]) begin
          response_pick[SOUTH] = 1'b1;
        end
      end
      default: begin
        if (is_response[NORTH]) begin
          response_pick[NORTH] = 1'b1;
        end else if (is_response[SOUTH]) begin
          response_pick[SOUTH] = 1'b1;
        end else if (is_response[WEST]) begin
          response_pick[WEST] = 1'b1;
        end
      end
    endcase
  end

  // Status words in fixed order
  logic [2:0] status_pick;

  always_comb begin
    status_pick = '0;
    if (is_status[NORTH]) begin
      status_pick[NORTH] = 1'b1;
    end else if (is_status[SOUTH]) begin
      status_pick[SOUTH] = 1'b1;
    end else if (is_status[WEST]) begin
      status_pick[WEST] = 1'b1;
    end
  end

  // Choose this cycle's word. A run of status words of later events could
  // hold the merge past its deadline, so a candidate or merged end word that
  // is ready takes every second cycle from them.
  logic                 advance;
  logic                 all_ended;
  logic                 candidate_ready;
  logic                 end_ready;
  logic                 status_sent_q;
  logic                 send_response;
  logic                 send_status;
  logic                 send_candidate;
  logic                 send_end;
  logic [2:0]           pick;
  logic [WORD_BITS-1:0] picked_word;

  assign advance = !out_valid || out_ready;
  assign all_ended = &has_ended;
  assign candidate_ready = (&(is_candidate | has_ended)) && (|is_candidate);
  assign end_ready = all_ended && target_valid_q && !finished;

  assign send_response = |is_response;
  assign send_status = !send_response && (|is_status)
                     && !((candidate_ready || end_ready) && status_sent_q);
  assign send_candidate = !send_response && !send_status && candidate_ready;
  assign send_end = !send_response && !send_status && end_ready;

  always_comb begin
    if (send_response) begin
      pick = response_pick;
    end else if (send_status) begin
      pick = status_pick;
    end else begin
      pick = wins;
    end
  end

  always_comb begin
    picked_word = '0;
    for (int i = 0; i < 3; i++) begin
      if (pick[i]) begin
        picked_word = picked_word | head[i];
      end
    end
  end

  // End words and dropped candidates are taken whatever goes east
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      pop[i] = is_end[i] || is_dropped[i];
      if (advance && (send_response || send_status || send_candidate) && pick[i]) begin
        pop[i] = 1'b1;
      end
    end
  end

  // Output register
  logic                 out_valid_q;
  logic [WORD_BITS-1:0] out_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      status_sent_q <= 1'b0;
      sent_valid_q <= '0;
      last_known_q <= '0;
      reopened_q <= '0;
      west_end_known_q <= 1'b0;
      held_q <= 1'b0;
      ended_q <= '0;
      last_response_q <= 2'd2;
    end else begin
      held_q <= current_valid;
      ended_q <= target_valid_q ? has_ended : 3'd0;
      if (advance) begin
        out_valid_q <= send_response || send_status || send_candidate || send_end;
        status_sent_q <= send_status;
      end
      if (!current_valid) begin
        sent_valid_q <= '0;
      end else if (advance && send_end) begin
        sent_valid_q <= {sent_valid_q[0], 1'b1};
      end
      for (int i = 0; i < 2; i++) begin
        if (record[i]) begin
          last_known_q[i] <= 1'b1;
          reopened_q[i] <= is_status[i] && last_known_q[i] && last_end_q[i]
                         && (last_id_q[i] == port_head[i][63:54]);
        end else if (forget) begin
          last_known_q[i] <= 1'b0;
        end
      end
      if (record[WEST]) begin
        west_end_known_q <= 1'b1;
      end else if (!current_valid) begin
        west_end_known_q <= 1'b0;
      end
      if (advance && send_response) begin
        last_response_q <= response_pick[WEST] ? 2'd2 : (response_pick[SOUTH] ? 2'd1 : 2'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    ended_id_q <= target_id_q;
    if (advance && send_end) begin
      sent_id_q[1] <= sent_id_q[0];
      sent_id_q[0] <= target_id_q;
    end
    for (int i = 0; i < 2; i++) begin
      if (record[i]) begin
        last_id_q[i] <= port_head[i][63:54];
        last_end_q[i] <= is_end[i];
      end
    end
    if (record[WEST]) begin
      west_end_id_q <= head[WEST][ID_LOW +: 10];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (send_end) begin
        out_data_q <= {target_id_q, 3'd0, KIND_END, target_id_q[0], target_id_q, 54'd0};
      end else begin
        out_data_q <= picked_word;
      end
    end
  end

  // Merge checks
  for (genvar i = 0; i < 2; i++) begin : g_port_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      head_valid[i] && port_head[i][CAND_BITS-1:CAND_BITS-2] == KIND_CANDIDATE && last_known_q[i]
      |-> !last_end_q[i]);
  end

  // The older of the two sent end words is never the target again
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    target_valid_q |-> !(sent_valid_q[1] && sent_id_q[1] == target_id_q));

  // A candidate of the target on an input that has ended it, such as one
  // of a reopened copy, is dropped and never merged
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (is_candidate & has_ended) == 3'd0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (named_candidate & has_ended & ~is_dropped) == 3'd0);

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign empty = (&input_empty) && !out_valid_q;

endmodule
