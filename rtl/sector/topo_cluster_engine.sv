// Cluster engine of a sector. Events are labeled in order: the labeler turns
// cells into run chains, unions and flushes, the union unit and the two bank
// pipelines keep the label tables, and once an event is closed (its last row
// drained, every queue of its parity empty) the resolver walks its roots and
// the engine sends the status word, the candidates and the end-of-list word.
// Each event uses a table set, its own parity's when free, so labeling of one
// event overlaps the resolution of the previous one. An aborted event gives
// up its set at once and its status waits in a small queue.
module topo_cluster_engine
  import topo_pkg::*;
  import topo_chain_pkg::*;
(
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

  localparam logic [2:0] SLOT_FREE = 3'd0;
  localparam logic [2:0] SLOT_OPEN = 3'd1;
  localparam logic [2:0] SLOT_CLOSING = 3'd2;
  localparam logic [2:0] SLOT_READY = 3'd3;
  localparam logic [2:0] SLOT_RESOLVING = 3'd4;

  // one event per table set
  typedef struct packed {
    logic [2:0]  state;
    logic [9:0]  event_id;
    logic        discarded;
    logic        by_reset;
    logic        label_overflow;
    logic [7:0]  runs_dropped;
    logic        run_drop;
    logic [9:0]  cycles;
    logic [15:0] emin;
    logic [9:0]  seed_min;
    logic [7:0]  core_min;
    logic [6:0]  width_max;
    logic [6:0]  box_max;
  } event_t;

  // A table set is picked when an event opens, and its slot keeps the
  // event's EVENT_ID, so the sets need not follow the event parity. The
  // status of a truncated event leaves its slot for the pending queue in the
  // cycle after the abort, and the next event can take that set at once. A
  // truncated event never holds a set: with the queue full its status
  // replaces the newest entry, whose event then sends nothing.
  localparam int PENDING_DEPTH = 2;

  event_t       slot [2];
  logic         labeling;
  logic         labeling_parity;
  logic         labeling_sequence;
  logic         last_parity;
  logic         last_event_parity;

  // Each pending status waits for the end word of the complete event that
  // held the other set when it was queued, if any
  event_t       pending [PENDING_DEPTH];
  logic [1:0]   pending_count;
  logic [PENDING_DEPTH-1:0] pending_hold;
  logic [PENDING_DEPTH-1:0] pending_hold_set;

  // opening an event
  logic         word_ready;
  logic         opening;
  logic         open_set;
  logic [1:0]   set_free;
  logic         set_blocked;
  logic         opening_blocked;
  logic         opening_drain;
  logic         drain_hold;
  logic         drain_wait;
  logic         last_row_open;
  logic         boundary_hold;
  logic         accept;

  assign opening = !labeling && cell_index == 8'd0;

  // Sets: a free one, the event's own parity first. A truncated event frees
  // its set in the cycle after the abort, when its status moves to the
  // pending queue, so only two complete events can hold both sets.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      set_free[p] = slot[p].state == SLOT_FREE || (slot[p].state == SLOT_CLOSING && slot[p].discarded);
    end
    open_set = cell_event_id[0];
    set_blocked = 1'b0;
    if (!set_free[cell_event_id[0]]) begin
      open_set = !cell_event_id[0];
      set_blocked = !set_free[!cell_event_id[0]];
    end
  end

  // The last row's hold looks at cell_valid, so that ready still follows the
  // word register in the cycle in which the last chunk is taken.
  assign boundary_hold = drain_hold || (cell_valid && last_row_open);

  assign opening_blocked = cell_valid && opening && set_blocked;
  assign opening_drain = cell_valid && opening && !set_blocked && boundary_hold;
  // words outside an event are taken and dropped
  assign cell_ready = labeling ? word_ready : (opening ? word_ready && !set_blocked && !boundary_hold : 1'b1);
  assign accept = cell_valid && cell_ready;

  // gearbox and labeler
  logic                      chunk_valid;
  logic                      chunk_take;
  pair_base_t                chunk_pair [CHUNK_PAIRS];
  logic [CHUNK_CELLS-1:0]    chunk_member;
  logic [4:0]                chunk_row;
  logic [3:0]                chunk_number;
  logic                      chunk_row_last;
  logic                      boundary_stall;

  topo_run_gearbox u_gearbox (
    .clk(clk),
    .rst(rst),
    .clear(event_abort),
    .word_valid(cell_valid && (labeling || (opening && !set_blocked && !boundary_hold))),
    .word_ready(word_ready),
    .word_group(cell_index[2:0]),
    .word_row(cell_index[7:3]),
    .word_energy(cell_energy),
    .word_member(cell_member),
    .word_seed(cell_seed),
    .chunk_valid(chunk_valid),
    .chunk_take(chunk_take),
    .chunk_pair(chunk_pair),
    .chunk_member(chunk_member),
    .chunk_row(chunk_row),
    .chunk_number(chunk_number),
    .chunk_row_last(chunk_row_last)
  );

  logic [CHUNK_PAIRS-1:0]    union_request;
  logic [6:0]                union_first [CHUNK_PAIRS];
  logic [6:0]                union_second [CHUNK_PAIRS];
  logic                      union_request_parity;
  logic [4:0]                union_space;
  logic [3:0]                union_drops [2];
  logic [1:0]                flush_valid;
  logic [6:0]                flush_label [2];
  logic [1:0]                flush_parity;
  chain_t                    flush_record [2];
  logic [1:0]                flush_take;
  rewrite_t                  update;
  logic [7:0]                label_count [2];
  logic [1:0]                label_overflow;
  logic [3:0]                flush_drops [2];
  logic                      drain_busy;
  logic [1:0]                flush_pending;
  logic [1:0]                drop_pending;
  logic                      last_chunk_taken;

  assign last_chunk_taken = chunk_take && chunk_row == 5'd31 && chunk_row_last;

  // The next event's first word waits from the acceptance of word 255 until
  // the last row drains, because the drain count is loaded only when the
  // last chunk is taken.
  always_ff @(posedge clk) begin
    if (rst || event_abort) begin
      last_row_open <= 1'b0;
    end else if (accept && labeling && cell_index == 8'd255) begin
      last_row_open <= 1'b1;
    end else if (last_chunk_taken) begin
      last_row_open <= 1'b0;
    end
  end

  topo_labeler u_labeler (
    .clk(clk),
    .rst(rst),
    .event_open(accept && opening),
    .open_parity(open_set),
    .open_waiting(cell_valid && opening && !set_blocked),
    .abort(event_abort),
    .event_sequence(labeling_sequence),
    .event_parity(labeling_parity),
    .chunk_valid(chunk_valid),
    .chunk_take(chunk_take),
    .chunk_pair(chunk_pair),
    .chunk_member(chunk_member),
    .chunk_row(chunk_row),
    .chunk_number(chunk_number),
    .chunk_row_last(chunk_row_last),
    .boundary_stall(boundary_stall),
    .union_valid(union_request),
    .union_first(union_first),
    .union_second(union_second),
    .union_parity(union_request_parity),
    .union_space(union_space),
    .flush_valid(flush_valid),
    .flush_label(flush_label),
    .flush_parity(flush_parity),
    .flush_record(flush_record),
    .flush_take(flush_take),
    .rewrite_in(update),
    .label_count(label_count),
    .label_overflow(label_overflow),
    .flush_drops(flush_drops),
    .drain_busy(drain_busy),
    .drain_hold(drain_hold),
    .drain_wait(drain_wait),
    .flush_pending(flush_pending),
    .drop_pending(drop_pending)
  );

  // unions
  logic                      union_issue;
  logic                      union_issued;
  logic                      union_read_enable;
  logic                      union_read_parity;
  logic [5:0]                union_read_address [2];
  logic [63:0]               union_read_data [2];
  logic                      link_valid;
  logic                      link_parity;
  logic [6:0]                link_loser;
  logic [6:0]                link_winner;
  logic [127:0]              linked [2];
  logic [1:0]                union_busy;
  logic [3:0]                fold_room;
  logic [1:0]                clear_tables;
  logic [1:0]                stale;

  // The tables' written and linked flags stay clear while an aborted event's
  // last union, fold or bank write still runs in its set, because the next
  // event may already have opened there. That event's own first flush or
  // union comes a row later, after the stale work has ended (asserted).
  assign clear_tables[0] = (accept && opening && !open_set) || stale[0];
  assign clear_tables[1] = (accept && opening && open_set) || stale[1];

  // An aborted event's tables are never read, so its queued unions and folds
  // are dropped at the abort. Only the union loop and a fold already started
  // finish, and the links of that loop queue no fold.
  logic                      work_discard;

  assign work_discard = event_abort && slot[labeling_parity].state == SLOT_OPEN;

  // A union waits while a flush of its set is offered to a bank or sits in
  // the drop zone. The flush can take its bank only in a cycle in which no
  // union of its set reads or links, so unions back to back would hold it
  // until it is dropped.
  logic                      flush_offered;

  assign flush_offered = (flush_valid[0] && flush_parity[0] == union_read_parity)
                         || (flush_valid[1] && flush_parity[1] == union_read_parity);

  topo_union_unit u_union (
    .clk(clk),
    .rst(rst),
    .clear(clear_tables),
    .request_valid(union_request),
    .request_first(union_first),
    .request_second(union_second),
    .request_parity(union_request_parity),
    .space(union_space),
    .drops(union_drops),
    .discard(work_discard),
    .discard_parity(labeling_parity),
    .issue_allowed(fold_room >= 4'd3 && !drop_pending[union_read_parity] && !flush_offered),
    .issue(union_issue),
    .read_enable(union_read_enable),
    .read_parity(union_read_parity),
    .read_address(union_read_address),
    .read_data(union_read_data),
    .link_valid(link_valid),
    .link_parity(link_parity),
    .link_loser(link_loser),
    .link_winner(link_winner),
    .linked(linked),
    .busy(union_busy)
  );

  // An aborted event's last links rewrite no label, since the next event in
  // the set may already hold the same labels in the lines
  assign update = '{valid: link_valid && !stale[link_parity], parity: link_parity, loser: link_loser, winner: link_winner};

  logic                      union_issued_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      union_issued <= 1'b0;
    end else begin
      union_issued <= union_issue;
    end
    union_issued_parity <= union_read_parity;
  end

  // folds: read the loser's record in its bank, then add it to the winner
  logic                      fold_push;
  logic                      fold_head_valid;
  logic                      fold_head_parity;
  logic [6:0]                fold_head_loser;
  logic [6:0]                fold_head_winner;
  logic                      fold_pop;
  logic [1:0]                fold_queue_busy;
  logic                      fold_reading;
  logic                      fold_parity;
  logic [6:0]                fold_target;
  logic                      fold_adding;
  chain_t                    fold_record;

  topo_fold_queue u_fold_queue (
    .clk(clk),
    .rst(rst),
    .push(fold_push),
    .push_parity(link_parity),
    .push_loser(link_loser),
    .push_winner(link_winner),
    .head_valid(fold_head_valid),
    .head_parity(fold_head_parity),
    .head_loser(fold_head_loser),
    .head_winner(fold_head_winner),
    .pop(fold_pop),
    .discard(work_discard),
    .discard_parity(labeling_parity),
    .rewrite_in(update),
    .room(fold_room),
    .busy(fold_queue_busy)
  );

  // bank operations: a union owns both merge tables of its parity in its read
  // cycle and their write ports two cycles later, which is the write slot of
  // a bank operation issued one cycle after it. Operations on the other
  // table set go ahead, so the last flushes of one event keep their pace
  // while the next event starts its unions.
  logic [1:0]                op_valid;
  logic [1:0]                op_write;
  logic [1:0]                op_first;
  logic [1:0]                op_parity;
  logic [5:0]                op_address [2];
  chain_t                    op_record [2];
  logic [1:0]                op_fold_add;
  logic [1:0]                op_fold_read;
  logic [127:0]              written [2];

  logic [1:0]                union_reading;
  logic [1:0]                union_linking;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      union_reading[p] = union_issue && union_read_parity == 1'(p);
      union_linking[p] = union_issued && union_issued_parity == 1'(p);
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      op_valid[b] = 1'b0;
      op_write[b] = 1'b0;
      op_fold_add[b] = 1'b0;
      op_fold_read[b] = 1'b0;
      op_parity[b] = flush_parity[b];
      op_address[b] = flush_label[b][5:0];
      op_record[b] = flush_record[b];
      flush_take[b] = 1'b0;
      if (fold_adding && fold_target[6] == 1'(b) && !union_reading[fold_parity] && !union_linking[fold_parity]) begin
        op_valid[b] = 1'b1;
        op_write[b] = 1'b1;
        op_fold_add[b] = 1'b1;
        op_parity[b] = fold_parity;
        op_address[b] = fold_target[5:0];
        op_record[b] = fold_record;
      end else if (!fold_reading && !fold_adding && fold_head_valid && fold_head_loser[6] == 1'(b) && !union_reading[fold_head_parity]) begin
        op_valid[b] = 1'b1;
        op_fold_read[b] = 1'b1;
        op_parity[b] = fold_head_parity;
        op_address[b] = fold_head_loser[5:0];
      end else if (flush_valid[b] && !union_reading[flush_parity[b]] && !union_linking[flush_parity[b]]) begin
        op_valid[b] = 1'b1;
        op_write[b] = 1'b1;
        flush_take[b] = 1'b1;
      end
      op_first[b] = !written[op_parity[b]][{1'(b), op_address[b]}];
    end
  end

  assign fold_pop = |op_fold_read;

  // a fold is needed only if the loser holds table data, or gets some now
  logic                      loser_written_now;

  assign loser_written_now = op_valid[link_loser[6]] && op_write[link_loser[6]] && op_parity[link_loser[6]] == link_parity && op_address[link_loser[6]] == link_loser[5:0];
  assign fold_push = link_valid && (written[link_parity][link_loser] || loser_written_now) && !slot[link_parity].discarded
                     && !stale[link_parity];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst || clear_tables[p]) begin
        written[p] <= '0;
      end else begin
        for (int b = 0; b < 2; b++) begin
          if (op_valid[b] && op_write[b] && op_parity[b] == 1'(p)) begin
            written[p][{1'(b), op_address[b]}] <= 1'b1;
          end
        end
      end
    end
  end

  logic [1:0]                bank_read_enable;
  logic [1:0]                bank_read_parity;
  logic [5:0]                bank_read_address [2];
  logic [63:0]               bank_read_merge [2];
  logic [63:0]               bank_read_word_a [2];
  logic [63:0]               bank_read_word_b [2];
  logic [1:0]                bank_write_enable;
  logic [1:0]                bank_write_parity;
  logic [5:0]                bank_write_address [2];
  logic [63:0]               bank_write_merge [2];
  logic [63:0]               bank_write_word_a [2];
  logic [63:0]               bank_write_word_b [2];
  logic [1:0]                bank_fold_valid;
  chain_t                    bank_fold_record [2];
  logic [1:0]                bank_busy [2];

  topo_feature_bank u_bank0 (
    .clk(clk),
    .rst(rst),
    .op_valid(op_valid[0]),
    .op_write(op_write[0]),
    .op_first(op_first[0]),
    .op_parity(op_parity[0]),
    .op_address(op_address[0]),
    .op_record(op_record[0]),
    .read_enable(bank_read_enable[0]),
    .read_parity(bank_read_parity[0]),
    .read_address(bank_read_address[0]),
    .read_merge(bank_read_merge[0]),
    .read_word_a(bank_read_word_a[0]),
    .read_word_b(bank_read_word_b[0]),
    .write_enable(bank_write_enable[0]),
    .write_parity(bank_write_parity[0]),
    .write_address(bank_write_address[0]),
    .write_merge(bank_write_merge[0]),
    .write_word_a(bank_write_word_a[0]),
    .write_word_b(bank_write_word_b[0]),
    .fold_valid(bank_fold_valid[0]),
    .fold_record(bank_fold_record[0]),
    .busy(bank_busy[0])
  );

  topo_feature_bank u_bank1 (
    .clk(clk),
    .rst(rst),
    .op_valid(op_valid[1]),
    .op_write(op_write[1]),
    .op_first(op_first[1]),
    .op_parity(op_parity[1]),
    .op_address(op_address[1]),
    .op_record(op_record[1]),
    .read_enable(bank_read_enable[1]),
    .read_parity(bank_read_parity[1]),
    .read_address(bank_read_address[1]),
    .read_merge(bank_read_merge[1]),
    .read_word_a(bank_read_word_a[1]),
    .read_word_b(bank_read_word_b[1]),
    .write_enable(bank_write_enable[1]),
    .write_parity(bank_write_parity[1]),
    .write_address(bank_write_address[1]),
    .write_merge(bank_write_merge[1]),
    .write_word_a(bank_write_word_a[1]),
    .write_word_b(bank_write_word_b[1]),
    .fold_valid(bank_fold_valid[1]),
    .fold_record(bank_fold_record[1]),
    .busy(bank_busy[1])
  );

  // fold in progress
  always_ff @(posedge clk) begin
    if (rst) begin
      fold_reading <= 1'b0;
      fold_adding <= 1'b0;
    end else begin
      if (fold_pop) begin
        fold_reading <= 1'b1;
      end else if (|bank_fold_valid) begin
        fold_reading <= 1'b0;
      end
      if (|bank_fold_valid) begin
        fold_adding <= 1'b1;
      end else if (|op_fold_add) begin
        fold_adding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fold_pop) begin
      fold_parity <= fold_head_parity;
      fold_target <= rewrite(update, fold_head_parity, fold_head_winner);
    end else begin
      fold_target <= rewrite(update, fold_parity, fold_target);
    end
    if (|bank_fold_valid) begin
      fold_record <= bank_fold_valid[0] ? bank_fold_record[0] : bank_fold_record[1];
    end
  end

  // tables
  logic                      resolve_read_enable;
  logic                      resolve_parity;
  logic [6:0]                resolve_label;
  logic                      again_read_enable;
  logic [6:0]                again_label;
  logic                      resolve_write_enable;
  logic [6:0]                resolve_write_label;
  logic [63:0]               resolve_write_word;
  logic [63:0]               resolve_merge;
  logic [63:0]               resolve_word_a;
  logic [63:0]               resolve_word_b;

  topo_merge_tables u_tables (
    .clk(clk),
    .union_read_enable(union_read_enable),
    .union_read_parity(union_read_parity),
    .union_read_address(union_read_address),
    .union_read_data(union_read_data),
    .link_valid(link_valid),
    .link_parity(link_parity),
    .link_loser(link_loser),
    .link_winner(link_winner),
    .bank_read_enable(bank_read_enable),
    .bank_read_parity(bank_read_parity),
    .bank_read_address(bank_read_address),
    .bank_read_merge(bank_read_merge),
    .bank_read_word_a(bank_read_word_a),
    .bank_read_word_b(bank_read_word_b),
    .bank_write_enable(bank_write_enable),
    .bank_write_parity(bank_write_parity),
    .bank_write_address(bank_write_address),
    .bank_write_merge(bank_write_merge),
    .bank_write_word_a(bank_write_word_a),
    .bank_write_word_b(bank_write_word_b),
    .resolve_read_enable(resolve_read_enable),
    .resolve_parity(resolve_parity),
    .resolve_label(resolve_label),
    .again_read_enable(again_read_enable),
    .again_label(again_label),
    .resolve_write_enable(resolve_write_enable),
    .resolve_write_label(resolve_write_label),
    .resolve_write_word(resolve_write_word),
    .resolve_merge(resolve_merge),
    .resolve_word_a(resolve_word_a),
    .resolve_word_b(resolve_word_b)
  );

  // closing: the drain has passed and nothing of the parity is in flight
  logic [1:0]                quiet;
  logic [1:0]                work_idle;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      work_idle[p] = !union_busy[p] && !fold_queue_busy[p] && !bank_busy[0][p] && !bank_busy[1][p];
      work_idle[p] = work_idle[p] && !((fold_reading || fold_adding) && fold_parity == 1'(p));
      quiet[p] = !drain_busy && !flush_pending[p] && work_idle[p];
    end
  end

  // stale work of an aborted event: its union loop, a fold already started
  // and the bank operations already taken
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst) begin
        stale[p] <= 1'b0;
      end else if (work_discard && labeling_parity == 1'(p)) begin
        stale[p] <= 1'b1;
      end else if (work_idle[p]) begin
        stale[p] <= 1'b0;
      end
    end
  end

  // resolver
  logic                      resolve_start;
  logic                      resolver_busy;
  logic                      resolver_done;
  logic [7:0]                clusters;
  logic [7:0]                overflow_clusters;
  logic [4:0]                candidates;
  logic [63:0]               list_word;
  logic [4:0]                next_index;
  logic                      head_parity;
  logic                      sending;
  logic                      send_parity;
  logic [1:0]                send_step;
  logic [4:0]                send_index;
  logic                      send_pending;
  logic                      pending_turn;
  logic                      pending_start;

  // Results leave in event order, so only the older of two events in flight
  // may be resolved or sent. It keeps its slot until its end word has gone.
  // A pending status comes after the complete event that held the other set
  // when it was queued, and before every event still in a set once that
  // event has gone.
  assign head_parity = (slot[0].state != SLOT_FREE && slot[1].state != SLOT_FREE) ? !last_parity : slot[0].state == SLOT_FREE;
  assign pending_turn = pending_count != 2'd0 && !pending_hold[0];
  assign resolve_start = slot[head_parity].state == SLOT_READY && !pending_turn && !send_pending;
  assign pending_start = pending_turn && !send_pending && !sending && !resolver_busy && !resolver_done;
  // A pending status belongs to no set, and send_parity then names a set
  // that a newer event may be labeling, so its words read no list.
  assign resolve_parity = send_parity;

  topo_resolver u_resolver (
    .clk(clk),
    .rst(rst),
    .start(resolve_start),
    .written(written[head_parity]),
    .linked(linked[head_parity]),
    .sector_id(sector_id),
    .tau_emin(slot[send_parity].emin),
    .tau_seed_min(slot[send_parity].seed_min),
    .tau_core_min(slot[send_parity].core_min),
    .tau_width_max(slot[send_parity].width_max),
    .tau_box_max(slot[send_parity].box_max),
    .read_enable(resolve_read_enable),
    .read_label(resolve_label),
    .again_enable(again_read_enable),
    .again_label(again_label),
    .write_enable(resolve_write_enable),
    .write_label(resolve_write_label),
    .write_word(resolve_write_word),
    .list_read(sending && !send_pending),
    .list_index(next_index[3:0]),
    .read_merge(resolve_merge),
    .read_word_a(resolve_word_a),
    .read_word_b(resolve_word_b),
    .busy(resolver_busy),
    .done(resolver_done),
    .clusters(clusters),
    .overflow_clusters(overflow_clusters),
    .candidates(candidates),
    .list_word(list_word)
  );

  // result words: status, candidates, end of list
  localparam logic [1:0] STEP_STATUS = 2'd0;
  localparam logic [1:0] STEP_CANDIDATE = 2'd1;
  localparam logic [1:0] STEP_END = 2'd2;

  logic                      word_valid;
  logic [1:0]                word_kind;
  logic [63:0]               word_data;
  logic                      word_taken;
  event_t                    sent;
  logic [4:0]                sent_candidates;
  logic [7:0]                sent_clusters;

  assign sent = send_pending ? pending[0] : slot[send_parity];
  assign sent_candidates = sent.discarded ? 5'd0 : candidates;
  assign sent_clusters = sent.discarded ? 8'd0 : clusters;

  always_comb begin
    word_valid = sending;
    word_kind = KIND_STATUS;
    word_data = '0;
    case (send_step)
      STEP_STATUS: begin
        word_kind = KIND_STATUS;
        word_data[63:54] = sent.event_id;
        word_data[48] = sent.discarded && !sent.by_reset;
        word_data[49] = sent.label_overflow && !sent.by_reset;
        word_data[50] = sent.run_drop && !sent.by_reset;
        word_data[51] = !sent.discarded && overflow_clusters != 8'd0;
        word_data[52] = sent.discarded && sent.by_reset;
        word_data[47:40] = sent_clusters;
        word_data[39:35] = sent_candidates;
        word_data[34:25] = sent.by_reset ? 10'd0 : sent.cycles;
        word_data[24:17] = sent.by_reset ? 8'd0 : sent.runs_dropped;
        word_data[16:9] = sent.discarded ? 8'd0 : overflow_clusters;
      end
      STEP_CANDIDATE: begin
        word_kind = KIND_CANDIDATE;
        word_data = list_word;
      end
      default: begin
        word_kind = KIND_END;
        word_data[63:54] = sent.event_id;
      end
    endcase
  end

  // output register
  assign word_taken = word_valid && (!result_valid || result_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else if (word_taken) begin
      result_valid <= 1'b1;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_taken) begin
      result_kind <= word_kind;
      result_parity <= sent.event_id[0];
      result_data <= word_data;
    end
  end

  // The list word of the next index is read a cycle ahead.
  always_comb begin
    next_index = send_index;
    if (resolver_done || pending_start) begin
      next_index = 5'd0;
    end else if (word_taken && send_step == STEP_CANDIDATE) begin
      next_index = send_index + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sending <= 1'b0;
      send_step <= STEP_STATUS;
      send_index <= 5'd0;
    end else if (resolver_done || pending_start) begin
      sending <= 1'b1;
      send_step <= STEP_STATUS;
      send_index <= 5'd0;
    end else if (word_taken) begin
      case (send_step)
        STEP_STATUS: begin
          send_step <= (sent_candidates == 5'd0) ? STEP_END : STEP_CANDIDATE;
        end
        STEP_CANDIDATE: begin
          send_index <= send_index + 5'd1;
          if (send_index + 5'd1 == sent_candidates) begin
            send_step <= STEP_END;
          end
        end
        default: begin
          sending <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (resolve_start) begin
      send_parity <= head_parity;
    end
  end

  // pending statuses of truncated events
  logic [1:0]                queue_now;
  logic                      queue_parity;
  logic                      slot_end;
  logic [1:0]                count_after;
  logic                      queued_hold;

  // A truncated event's slot passes its status to the queue in the cycle
  // after the abort. It waits for the other set's event, which is older,
  // unless that event's end word leaves in the same cycle.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      queue_now[p] = slot[p].state == SLOT_CLOSING && slot[p].discarded;
    end
  end

  assign queue_parity = queue_now[1];
  assign slot_end = sent_end && !send_pending;
  assign queued_hold = slot[!queue_parity].state != SLOT_FREE && !(slot_end && send_parity == !queue_parity);
  assign count_after = pending_count - 2'((sent_end && send_pending) ? 1 : 0);

  always_ff @(posedge clk) begin
    if (rst) begin
      send_pending <= 1'b0;
      pending_count <= 2'd0;
      pending_hold <= '0;
    end else begin
      if (pending_start) begin
        send_pending <= 1'b1;
      end else if (sent_end) begin
        send_pending <= 1'b0;
      end

      // An end word of a set's event frees the statuses queued behind it
      for (int i = 0; i < PENDING_DEPTH; i++) begin
        if (slot_end && pending_hold_set[i] == send_parity) begin
          pending_hold[i] <= 1'b0;
        end
      end

      if (sent_end && send_pending) begin
        pending[0] <= pending[1];
        pending_hold[0] <= pending_hold[1];
        pending_hold_set[0] <= pending_hold_set[1];
      end

      // with the queue full the newest entry is replaced
      if (|queue_now) begin
        if (count_after == 2'(PENDING_DEPTH)) begin
          pending[PENDING_DEPTH-1] <= slot[queue_parity];
          pending_hold[PENDING_DEPTH-1] <= queued_hold;
          pending_hold_set[PENDING_DEPTH-1] <= !queue_parity;
        end else begin
          pending[count_after[0]] <= slot[queue_parity];
          pending_hold[count_after[0]] <= queued_hold;
          pending_hold_set[count_after[0]] <= !queue_parity;
        end
        pending_count <= (count_after == 2'(PENDING_DEPTH)) ? count_after : count_after + 2'd1;
      end else begin
        pending_count <= count_after;
      end
    end
  end

  // event slots
  logic                      sent_end;

  assign sent_end = word_taken && send_step == STEP_END;

  always_ff @(posedge clk) begin
    if (rst) begin
      labeling <= 1'b0;
      labeling_parity <= 1'b0;
      labeling_sequence <= 1'b0;
      last_parity <= 1'b1;
      last_event_parity <= 1'b1;
      slot[0].state <= SLOT_FREE;
      slot[1].state <= SLOT_FREE;
    end else begin
      // open on the first word, close on the last chunk or an abort
      if (accept && opening) begin
        labeling <= 1'b1;
        labeling_parity <= open_set;
        labeling_sequence <= !labeling_sequence;
        last_parity <= open_set;
        last_event_parity <= cell_event_id[0];
        slot[open_set].state <= SLOT_OPEN;
        slot[open_set].event_id <= cell_event_id;
        slot[open_set].discarded <= 1'b0;
        slot[open_set].by_reset <= 1'b0;
        slot[open_set].label_overflow <= 1'b0;
        slot[open_set].runs_dropped <= 8'd0;
        slot[open_set].run_drop <= 1'b0;
        slot[open_set].cycles <= 10'd0;
        slot[open_set].emin <= tau_emin;
        slot[open_set].seed_min <= tau_seed_min;
        slot[open_set].core_min <= tau_core_min;
        slot[open_set].width_max <= tau_width_max;
        slot[open_set].box_max <= tau_box_max;
      end else if (accept && cell_index == 8'd255) begin
        labeling <= 1'b0;
      end
      if (event_abort) begin
        labeling <= 1'b0;
      end

      for (int p = 0; p < 2; p++) begin
        if (!(accept && opening && open_set == 1'(p))) begin
          if (slot[p].state == SLOT_OPEN && labeling_parity == 1'(p) && (event_abort || last_chunk_taken)) begin
            slot[p].state <= SLOT_CLOSING;
            if (event_abort) begin
              slot[p].discarded <= 1'b1;
              slot[p].by_reset <= abort_by_reset;
            end
          end
          if (slot[p].state == SLOT_CLOSING && slot[p].discarded) begin
            slot[p].state <= SLOT_FREE;
          end else if (slot[p].state == SLOT_CLOSING && quiet[p]) begin
            slot[p].state <= SLOT_READY;
          end
          if (slot[p].state == SLOT_READY && resolve_start && head_parity == 1'(p)) begin
            slot[p].state <= SLOT_RESOLVING;
          end
          if (slot[p].state == SLOT_RESOLVING && sent_end && !send_pending && send_parity == 1'(p)) begin
            slot[p].state <= SLOT_FREE;
          end

          // event flags and counts
          if (slot[p].state == SLOT_OPEN || slot[p].state == SLOT_CLOSING) begin
            logic [8:0] drops;
            drops = 9'(flush_drops[p]) + 9'(union_drops[p]);
            if (drops != 9'd0) begin
              slot[p].run_drop <= 1'b1;
              slot[p].runs_dropped <= (9'(slot[p].runs_dropped) + drops > 9'd255) ? 8'hff : slot[p].runs_dropped + drops[7:0];
            end
            if (label_overflow[p]) begin
              slot[p].label_overflow <= 1'b1;
            end
          end
          if (slot[p].state == SLOT_OPEN && labeling_parity == 1'(p) && chunk_valid && slot[p].cycles != 10'h3ff) begin
            slot[p].cycles <= slot[p].cycles + 10'd1;
          end
        end
      end
    end
  end

  assign busy = labeling || chunk_valid || result_valid || slot[0].state != SLOT_FREE || slot[1].state != SLOT_FREE
                || pending_count != 2'd0 || (|stale);

  // At the link rate a table set is free for a new event. Both can still be
  // held by complete events after a repeated parity or by result words that
  // the port did not take. A word held in the output register counts even
  // in the cycle in which the next event's results start.
  logic                      result_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_wait <= 1'b0;
    end else if (result_valid && !result_ready) begin
      result_wait <= 1'b1;
    end else if (resolve_start) begin
      result_wait <= 1'b0;
    end
  end

  assert property (@(posedge clk) disable iff (rst)
    opening_blocked |-> cell_event_id[0] == last_event_parity || result_wait);

  // the next event's first word waits for the last chunk, 8 empty steps and
  // 3 stalls
  logic [3:0]                drain_run;

  always_ff @(posedge clk) begin
    if (rst || !opening_drain) begin
      drain_run <= 4'd0;
    end else if (drain_run != 4'hf) begin
      drain_run <= drain_run + 4'd1;
    end
  end

  assert property (@(posedge clk) disable iff (rst) opening_drain |-> drain_run < 4'(ROW_CHUNKS + 4));

  // An aborted event's stale work ends before the event that opens next in
  // its set makes its own first flush or union, a row later, so that the
  // flags held clear meanwhile lose nothing of it
  for (genvar p = 0; p < 2; p++) begin : g_stale_alone
    assert property (@(posedge clk) disable iff (rst)
      stale[p] |-> !(flush_valid[0] && flush_parity[0] == 1'(p)) && !(flush_valid[1] && flush_parity[1] == 1'(p))
                   && !((|union_request) && union_request_parity == 1'(p)));
  end

  // The stale work is the union loop (3 cycles), a fold already started
  // (6) and the bank operations already taken (2), which overlap
  localparam int STALE_BOUND = 7;

  logic [3:0]                stale_run [2];

  for (genvar p = 0; p < 2; p++) begin : g_stale_bound
    always_ff @(posedge clk) begin
      if (rst || !stale[p]) begin
        stale_run[p] <= 4'd0;
      end else if (stale_run[p] != 4'hf) begin
        stale_run[p] <= stale_run[p] + 4'd1;
      end
    end

    assert property (@(posedge clk) disable iff (rst) stale[p] |-> stale_run[p] < 4'(STALE_BOUND));
  end

  // a pending status is never sent twice
  assert property (@(posedge clk) disable iff (rst) pending_start |-> pending_count != 2'd0);

  // The resolver's reads and its write-back use the closed event's tables,
  // which no bank pipeline reads or writes during the walk. A meeting would
  // lose one of the two accesses: a bank read takes the read port from the
  // resolver, and the resolver's write takes word A's write port from a bank.
  for (genvar b = 0; b < 2; b++) begin : g_resolver_alone
    assert property (@(posedge clk) disable iff (rst)
      resolve_write_enable && resolve_write_label[6] == 1'(b) |-> !(bank_write_enable[b] && bank_write_parity[b] == resolve_parity));
    assert property (@(posedge clk) disable iff (rst)
      (resolve_read_enable && resolve_label[6] == 1'(b)) || (again_read_enable && again_label[6] == 1'(b))
      |-> !(bank_read_enable[b] && bank_read_parity[b] == resolve_parity));
  end

  // one event at a time in the resolver and the result words
  assert property (@(posedge clk) disable iff (rst)
    resolve_start || pending_start |-> !resolver_busy && !resolver_done && !sending && !send_pending);

  // at most 3 stall cycles from one row's first chunk to the next
  logic [2:0]                row_stalls;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_stalls <= 3'd0;
    end else if (chunk_take && chunk_number == 4'd0) begin
      row_stalls <= 3'd0;
    end else if (boundary_stall || drain_wait) begin
      row_stalls <= row_stalls + 3'd1;
    end
  end

  assert property (@(posedge clk) disable iff (rst) boundary_stall || drain_wait |-> row_stalls < 3'd3);

  // A first word may also wait for a set and for the drain, each bounded
  // above. Any other wait is the labeler's, within its stalls.
  logic                      first_word_wait;

  assign first_word_wait = opening_blocked || opening_drain;

  generate
    if (CELLS_PER_CYCLE == 8) begin : g_ready_check
      logic [2:0] wait_run;
      always_ff @(posedge clk) begin
        if (rst || !cell_valid || cell_ready || first_word_wait) begin
          wait_run <= 3'd0;
        end else if (wait_run != 3'd7) begin
          wait_run <= wait_run + 3'd1;
        end
      end
      assert property (@(posedge clk) disable iff (rst) cell_valid && !cell_ready && !first_word_wait |-> wait_run < 3'd3);
    end
  endgenerate

endmodule
