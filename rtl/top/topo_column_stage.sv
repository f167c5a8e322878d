// One column of the result spine. It merges the candidate ports of its north
// and south sectors with the stream from the column to the west and passes one
// word a cycle east, for the event that the formatter frames next, which it
// names by EVENT_ID. Responses go first, then status words of that event. A
// candidate goes only when every input shows a candidate or has ended the
// event, and then the largest key wins, so the merged stream stays sorted.
// Words are told apart by EVENT_ID: status and end words carry it, and a
// candidate belongs to the status word before it on its input. An input has
// ended the event when it shows its end word or a word of a later event, or
// when every sector it carries is silent for the event (no start within the
// mask window). Words of earlier events, and words of the event from a silent
// sector, are dropped, but once the merged end word has gone every word of
// another event waits. Once every input has ended, one merged end word goes
// on. Stream words carry the sector number above the port word, except the
// merged end word, which carries 0.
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
  input  logic [CAND_BITS+2:0]  west_data,
  output logic                  west_ready,

  input  logic                  current_valid,
  input  logic [9:0]            current_id,
  input  logic [7:0]            silent,

  output logic                  out_valid,
  output logic [CAND_BITS+2:0]  out_data,
  input  logic                  out_ready,

  output logic                  empty
);

  localparam int WORD_BITS = CAND_BITS + 3;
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
  logic [CAND_BITS-1:0] north_head;
  logic [CAND_BITS-1:0] south_head;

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
    .head_data(north_head),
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
    .head_data(south_head),
    .head_next(),
    .pop(pop[SOUTH]),
    .empty(input_empty[SOUTH])
  );

  assign head[NORTH] = {NORTH_SECTOR, north_head};
  assign head[SOUTH] = {SOUTH_SECTOR, south_head};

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

  // EVENT_ID of the candidates on each input, from the status word before them
  logic [9:0] list_id_q [3];
  logic [2:0] list_known_q;

  // The merged end word of the current event has gone east
  logic       sent_end_q;
  logic [9:0] sent_id_q;
  logic       finished;

  assign finished = sent_end_q && (sent_id_q == current_id);

  // Classify the heads against the current event
  logic [2:0] is_response;
  logic [2:0] is_status;
  logic [2:0] is_candidate;
  logic [2:0] is_end;
  logic [2:0] is_stale;
  logic [2:0] has_ended;
  logic [2:0] input_silent;

  // Silent stays low until the mask window has closed, so an input never
  // ends early on a sector that may still start
  assign input_silent[NORTH] = silent[COLUMN];
  assign input_silent[SOUTH] = silent[COLUMN + 4];
  assign input_silent[WEST] = &(silent | ~WEST_SECTORS);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [1:0] kind;
      logic [2:0] sector;
      logic       event_word;
      logic       marked;
      logic [9:0] word_id;
      logic       known;
      logic       later;
      logic       current;
      logic       silent_word;
      kind = head[i][CAND_BITS-1:CAND_BITS-2];
      sector = head[i][WORD_BITS-1:WORD_BITS-3];
      event_word = head_valid[i] && (kind != KIND_RESPONSE);
      marked = (kind == KIND_STATUS) || (kind == KIND_END);
      word_id = marked ? head[i][63:54] : list_id_q[i];
      known = marked || list_known_q[i];
      // Once the merged end word has gone, a word of another event waits for
      // the formatter to name its event
      later = event_word && current_valid && known && (word_id != current_id)
            && (finished || later_id(word_id, current_id));
      current = event_word && current_valid && known && (word_id == current_id) && !finished;
      // Merged end words from the west read sector 0, so they must survive a
      // silent sector 0
      silent_word = silent[sector] && !(i == WEST && kind == KIND_END);
      is_response[i] = head_valid[i] && (kind == KIND_RESPONSE);
      is_status[i] = current && !silent_word && (kind == KIND_STATUS);
      is_candidate[i] = current && !silent_word && (kind == KIND_CANDIDATE);
      is_end[i] = current && !silent_word && (kind == KIND_END);
      is_stale[i] = event_word && !later && !(current && !silent_word);
      has_ended[i] = is_end[i] || later || input_silent[i];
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
      key[i] = {head[i][63:47], ~head[i][WORD_BITS-1:WORD_BITS-3]};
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

  // Choose this cycle's word
  logic                 advance;
  logic                 all_ended;
  logic                 send_response;
  logic                 send_status;
  logic                 send_candidate;
  logic                 send_end;
  logic [2:0]           pick;
  logic [WORD_BITS-1:0] picked_word;

  assign advance = !out_valid || out_ready;
  assign all_ended = &has_ended;

  assign send_response = |is_response;
  assign send_status = !send_response && (|is_status);
  assign send_candidate = !send_response && !send_status
                        && (&(is_candidate | has_ended)) && (|is_candidate);
  assign send_end = !send_response && !send_status && all_ended
                  && current_valid && !finished;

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

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      pop[i] = is_stale[i];
      if (advance && (send_response || send_status || send_candidate) && pick[i]) begin
        pop[i] = 1'b1;
      end
      if (advance && send_end && is_end[i]) begin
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
      sent_end_q <= 1'b0;
      list_known_q <= '0;
      last_response_q <= 2'd2;
    end else begin
      if (advance) begin
        out_valid_q <= send_response || send_status || send_candidate || send_end;
      end
      if (advance && send_end) begin
        sent_end_q <= 1'b1;
      end
      for (int i = 0; i < 3; i++) begin
        if (pop[i] && head[i][CAND_BITS-1:CAND_BITS-2] == KIND_STATUS) begin
          list_known_q[i] <= 1'b1;
        end
      end
      if (advance && send_response) begin
        last_response_q <= response_pick[WEST] ? 2'd2 : (response_pick[SOUTH] ? 2'd1 : 2'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && send_end) begin
      sent_id_q <= current_id;
    end
    for (int i = 0; i < 3; i++) begin
      if (pop[i] && head[i][CAND_BITS-1:CAND_BITS-2] == KIND_STATUS) begin
        list_id_q[i] <= head[i][63:54];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (send_end) begin
        out_data_q <= {3'd0, KIND_END, current_id[0], current_id, 54'd0};
      end else begin
        out_data_q <= picked_word;
      end
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign empty = (&input_empty) && !out_valid_q;

endmodule
