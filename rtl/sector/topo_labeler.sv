// Run labeler. Chunks of a row pass two stages: the first sums the cells and
// the joined records of the row above per segment (a segment is a run of
// columns occupied in either row, and the joins are picked while the chunk is
// still in the gearbox register), the second carries the open
// segment across chunks, gives each closing segment its label (inherited,
// or newly allocated in raster order), issues unions and writes the record
// and label lines. The lines shift one chunk per step, so the row above is
// always at their head; records that end a chain leave through a flush window
// behind the head, where the two bank pipelines pick them.
module topo_labeler
  import topo_chain_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      event_open,
  input  logic                      open_parity,
  input  logic                      open_waiting,
  input  logic                      abort,
  input  logic                      event_sequence,
  input  logic                      event_parity,

  input  logic                      chunk_valid,
  output logic                      chunk_take,
  input  pair_base_t                chunk_pair [CHUNK_PAIRS],
  input  logic [CHUNK_CELLS-1:0]    chunk_member,
  input  logic [4:0]                chunk_row,
  input  logic [3:0]                chunk_number,
  input  logic                      chunk_row_last,
  output logic                      boundary_stall,

  output logic [CHUNK_PAIRS-1:0]    union_valid,
  output logic [6:0]                union_first [CHUNK_PAIRS],
  output logic [6:0]                union_second [CHUNK_PAIRS],
  output logic                      union_parity,
  input  logic [4:0]                union_space,

  output logic [1:0]                flush_valid,
  output logic [6:0]                flush_label [2],
  output logic [1:0]                flush_parity,
  output chain_t                    flush_record [2],
  input  logic [1:0]                flush_take,

  input  rewrite_t                  rewrite_in,

  output logic [7:0]                label_count [2],
  output logic [1:0]                label_overflow,
  output logic [3:0]                flush_drops [2],
  output logic                      drain_busy,
  output logic                      drain_hold,
  output logic                      drain_wait,
  output logic [1:0]                flush_pending,
  output logic [1:0]                drop_pending
);

  localparam int W = CHUNK_CELLS;
  localparam int S = CHUNK_PAIRS;
  localparam int NP = LINE_PAIRS;
  localparam int NC = LINE_CELLS;
  localparam int NF = FLUSH_SLOTS;

  // The joins a step ahead read the slots behind the head, which the second
  // stage never writes while a row has at least four chunks.
  if (ROW_CHUNKS < 4) begin : g_short_row
    $error("topo_labeler: a row needs at least four chunks");
  end

  localparam logic [1:0] OWNER_NONE = 2'd0;
  localparam logic [1:0] OWNER_CHUNK = 2'd1;
  localparam logic [1:0] OWNER_PREVIOUS = 2'd2;
  localparam logic [1:0] OWNER_OLDER = 2'd3;

  typedef struct packed {
    logic       valid;
    logic       parity;
    logic [6:0] label;
  } tag_t;

  // A record in the line takes its label from the label line, which always
  // holds the same label for the pair of a valid record.
  typedef struct packed {
    logic        valid;
    logic        flush;
    logic [1:0]  owner;
    logic        tag;
    chain_t      record;
  } line_slot_t;

  function automatic line_slot_t line_part(slot_t slot);
    return '{valid: slot.valid, flush: slot.flush, owner: slot.owner, tag: slot.tag, record: slot.record};
  endfunction

  // lines and flush window
  logic [NC-1:0] member_line;
  tag_t          label_line [NP];
  line_slot_t    slot_line [NP];
  slot_t         window [NF];

  // Cell sums of one pair, at most two cells, held only as wide as they get
  typedef struct packed {
    logic [10:0] energy;
    logic [1:0]  count;
    logic [16:0] sum_x;
    logic [15:0] sum_y;
    logic [22:0] sum_xx;
    logic [20:0] sum_yy;
    logic [9:0]  seed;
    logic [10:0] core;
    logic [4:0]  row_min;
    logic [4:0]  row_max;
    logic [5:0]  col_min;
    logic [5:0]  col_max;
  } pair_sum_t;

  function automatic pair_sum_t pair_narrow(chain_t a);
    return '{energy: 11'(a.energy), count: 2'(a.count), sum_x: 17'(a.sum_x), sum_y: 16'(a.sum_y),
             sum_xx: 23'(a.sum_xx), sum_yy: 21'(a.sum_yy), seed: a.seed, core: 11'(a.core),
             row_min: a.row_min, row_max: a.row_max, col_min: a.col_min, col_max: a.col_max};
  endfunction

  function automatic chain_t pair_wide(pair_sum_t a);
    chain_t result;
    result.energy = 17'(a.energy);
    result.count = 8'(a.count);
    result.sum_x = 23'(a.sum_x);
    result.sum_y = 22'(a.sum_y);
    result.sum_xx = 29'(a.sum_xx);
    result.sum_yy = 27'(a.sum_yy);
    result.seed = a.seed;
    result.core = 17'(a.core);
    result.row_min = a.row_min;
    result.row_max = a.row_max;
    result.col_min = a.col_min;
    result.col_max = a.col_max;
    return result;
  endfunction

  // first stage
  logic          p1_virtual;
  logic          p1_first;
  logic          p1_last;
  logic          p1_boundary;
  logic          p1_sequence;
  logic          p1_parity;
  logic [W-1:0]  p1_current;
  pair_sum_t     p1_sum [S];

  // second stage
  logic          p2_virtual;
  logic          p2_first;
  logic          p2_last;
  logic          p2_sequence;
  logic          p2_parity;
  chain_t        p2_range [S];
  chain_t        p2_first_range;
  logic [S-1:0]  p2_link;
  logic [S-1:0]  p2_occupied;
  logic [S-1:0]  p2_current;
  logic [S-1:0]  p2_item;
  logic          p2_occupied_first;
  logic          p2_occupied_last;
  tag_t          p2_label [S];

  // open segment carried between chunks
  logic          carry_open;
  chain_t        carry_record;
  tag_t          carry_label;
  logic          carry_current;
  logic          carry_nonempty;
  logic [1:0]    carry_owner_state;
  logic [1:0]    carry_owner;
  logic [6:0]    carry_length;
  logic          carry_sequence;

  // an abort discards whatever belongs to the open event
  logic          kill_p2;
  logic          kill_p1_next;
  logic          kill_p2_next;
  logic          kill_carry;

  logic [7:0]    allocated [2];
  logic [3:0]    drain_count;
  logic [1:0]    stall_count;
  logic          between_events;

  // step control
  logic          drop_zone_busy;
  logic          window_busy;
  logic          stall;
  logic          make_virtual;
  logic          advance;

  always_comb begin
    drop_zone_busy = 1'b0;
    window_busy = 1'b0;
    for (int i = 0; i < NF; i++) begin
      window_busy = window_busy | window[i].valid;
      if (i < S) begin
        drop_zone_busy = drop_zone_busy | window[i].valid;
      end
    end
  end

  // Hold a new row for up to 3 cycles while flushes wait in the window or the
  // union queue cannot take a chunk's unions. Waiting only for the drop zone
  // is too late after a row of many chain ends, such as the last row of an
  // event that the next event's first row pushes out at full speed.
  // The three stall cycles of a row go to its first chunk while anything
  // waits in the window, or to any chunk while a record waits in the drop
  // zone. The count restarts when a row's first chunk is taken.
  assign stall = chunk_valid && stall_count != 2'd3
                 && ((chunk_number == 4'd0 && (window_busy || union_space < 5'(S))) || drop_zone_busy);
  assign chunk_take = chunk_valid && !stall;
  assign boundary_stall = chunk_valid && stall;

  // Empty steps flush the last row of an event. They are taken only between
  // events, because inside an event an extra step would shift the lines out
  // of line with the rows. The next event's first word waits for all but the
  // last of them and is itself the last, so that the drain never waits for
  // the next event's words. While that word waits, a step waits for the drop
  // zone only within the row's 3 stall cycles.
  assign drain_hold = drain_count > 4'd1;
  assign make_virtual = !chunk_valid && drain_count != 4'd0 && between_events
                        && (!drop_zone_busy || (open_waiting && stall_count == 2'd3))
                        && !(event_open && drain_count == 4'd1);
  assign drain_wait = open_waiting && drain_hold && !make_virtual;
  assign advance = chunk_take || make_virtual;

  assign kill_p2 = abort && p2_sequence == event_sequence && !p2_virtual;
  assign kill_p1_next = abort && (advance || p1_sequence == event_sequence);
  assign kill_p2_next = abort && (advance ? p1_sequence == event_sequence : p2_sequence == event_sequence);
  assign kill_carry = abort && (advance ? p2_sequence == event_sequence : carry_sequence == event_sequence);

  // cell sums of the incoming chunk
  chain_t        cell_sum [S];

  topo_run_cells u_cells (
    .pair(chunk_pair),
    .number(chunk_number),
    .row(chunk_row),
    .pair_sum(cell_sum)
  );

  // Joins for the next chunk are found a step ahead, from the slots that move
  // to the head when the lines shift, and the joined records are registered.
  // The first stage then starts its sums from registers only. The flags and
  // records are cleared by an empty step or an abort rather than computed for
  // them, which keeps the step control out of the selection.
  localparam int TERMS = 2 * S;

  logic          boundary_ahead;
  logic [W-1:0]  occupied_ahead;
  logic [S-1:0]  link_ahead;
  logic [S-1:0]  usable_ahead;
  logic [S-1:0]  joined_ahead;
  logic [S-1:0]  range_ahead [S];
  logic [S-1:0]  first_ahead;
  chain_t        record_ahead [S];

  logic [S-1:0]  usable;
  logic [S-1:0]  joined;
  logic [S-1:0]  range_mask [S];
  logic [S-1:0]  first_mask;
  chain_t        joined_record [S];

  always_comb begin
    boundary_ahead = chunk_row == 5'd0;
    occupied_ahead = chunk_member | (boundary_ahead ? '0 : member_line[2*W-1:W]);
    for (int p = 0; p < S; p++) begin
      if (p < S - 1) begin
        link_ahead[p] = occupied_ahead[(2*p+1) % W] & occupied_ahead[(2*p+2) % W];
      end else begin
        link_ahead[p] = 1'b0;
      end
    end

    for (int p = 0; p < S; p++) begin
      range_ahead[p] = '0;
      range_ahead[p][p] = 1'b1;
      for (int j = p - 1; j >= 0; j--) begin
        range_ahead[p][j] = range_ahead[p][j+1] && link_ahead[j];
      end
    end

    // the segment that holds pair 0, for a segment carried into the chunk
    first_ahead[0] = 1'b1;
    for (int j = 1; j < S; j++) begin
      first_ahead[j] = first_ahead[j-1] && link_ahead[j-1];
    end

    for (int q = 0; q < S; q++) begin
      usable_ahead[q] = slot_line[q+S].valid && !slot_line[q+S].flush && !boundary_ahead && slot_line[q+S].tag == event_sequence;
    end

    for (int p = 0; p < S; p++) begin
      joined_ahead[p] = 1'b0;
      record_ahead[p] = chain_empty();
      for (int q = p; q < S; q++) begin
        if (usable_ahead[q] && slot_line[q+S].owner == 2'(p)) begin
          joined_ahead[p] = 1'b1;
          record_ahead[p] = slot_line[q+S].record;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || kill_p1_next || make_virtual) begin
      usable <= '0;
      joined <= '0;
      first_mask <= S'(1);
      for (int p = 0; p < S; p++) begin
        range_mask[p] <= S'(1) << p;
        joined_record[p] <= chain_empty();
      end
    end else if (chunk_take) begin
      usable <= usable_ahead;
      joined <= joined_ahead;
      first_mask <= first_ahead;
      range_mask <= range_ahead;
      joined_record <= record_ahead;
    end
  end

  // Sum of the masked terms: the moments as one sum of all terms, which
  // keeps a segment to a single carry chain, the seed and box as a tree
  function automatic chain_t masked_sum(chain_t [TERMS-1:0] term, logic [TERMS-1:0] mask);
    chain_t [TERMS-1:0] part;
    chain_t             result;
    logic [19:0]        energy;
    logic [10:0]        count;
    logic [19:0]        core;
    for (int j = 0; j < TERMS; j++) begin
      part[j] = mask[j] ? term[j] : chain_empty();
    end
    result = chain_empty();
    energy = '0;
    count = '0;
    core = '0;
    for (int j = 0; j < TERMS; j++) begin
      energy = energy + 20'(part[j].energy);
      count = count + 11'(part[j].count);
      result.sum_x = result.sum_x + part[j].sum_x;
      result.sum_y = result.sum_y + part[j].sum_y;
      result.sum_xx = result.sum_xx + part[j].sum_xx;
      result.sum_yy = result.sum_yy + part[j].sum_yy;
      core = core + 20'(part[j].core);
    end
    result.energy = saturate_17(energy);
    result.count = saturate_8(count);
    result.core = saturate_17(core);
    for (int width = 1; width < TERMS; width = width * 2) begin
      for (int j = 0; j + width < TERMS; j = j + 2 * width) begin
        part[j] = chain_add(part[j], part[j+width]);
      end
    end
    result.seed = part[0].seed;
    result.row_min = part[0].row_min;
    result.row_max = part[0].row_max;
    result.col_min = part[0].col_min;
    result.col_max = part[0].col_max;
    return result;
  endfunction

  // first stage: row above, segments and segment sums
  logic [W-1:0]  above;
  logic [W-1:0]  occupied;
  logic [S-1:0]  pair_occupied;
  logic [S-1:0]  pair_current;
  logic [S-1:0]  pair_above;
  logic [S-1:0]  pair_link;
  logic [S-1:0]  to_window;
  chain_t        range_sum [S];
  chain_t        first_sum;

  always_comb begin
    chain_t [TERMS-1:0] term;
    logic [TERMS-1:0]   mask;

    above = p1_boundary ? '0 : member_line[W-1:0];
    occupied = p1_current | above;
    for (int p = 0; p < S; p++) begin
      pair_occupied[p] = occupied[2*p];
      pair_current[p] = p1_current[2*p];
      pair_above[p] = above[2*p];
      if (2 * p + 1 < W) begin
        pair_occupied[p] = pair_occupied[p] | occupied[(2*p+1) % W];
        pair_current[p] = pair_current[p] | p1_current[(2*p+1) % W];
        pair_above[p] = pair_above[p] | above[(2*p+1) % W];
      end
      if (p < S - 1) begin
        pair_link[p] = occupied[(2*p+1) % W] & occupied[(2*p+2) % W];
      end else begin
        pair_link[p] = 1'b0;
      end
    end

    for (int q = 0; q < S; q++) begin
      to_window[q] = slot_line[q].valid && !usable[q];
    end

    // each range sums the cells and joined records of the pairs linked to
    // it from the left
    for (int j = 0; j < S; j++) begin
      term[2*j] = pair_wide(p1_sum[j]);
      term[2*j+1] = joined_record[j];
    end
    for (int p = 0; p < S; p++) begin
      for (int j = 0; j < S; j++) begin
        mask[2*j] = j <= p && range_mask[p][j];
        mask[2*j+1] = j <= p && range_mask[p][j];
      end
      range_sum[p] = masked_sum(term, mask);
    end

    // The first segment's sum is the range sum of its last pair, picked by
    // the registered mask.
    first_sum = '0;
    for (int p = 0; p < S; p++) begin
      if (first_mask[p] && (p == S - 1 || !first_mask[(p + 1) % S])) begin
        first_sum = first_sum | range_sum[p];
      end
    end
  end

  // flags and joined records against a direct join
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int q = 0; q < S; q++) begin
        assert (usable[q] == (slot_line[q].valid && !slot_line[q].flush && !p1_boundary && slot_line[q].tag == p1_sequence))
          else $error("topo_labeler: usable flag %0d is stale", q);
      end
      for (int p = 0; p < S; p++) begin
        logic [S-1:0] linked;
        logic         found;
        chain_t       record;
        linked = '0;
        linked[p] = 1'b1;
        for (int j = p - 1; j >= 0; j--) begin
          linked[j] = linked[j+1] && pair_link[j];
        end
        found = 1'b0;
        record = chain_empty();
        for (int q = p; q < S; q++) begin
          if (usable[q] && slot_line[q].owner == 2'(p)) begin
            found = 1'b1;
            record = slot_line[q].record;
          end
        end
        assert (linked == range_mask[p] && found == joined[p] && record == joined_record[p])
          else $error("topo_labeler: range or join of pair %0d is stale", p);
      end
    end
  end

  // The carried record is added inside the loop of the second stage. Each sum
  // is split in two halves and the upper half is formed for both carries, so
  // that no carry runs the whole width.
  function automatic logic [31:0] split_add(logic [31:0] a, logic [31:0] b, int low);
    logic [31:0] mask;
    logic [31:0] bottom;
    logic [31:0] top_zero;
    logic [31:0] top_one;
    mask = (32'd1 << low) - 32'd1;
    bottom = (a & mask) + (b & mask);
    top_zero = (a >> low) + (b >> low);
    top_one = (a >> low) + (b >> low) + 32'd1;
    return (((bottom >> low) & 32'd1) != 32'd0 ? top_one << low : top_zero << low) | (bottom & mask);
  endfunction

  function automatic chain_t carry_add(chain_t a, chain_t b);
    chain_t result;
    result = chain_add(a, b);
    result.energy = saturate_17(20'(split_add(32'(a.energy), 32'(b.energy), 9)));
    result.count = saturate_8(11'(split_add(32'(a.count), 32'(b.count), 4)));
    result.sum_x = 23'(split_add(32'(a.sum_x), 32'(b.sum_x), 12));
    result.sum_y = 22'(split_add(32'(a.sum_y), 32'(b.sum_y), 11));
    result.sum_xx = 29'(split_add(32'(a.sum_xx), 32'(b.sum_xx), 15));
    result.sum_yy = 27'(split_add(32'(a.sum_yy), 32'(b.sum_yy), 14));
    result.core = saturate_17(20'(split_add(32'(a.core), 32'(b.core), 9)));
    return result;
  endfunction

  // second stage: carry, labels, unions and closing segments
  logic          continues;
  logic          late_close;
  logic [S-1:0]  in_first;
  logic [S-1:0]  ends;
  tag_t          label_before [S];
  tag_t          label_run [S];
  logic [S-1:0]  union_found;
  logic [S-1:0]  current_run;
  logic [S-1:0]  nonempty_run;
  logic [1:0]    state_run [S];
  logic [1:0]    owner_run [S];
  logic [6:0]    start_position [S];
  chain_t        first_total;
  logic [S-1:0]  needs_label;
  logic          late_needs_label;
  tag_t          late_label;
  tag_t          final_label [S];
  tag_t          closing_label [S];
  logic [7:0]    base;
  logic [7:0]    numbered [S+2];
  logic [2:0]    rank;
  logic [7:0]    next_count;
  logic          overflow_found;
  logic [S-1:0]  record_write;
  slot_t         close_slot [S];
  logic          late_write;
  slot_t         late_slot;
  logic          back_active;
  tag_t          back_label;
  logic [6:0]    back_start;
  logic          open_end;
  logic [1:0]    next_owner_state;

  always_comb begin
    continues = carry_open && !p2_first && p2_occupied_first;
    late_close = carry_open && !continues;

    for (int p = 0; p < S; p++) begin
      if (p == 0) begin
        in_first[p] = continues && p2_occupied[0];
        label_before[p] = continues ? carry_label : '0;
        current_run[p] = (continues && carry_current) || p2_current[p];
        nonempty_run[p] = (continues && carry_nonempty) || p2_item[p];
        state_run[p] = p2_current[p] ? OWNER_CHUNK : (continues ? carry_owner_state : OWNER_NONE);
        owner_run[p] = p2_current[p] ? 2'(p) : carry_owner;
        start_position[p] = continues ? 7'(NP - S) - carry_length : 7'(NP - S);
      end else begin
        in_first[p] = in_first[p-1] && p2_link[p-1];
        label_before[p] = p2_link[p-1] ? label_run[p-1] : '0;
        current_run[p] = (p2_link[p-1] && current_run[p-1]) || p2_current[p];
        nonempty_run[p] = (p2_link[p-1] && nonempty_run[p-1]) || p2_item[p];
        state_run[p] = p2_current[p] ? OWNER_CHUNK : (p2_link[p-1] ? state_run[p-1] : OWNER_NONE);
        owner_run[p] = p2_current[p] ? 2'(p) : owner_run[p-1];
        start_position[p] = p2_link[p-1] ? start_position[p-1] : 7'(NP - S + p);
      end
      label_run[p] = label_before[p].valid ? label_before[p] : p2_label[p];
      union_found[p] = p2_label[p].valid && label_before[p].valid && p2_label[p].label != label_before[p].label;
      if (p < S - 1) begin
        ends[p] = p2_occupied[p] && !p2_link[p];
      end else begin
        ends[p] = p2_occupied[p] && !(p2_occupied_last && !p2_last);
      end
    end

    // the only record addition inside the loop
    first_total = carry_add(carry_record, p2_first_range);

    // Labels for new segments, in raster order. A segment's label number is
    // the count at the start of the chunk plus the number of new segments
    // ahead of it. Every such sum is formed from the count alone and picked by
    // that number, which keeps an adder off the label path. Numbers from 128
    // on overflow, and the count stops at 128.
    base = allocated[p2_parity];
    for (int k = 0; k < S + 2; k++) begin
      numbered[k] = base + 8'(k);
    end
    rank = '0;
    overflow_found = 1'b0;
    late_needs_label = late_close && carry_current && !carry_label.valid;
    late_label = carry_label;
    if (late_needs_label) begin
      if (base[7]) begin
        overflow_found = 1'b1;
      end else begin
        late_label = '{valid: 1'b1, parity: p2_parity, label: label_of(base[6:0])};
      end
      rank = rank + 3'd1;
    end
    for (int p = 0; p < S; p++) begin
      logic [7:0] number;
      number = numbered[rank];
      needs_label[p] = ends[p] && current_run[p] && !label_run[p].valid;
      final_label[p] = label_run[p];
      if (needs_label[p]) begin
        if (number[7]) begin
          overflow_found = 1'b1;
        end else begin
          final_label[p] = '{valid: 1'b1, parity: p2_parity, label: label_of(number[6:0])};
        end
        rank = rank + 3'd1;
      end
    end
    next_count = (numbered[rank] > 8'd128) ? 8'd128 : numbered[rank];

    // closing records, keyed by their last pair
    for (int p = 0; p < S; p++) begin
      close_slot[p].valid = 1'b1;
      close_slot[p].flush = !current_run[p] || state_run[p] != OWNER_CHUNK;
      close_slot[p].owner = owner_run[p];
      close_slot[p].tag = p2_sequence;
      close_slot[p].parity = p2_parity;
      close_slot[p].label = final_label[p].label;
      close_slot[p].record = in_first[p] ? first_total : p2_range[p];
      record_write[p] = ends[p] && nonempty_run[p] && final_label[p].valid;
    end
    late_slot.valid = 1'b1;
    late_slot.flush = !carry_current || carry_owner_state != OWNER_PREVIOUS;
    late_slot.owner = carry_owner;
    late_slot.tag = p2_sequence;
    late_slot.parity = p2_parity;
    late_slot.label = late_label.label;
    late_slot.record = carry_record;
    late_write = late_close && carry_nonempty && late_label.valid;

    // label of each pair whose segment closes in this chunk
    for (int p = S - 1; p >= 0; p--) begin
      if (ends[p]) begin
        closing_label[p] = final_label[p];
      end else if (p < S - 1 && p2_link[p]) begin
        closing_label[p] = closing_label[(p+1) % S];
      end else begin
        closing_label[p] = '0;
      end
    end
    back_active = late_close ? late_label.valid : (continues && closing_label[0].valid);
    back_label = late_close ? late_label : closing_label[0];
    back_start = 7'(NP - S) - carry_length;

    // segment left open at the end of the chunk
    open_end = p2_occupied[S-1] && !ends[S-1];
    case (state_run[S-1])
      OWNER_CHUNK: next_owner_state = OWNER_PREVIOUS;
      OWNER_PREVIOUS: next_owner_state = OWNER_OLDER;
      OWNER_OLDER: next_owner_state = OWNER_OLDER;
      default: next_owner_state = OWNER_NONE;
    endcase
  end

  // first segment's sum against the range of its closing pair
  always_ff @(posedge clk) begin
    if (!rst && continues) begin
      chain_t range;
      range = p2_range[S-1];
      for (int p = S - 1; p >= 0; p--) begin
        if (in_first[p] && ends[p]) begin
          range = p2_range[p];
        end
      end
      assert (range == p2_first_range)
        else $error("topo_labeler: first segment sum differs from its range");
    end
  end

  // label line writes at this step, by position before the shift
  logic [NP-1:0] label_hit;
  logic [6:0]    hit_label [NP];

  always_comb begin
    for (int i = 0; i < NP; i++) begin
      label_hit[i] = 1'b0;
      hit_label[i] = back_label.label;
      if (i >= NP - S) begin
        label_hit[i] = p2_occupied[(i - (NP - S)) % S] && closing_label[(i - (NP - S)) % S].valid;
        hit_label[i] = closing_label[(i - (NP - S)) % S].label;
      end else begin
        label_hit[i] = back_active && 7'(i) >= back_start;
      end
    end
  end

  // flush window picks, oldest first
  logic [NF-1:0] pick [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic found;
      found = 1'b0;
      pick[b] = '0;
      flush_label[b] = window[0].label;
      flush_parity[b] = window[0].parity;
      flush_record[b] = window[0].record;
      for (int i = 0; i < NF; i++) begin
        if (!found && window[i].valid && window[i].label[6] == 1'(b)) begin
          found = 1'b1;
          pick[b][i] = 1'b1;
          flush_label[b] = window[i].label;
          flush_parity[b] = window[i].parity;
          flush_record[b] = window[i].record;
        end
      end
      flush_valid[b] = found;
    end
  end

  logic [NF-1:0] taken;
  assign taken = (flush_take[0] ? pick[0] : '0) | (flush_take[1] ? pick[1] : '0);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      flush_drops[p] = 4'd0;
      flush_pending[p] = 1'b0;
      drop_pending[p] = 1'b0;
      for (int i = 0; i < S; i++) begin
        if (window[i].valid && window[i].parity == 1'(p)) begin
          drop_pending[p] = 1'b1;
        end
      end
      for (int i = 0; i < NF; i++) begin
        if (window[i].valid && window[i].parity == 1'(p)) begin
          flush_pending[p] = 1'b1;
          if (advance && i < S && !taken[i]) begin
            flush_drops[p] = flush_drops[p] + 4'd1;
          end
        end
      end
    end
  end

  // unions found in the second stage
  always_comb begin
    for (int p = 0; p < S; p++) begin
      union_valid[p] = advance && !p2_virtual && union_found[p];
      union_first[p] = label_before[p].label;
      union_second[p] = p2_label[p].label;
    end
  end
  assign union_parity = p2_parity;

  assign label_count = allocated;
  assign label_overflow[0] = advance && !p2_virtual && overflow_found && !p2_parity;
  assign label_overflow[1] = advance && !p2_virtual && overflow_found && p2_parity;
  assign drain_busy = drain_count != 4'd0;

  // step registers
  always_ff @(posedge clk) begin
    if (rst) begin
      stall_count <= 2'd0;
      between_events <= 1'b0;
      drain_count <= 4'd0;
      allocated[0] <= 8'd0;
      allocated[1] <= 8'd0;
      carry_open <= 1'b0;
      p1_virtual <= 1'b1;
      p2_virtual <= 1'b1;
      p1_first <= 1'b1;
      p2_first <= 1'b1;
      p1_boundary <= 1'b1;
      p2_occupied <= '0;
      p1_current <= '0;
      member_line <= '0;
      for (int i = 0; i < NP; i++) begin
        label_line[i] <= '0;
        slot_line[i].valid <= 1'b0;
      end
      for (int i = 0; i < NF; i++) begin
        window[i].valid <= 1'b0;
      end
    end else begin
      if (chunk_take && chunk_number == 4'd0) begin
        stall_count <= 2'd0;
      end else if (stall || (drain_wait && stall_count != 2'd3)) begin
        stall_count <= stall_count + 2'd1;
      end

      if (abort) begin
        between_events <= 1'b1;
      end else if (chunk_take) begin
        between_events <= chunk_row == 5'd31 && chunk_row_last;
      end

      // An abort needs no drain, since its records are dropped below
      if (chunk_take && chunk_row == 5'd31 && chunk_row_last) begin
        drain_count <= 4'(ROW_CHUNKS + 1);
      end else if (advance && drain_count != 4'd0) begin
        drain_count <= drain_count - 4'd1;
      end

      if (advance && !p2_virtual && !kill_p2) begin
        allocated[p2_parity] <= next_count;
      end
      // The opening event's own count is cleared. The previous event can
      // still be allocating labels in the second stage at this edge.
      if (event_open) begin
        allocated[open_parity] <= 8'd0;
      end

      // lines shift one chunk per step; unions rewrite labels at any time
      for (int i = 0; i < NP; i++) begin
        tag_t       tag;
        line_slot_t slot;
        if (advance) begin
          if (i + S < NP) begin
            tag = label_line[(i + S) % NP];
            if (label_hit[(i + S) % NP]) begin
              tag = '{valid: 1'b1, parity: p2_parity, label: hit_label[(i + S) % NP]};
            end
            slot = slot_line[(i + S) % NP];
            if (i + S >= NP - S && record_write[(i + 2 * S - NP) % S] && !kill_p2) begin
              slot = line_part(close_slot[(i + 2 * S - NP) % S]);
            end
            if (i + S == NP - S - 1 && late_write && !kill_p2) begin
              slot = line_part(late_slot);
            end
          end else begin
            tag = '0;
            slot = slot_line[i];
            slot.valid = 1'b0;
          end
        end else begin
          tag = label_line[i];
          slot = slot_line[i];
        end
        // the aborted event's labels and records are never read
        if (abort && tag.parity == event_parity) begin
          tag.valid = 1'b0;
          slot.valid = 1'b0;
        end
        tag.label = rewrite(rewrite_in, tag.parity, tag.label);
        label_line[i] <= tag;
        slot_line[i] <= slot;
      end

      for (int i = 0; i < NF; i++) begin
        slot_t slot;
        if (advance) begin
          if (i + S < NF) begin
            slot = window[(i + S) % NF];
            slot.valid = slot.valid && !taken[(i + S) % NF];
          end else begin
            slot.valid = to_window[(i + S - NF) % S];
            slot.flush = slot_line[(i + S - NF) % NP].flush;
            slot.owner = slot_line[(i + S - NF) % NP].owner;
            slot.tag = slot_line[(i + S - NF) % NP].tag;
            slot.parity = label_line[(i + S - NF) % NP].parity;
            slot.label = label_line[(i + S - NF) % NP].label;
            slot.record = slot_line[(i + S - NF) % NP].record;
          end
        end else begin
          slot = window[i];
          slot.valid = slot.valid && !taken[i];
        end
        if (abort && slot.parity == event_parity) begin
          slot.valid = 1'b0;
        end
        slot.label = rewrite(rewrite_in, slot.parity, slot.label);
        window[i] <= slot;
      end

      if (advance) begin
        member_line <= {p1_current, member_line[NC-1:W]};
        p1_virtual <= make_virtual;
        p1_first <= make_virtual || chunk_number == 4'd0;
        p1_boundary <= make_virtual || chunk_row == 5'd0;
        p1_current <= make_virtual ? '0 : chunk_member;
        p2_virtual <= p1_virtual;
        p2_first <= p1_first;
        p2_occupied <= pair_occupied;
      end
      if (kill_p1_next) begin
        p1_virtual <= 1'b1;
        p1_boundary <= 1'b1;
        p1_current <= '0;
      end
      if (kill_p2_next) begin
        p2_virtual <= 1'b1;
        p2_first <= 1'b1;
        p2_occupied <= '0;
      end

      if (kill_carry) begin
        carry_open <= 1'b0;
      end else if (advance) begin
        carry_open <= open_end && !p2_virtual;
      end
    end
  end

  // datapath registers
  always_ff @(posedge clk) begin
    if (advance) begin
      p1_last <= make_virtual || chunk_row_last;
      p1_sequence <= event_sequence;
      p1_parity <= event_parity;
      for (int p = 0; p < S; p++) begin
        p1_sum[p] <= pair_narrow(make_virtual ? chain_empty() : cell_sum[p]);
      end

      p2_last <= p1_last;
      p2_sequence <= p1_sequence;
      p2_parity <= p1_parity;
      p2_link <= pair_link;
      p2_first_range <= first_sum;
      p2_current <= pair_current;
      p2_item <= pair_current | joined;
      p2_occupied_first <= occupied[0];
      p2_occupied_last <= occupied[W-1];
      for (int p = 0; p < S; p++) begin
        tag_t tag;
        p2_range[p] <= range_sum[p];
        tag = label_hit[p] ? '{valid: 1'b1, parity: p2_parity, label: hit_label[p]} : label_line[p];
        tag.valid = tag.valid && pair_above[p];
        tag.label = rewrite(rewrite_in, tag.parity, tag.label);
        p2_label[p] <= tag;
      end

      carry_record <= first_total;
      if (!continues || !in_first[S-1]) begin
        carry_record <= p2_range[S-1];
      end
      carry_label <= '{valid: label_run[S-1].valid, parity: label_run[S-1].parity, label: rewrite(rewrite_in, label_run[S-1].parity, label_run[S-1].label)};
      carry_current <= current_run[S-1];
      carry_nonempty <= nonempty_run[S-1];
      carry_owner_state <= next_owner_state;
      carry_owner <= owner_run[S-1];
      carry_length <= 7'(NP) - start_position[S-1];
      carry_sequence <= p2_sequence;
    end else begin
      for (int p = 0; p < S; p++) begin
        p2_label[p].label <= rewrite(rewrite_in, p2_label[p].parity, p2_label[p].label);
      end
      carry_label.label <= rewrite(rewrite_in, carry_label.parity, carry_label.label);
    end
  end

endmodule
