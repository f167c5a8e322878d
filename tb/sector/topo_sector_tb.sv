// Self-checking testbench of topo_sector against the reference model
`timescale 1ns / 1ps

module topo_sector_tb;
  import topo_model_pkg::*;
  import topo_sector_tb_pkg::*;

  localparam int ROW_CYCLES = (64 + topo_pkg::CELLS_PER_CYCLE - 1) / topo_pkg::CELLS_PER_CYCLE;
  localparam int EVENT_CYCLES_MIN = 32 * ROW_CYCLES;
  localparam int EVENT_CYCLES_MAX = 32 * (ROW_CYCLES + 3);
  localparam int EVENT_PERIOD = 360;
  localparam realtime LINK_PERIOD = 1.5625;

  // Words that reach the FIFO within this many link cycles after a reset
  // ends must be taken; earlier ones may be dropped.
  localparam int LINK_ACCEPT_CYCLES = 8;
  localparam int CORE_ACCEPT_CYCLES = 6;

  // run selection
  string       test_name = "directed";
  int unsigned seed = 1;
  realtime     core_period = 1.111;
  bit [2:0]    sector = 3'd5;

  // design ports
  logic         link_clk = 1'b0;
  logic         link_rst_n = 1'b0;
  logic         link_valid = 1'b0;
  logic [127:0] link_data = '0;
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [2:0]   sector_id;
  logic         cand_valid;
  logic         cand_ready = 1'b0;
  logic [66:0]  cand_data;
  logic         cfg_up_valid;
  logic         cfg_up_ready = 1'b0;
  logic [30:0]  cfg_up_data;
  logic         cfg_dn_valid = 1'b0;
  logic         cfg_dn_ready;
  logic [26:0]  cfg_dn_data = '0;
  logic         event_start;
  logic [9:0]   event_id;
  logic         sector_idle;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  topo_sector dut (
    .link_clk     (link_clk),
    .link_rst_n   (link_rst_n),
    .link_valid   (link_valid),
    .link_data    (link_data),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .sector_id    (sector_id),
    .cand_valid   (cand_valid),
    .cand_ready   (cand_ready),
    .cand_data    (cand_data),
    .cfg_up_valid (cfg_up_valid),
    .cfg_up_ready (cfg_up_ready),
    .cfg_up_data  (cfg_up_data),
    .cfg_dn_valid (cfg_dn_valid),
    .cfg_dn_ready (cfg_dn_ready),
    .cfg_dn_data  (cfg_dn_data),
    .event_start  (event_start),
    .event_id     (event_id),
    .sector_idle  (sector_idle),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  assign sector_id = sector;

  // errors and end of run
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %0.1f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors, stopping");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // clocks
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) core_period = text.atoreal();
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.37;
    forever #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
  end

  // random sources: stimulus and port policy apart, so that a policy change
  // keeps the same events
  topo_random stimulus_random;
  topo_random policy_random;

  // register state as the bench sees it
  topo_sector_config cfg;
  topo_sector_config cfg_before_write;
  longint last_write_cycle = -1000;

  // cycle counters
  longint core_cycle = 0;

  // reset bookkeeping
  bit     checks_enabled = 1'b0;
  longint core_reset_assert_cycle = -1;
  longint core_reset_release_cycle = -1000;
  realtime reset_quiet_time = 0;
  int     reset_discard_next = 0;          // 0 must be clear, 1 must be set, 2 either

  // link side
  bit [128:0]   link_words [$];
  topo_tb_event link_owners [$];
  bit           idle_words = 1'b0;
  topo_tb_packet_t sent_packets [$];
  int           packets_sent = 0;
  int           packets_lost = 0;
  int           packets_dropped = 0;
  bit           allow_cfg_drops = 1'b0;
  realtime      last_packet_time = 0;
  realtime      first_drop_time = 0;
  int           packets_received = 0;
  topo_tb_packet_t rider_packets [$];
  int           rider_spacing = 32;

  // events
  topo_tb_event sent_events [$];
  topo_tb_event started_events [$];
  int           event_number = 0;
  bit [9:0]     next_event_id = 10'd1000;
  int           events_ended = 0;
  int           events_vanished = 0;
  int           events_checked = 0;
  int           events_discarded = 0;
  int           largest_event_cycles = 0;
  int           largest_start_latency = 0;
  int           runs_dropped_total = 0;
  int           label_ovf_events = 0;
  int           run_drop_events = 0;
  int           cfg_drop_flags = 0;
  realtime      first_cfg_drop_flag_time = 0;
  bit [9:0]     last_event_id;
  bit           event_id_known = 1'b0;

  // counters after each status word (index = status words so far)
  bit [15:0] history_events [$];
  bit [15:0] history_fifo_ovfs [$];
  bit [15:0] history_label_ovfs [$];
  bit [15:0] history_run_drops [$];
  bit [15:0] history_reset_discards [$];
  bit [15:0] history_max_event_cycles [$];

  // candidate port state
  typedef enum {PORT_STATUS, PORT_LIST, PORT_END} port_state_t;
  port_state_t  port_state = PORT_STATUS;
  topo_tb_event port_event;
  bit [63:0]    port_status;
  int           port_remaining;
  int           port_index;
  bit           port_compare;
  bit           port_match_result;
  bit           port_match_alternate;
  bit           port_link_discard;
  bit [63:0]    port_words [$];
  int           cand_ready_percent = 100;
  int           cfg_up_ready_percent = 100;

  // previous samples for protocol checks
  bit           last_cand_stalled = 1'b0;
  bit [66:0]    last_cand_data;
  bit           last_up_stalled = 1'b0;
  bit [30:0]    last_up_data;
  bit           last_event_start = 1'b0;
  int           cand_valid_run = 0;

  // router
  typedef enum {ROUTER_IDLE, ROUTER_PRESENT, ROUTER_WAIT, ROUTER_OTHER} router_state_t;
  router_state_t   router_state = ROUTER_IDLE;
  topo_tb_access_t direct_accesses [$];
  topo_tb_access_t router_access;
  longint          router_accept_cycle;
  int              router_statuses_at_accept;
  int              router_lost_at_accept;
  int              router_other_cycles;
  bit              router_direct_turn = 1'b0;
  int              accesses_done = 0;
  bit [15:0]       last_read_data;
  bit              code_word_written [256];
  bit              ready_fault_seen = 1'b0;
  longint          response_moved_cycle = -10;
  bit              cand_hold = 1'b0;
  bit              idle_fault_seen = 1'b0;
  longint          link_reset_assert_cycle = -1;

  // sector_idle tracking
  longint idle_high_since = -1;

  //--------------------------------------------------------------------------
  // link driver

  bit [128:0]      link_word;
  topo_tb_event    link_owner;
  topo_tb_packet_t link_packet;

  always @(negedge link_clk) begin
    if (link_words.size() > 0) begin
      link_word = link_words.pop_front();
      link_owner = link_owners.pop_front();
      link_valid = link_word[128];
      link_data = link_word[127:0];
      if (link_word[128] && link_word[99]) begin
        link_packet.write = link_word[100];
        link_packet.dest = link_word[104:101];
        link_packet.addr = link_word[111:105];
        link_packet.data = link_word[127:112];
        link_packet.sent_time = $realtime;
        link_packet.may_lose = !link_rst_n || !core_rst_n || ($realtime < reset_quiet_time);
        sent_packets.push_back(link_packet);
        packets_sent++;
        last_packet_time = $realtime;
      end
      if (link_owner != null && link_word[128] && link_word[80]) begin
        if (link_word[88:81] == 8'd0 && !link_owner.first_sent) begin
          link_owner.first_sent = 1'b1;
          link_owner.first_word_time = $realtime;
        end
        if (link_word[88:81] == 8'd255) begin
          link_owner.last_sent = 1'b1;
          link_owner.last_word_time = $realtime;
        end
      end
    end else begin
      link_valid = idle_words;
      link_data = '0;
    end
  end

  //--------------------------------------------------------------------------
  // expected results

  function automatic bit register_write_kind(bit [6:0] addr);
    return (addr >= REG_CONTROL && addr <= REG_TAU_BOX_MAX) || (addr >= REG_SEED_THR && addr <= 7'h2F);
  endfunction

  // Values are sampled when an event opens. A write whose response is close
  // to that moment may land on either side of it, so both are computed.
  function automatic void expect_event(topo_tb_event event_record);
    topo_sector_config alternate = null;
    event_record.result = topo_model_sector_event(cfg, event_record.grid, sector);
    if (router_state == ROUTER_WAIT && router_access.write && register_write_kind(router_access.addr)) begin
      alternate = cfg.copy();
      alternate.write_register(router_access.addr, router_access.data);
    end else if (core_cycle - last_write_cycle <= 8 && cfg_before_write != null) begin
      alternate = cfg_before_write;
    end
    event_record.alternate = (alternate == null) ? null : topo_model_sector_event(alternate, event_record.grid, sector);
  endfunction

  function automatic void start_event(bit [9:0] id);
    topo_tb_event event_record;
    while (sent_events.size() > 0 && sent_events[0].event_id != id && sent_events[0].may_vanish) begin
      event_record = sent_events.pop_front();
      events_vanished++;
      note($sformatf("event %0d (id %0d, %s) never started", event_record.number, event_record.event_id, event_record.name));
    end
    if (sent_events.size() == 0) begin
      fail($sformatf("event_start with id %0d, but no event was sent", id));
      return;
    end
    if (sent_events[0].event_id != id) begin
      fail($sformatf("event_start with id %0d, expected id %0d (%s)", id, sent_events[0].event_id, sent_events[0].name));
      return;
    end
    event_record = sent_events.pop_front();
    event_record.start_cycle = core_cycle;
    if (event_record.first_sent) begin
      int latency = int'(($realtime - event_record.first_word_time) / core_period);
      if (latency > largest_start_latency) largest_start_latency = latency;
    end else begin
      fail($sformatf("event_start for id %0d before its word 0 was sent", id));
    end
    expect_event(event_record);
    started_events.push_back(event_record);
  endfunction

  //--------------------------------------------------------------------------
  // candidate port words

  function automatic string describe_candidate(bit [63:0] word);
    return $sformatf("E %0d tau %0d ovf %0d sector %0d cx %0d cy %0d wx %0d wy %0d cf %0d lsb %0d",
                     word[63:47], word[46], word[45], word[44:42], word[41:32], word[31:23],
                     word[22:16], word[15:9], word[8:1], word[0]);
  endfunction

  function automatic string describe_status(bit [63:0] word);
    return $sformatf("id %0d flags cfg %0d reset %0d covf %0d rdrop %0d lovf %0d fovf %0d clusters %0d candidates %0d cycles %0d runs %0d ovfs %0d low %0h",
                     word[63:54], word[53], word[52], word[51], word[50], word[49], word[48], word[47:40],
                     word[39:35], word[34:25], word[24:17], word[16:9], word[8:0]);
  endfunction

  function automatic bit candidate_matches(topo_sector_result result, int index, bit [63:0] word);
    bit [63:0] expected;
    if (result == null || index >= result.candidates.size()) return 1'b0;
    expected = result.candidates[index];
    if (expected[45]) return (word[63:42] == expected[63:42]) && (word[0] == 1'b0);
    return word == expected;
  endfunction

  function automatic bit status_matches(topo_sector_result result, bit [63:0] status);
    if (result == null) return 1'b0;
    return status[47:40] == result.status_clusters()
           && status[39:35] == result.status_candidates()
           && status[51] == result.cluster_ovf
           && status[16:9] == result.status_overflow_clusters();
  endfunction

  function automatic void push_history(bit [63:0] status);
    bit [15:0] value;
    value = history_events[$] + 16'd1;
    history_events.push_back(value);
    value = history_fifo_ovfs[$];
    if (status[48] && value != 16'hFFFF) value++;
    history_fifo_ovfs.push_back(value);
    value = history_label_ovfs[$];
    if (status[49] && value != 16'hFFFF) value++;
    history_label_ovfs.push_back(value);
    value = 16'(saturate(longint'(history_run_drops[$]) + longint'(status[24:17]), 16));
    history_run_drops.push_back(value);
    value = history_reset_discards[$];
    if (port_link_discard && value != 16'hFFFF) value++;
    history_reset_discards.push_back(value);
    value = history_max_event_cycles[$];
    if (16'(status[34:25]) > value) value = 16'(status[34:25]);
    history_max_event_cycles.push_back(value);
  endfunction

  function automatic void clear_history();
    history_events = '{16'd0};
    history_fifo_ovfs = '{16'd0};
    history_label_ovfs = '{16'd0};
    history_run_drops = '{16'd0};
    history_reset_discards = '{16'd0};
    history_max_event_cycles = '{16'd0};
  endfunction

  function automatic void take_status(bit [63:0] status, bit parity);
    bit fifo_ovf = status[48];
    bit label_ovf = status[49];
    bit run_drop = status[50];
    bit cluster_ovf = status[51];
    bit reset_discard = status[52];
    bit discarded;
    topo_tb_event event_record;

    cfg.count_event_cycles(status[34:25]);

    // cut events whose status a later cut event replaced
    while (started_events.size() > 1 && started_events[0].status_may_vanish && started_events[0].event_id != status[63:54]) begin
      event_record = started_events.pop_front();
      note($sformatf("event %0d (id %0d, %s) sent no status", event_record.number, event_record.event_id, event_record.name));
    end

    if (started_events.size() == 0) begin
      fail($sformatf("status word with no event started: %s", describe_status(status)));
      port_event = null;
    end else begin
      event_record = started_events.pop_front();
      port_event = event_record;
    end
    port_status = status;
    port_remaining = status[39:35];
    port_index = 0;
    port_words.delete();
    port_state = (port_remaining == 0) ? PORT_END : PORT_LIST;
    port_compare = 1'b0;
    port_link_discard = 1'b0;
    if (event_record == null) return;

    if (status[63:54] != event_record.event_id || parity != event_record.event_id[0])
      fail($sformatf("status word of id %0d (parity %0d), expected id %0d", status[63:54], parity, event_record.event_id));
    if (status[8:0] != 0) fail($sformatf("status low bits not zero: %s", describe_status(status)));
    if (status[39:35] > 16) fail($sformatf("more than 16 candidates announced: %s", describe_status(status)));
    if (status[39:35] != ((status[47:40] > 16) ? 16 : status[47:40]))
      fail($sformatf("CANDIDATES is not min(16, CLUSTERS): %s", describe_status(status)));
    if (run_drop != (status[24:17] != 0)) fail($sformatf("RUN_DROP and RUNS_DROPPED disagree: %s", describe_status(status)));
    if (cluster_ovf != (status[16:9] != 0)) fail($sformatf("CLUSTER_OVF and OVF_CLUSTERS disagree: %s", describe_status(status)));
    if (status[16:9] > status[47:40]) fail($sformatf("more overflowed clusters than clusters: %s", describe_status(status)));
    if (status[47:40] > 128) fail($sformatf("more than 128 clusters: %s", describe_status(status)));

    // discards
    discarded = fifo_ovf || (reset_discard && status[47:40] == 0 && (event_record.must_reset_discard || event_record.may_reset_discard));
    if (fifo_ovf && (status[47:40] != 0 || status[39:35] != 0))
      fail($sformatf("discarded event with clusters: %s", describe_status(status)));
    if (event_record.expect_abort && !fifo_ovf)
      fail($sformatf("event %s was sent broken but FIFO_OVF is clear: %s", event_record.name, describe_status(status)));
    if (fifo_ovf && !event_record.expect_abort && !event_record.may_abort)
      fail($sformatf("FIFO_OVF on an intact event %s: %s", event_record.name, describe_status(status)));
    if (event_record.must_reset_discard) begin
      if (!reset_discard || fifo_ovf || status[47:40] != 0 || label_ovf || run_drop || cluster_ovf)
        fail($sformatf("event %s in flight at a link reset must report RESET_DISCARD alone: %s", event_record.name, describe_status(status)));
    end
    if (reset_discard && status[47:40] == 0 && !fifo_ovf && (event_record.must_reset_discard || event_record.may_reset_discard))
      if (status[39:35] != 0) fail("reset-discarded event announces candidates");

    // RESET_DISCARD against the resets since the previous status word
    if (!event_record.must_reset_discard && !event_record.may_reset_discard) begin
      if (reset_discard_next == 0 && reset_discard)
        fail($sformatf("RESET_DISCARD set with no reset discard: %s", describe_status(status)));
      if (reset_discard_next == 1 && !reset_discard)
        fail($sformatf("RESET_DISCARD clear after a core reset in mid-traffic: %s", describe_status(status)));
    end
    if (reset_discard_next == 2 && !event_record.must_reset_discard)
      note($sformatf("first status after a reset while idle or between events has RESET_DISCARD %0d", reset_discard));
    port_link_discard = reset_discard && !fifo_ovf && status[47:40] == 0 && reset_discard_next != 1
                        && (event_record.must_reset_discard || event_record.may_reset_discard);
    reset_discard_next = 0;

    // configuration drops
    if (status[53]) begin
      if (cfg_drop_flags == 0) first_cfg_drop_flag_time = $realtime;
      cfg_drop_flags++;
    end

    // labeling time
    if (!discarded) begin
      int cycles = status[34:25];
      if (cycles < EVENT_CYCLES_MIN || cycles > EVENT_CYCLES_MAX)
        fail($sformatf("EVENT_CYCLES %0d outside %0d..%0d: %s", cycles, EVENT_CYCLES_MIN, EVENT_CYCLES_MAX, describe_status(status)));
      if (cycles > largest_event_cycles) largest_event_cycles = cycles;
    end

    if (discarded) events_discarded++;
    if (label_ovf) label_ovf_events++;
    if (run_drop) run_drop_events++;
    runs_dropped_total += status[24:17];

    // model comparison
    if (!discarded && event_record.intact) begin
      if (label_ovf != event_record.result.label_ovf
          && (event_record.alternate == null || label_ovf != event_record.alternate.label_ovf))
        fail($sformatf("LABEL_OVF %0d, model needs %0d labels (%s): %s", label_ovf, event_record.result.labels,
                       event_record.name, describe_status(status)));
      if (event_record.expect_no_drop && (label_ovf || run_drop))
        fail($sformatf("event %s must run without drops: %s", event_record.name, describe_status(status)));
      port_compare = !label_ovf && !run_drop;
    end
    if ($test$plusargs("verbose")) note($sformatf("event %0d (%s): %s", event_record.number, event_record.name, describe_status(status)));
    port_match_result = status_matches(event_record.result, status);
    port_match_alternate = status_matches(event_record.alternate, status);
  endfunction

  function automatic void report_mismatch(topo_sector_result result, string which);
    $display("  %s model: clusters %0d candidates %0d overflowed %0d labels %0d", which, result.clusters,
             result.candidates.size(), result.overflow_clusters, result.labels);
    foreach (result.candidates[k]) $display("    expected %0d: %s", k, describe_candidate(result.candidates[k]));
    foreach (result.records[k])
      $display("    cluster at row %0d column %0d: %0d cells, E %0d, rows %0d..%0d, columns %0d..%0d", result.records[k].position / 64,
               result.records[k].position % 64, result.records[k].cells, result.records[k].energy, result.records[k].row_min,
               result.records[k].row_max, result.records[k].column_min, result.records[k].column_max);
  endfunction

  // the grid of a failing event, one row a line, for a directed copy
  function automatic void dump_grid(topo_grid_t grid);
    for (int row = 0; row < 32; row++) begin
      string line = "";
      for (int column = 0; column < 64; column++) line = {line, $sformatf(" %3d", grid[row][column])};
      $display("    row %2d:%s", row, line);
    end
  endfunction

  function automatic void finish_list();
    topo_tb_event event_record = port_event;
    port_state = PORT_STATUS;
    port_event = null;
    if (event_record == null) return;
    events_ended++;
    if (port_compare) begin
      events_checked++;
      if (!port_match_result && !port_match_alternate) begin
        fail($sformatf("event %0d (%s, id %0d) differs from the model: %s", event_record.number, event_record.name,
                       event_record.event_id, describe_status(port_status)));
        foreach (port_words[k]) $display("    sent %0d: %s", k, describe_candidate(port_words[k]));
        report_mismatch(event_record.result, "primary");
        if (event_record.alternate != null) report_mismatch(event_record.alternate, "alternate");
        if ($test$plusargs("dump")) dump_grid(event_record.grid);
      end
    end
  endfunction

  function automatic void take_candidate(bit [63:0] word, bit parity);
    if (port_state != PORT_LIST) begin
      fail($sformatf("candidate word outside a list: %s", describe_candidate(word)));
      return;
    end
    if (port_event != null && parity != port_event.event_id[0]) fail("candidate parity differs from the event");
    if (word[44:42] != sector) fail($sformatf("candidate SECTOR %0d: %s", word[44:42], describe_candidate(word)));
    if (word[0] != 1'b0) fail($sformatf("candidate bit 0 set: %s", describe_candidate(word)));
    if (word[45] && word[46]) fail($sformatf("overflowed candidate with TAU: %s", describe_candidate(word)));
    if (port_words.size() > 0 && word[63:47] > port_words[$][63:47])
      fail($sformatf("candidates out of order: %s after %s", describe_candidate(word), describe_candidate(port_words[$])));
    if (port_event != null) begin
      if (!candidate_matches(port_event.result, port_index, word)) port_match_result = 1'b0;
      if (!candidate_matches(port_event.alternate, port_index, word)) port_match_alternate = 1'b0;
    end
    port_words.push_back(word);
    port_index++;
    port_remaining--;
    if (port_remaining == 0) port_state = PORT_END;
  endfunction

  function automatic void take_end(bit [63:0] word, bit parity);
    if (port_state != PORT_END) begin
      fail($sformatf("end-of-list word while %0d candidates are still due", port_remaining));
    end
    if (port_event != null && (word[63:54] != port_event.event_id || parity != port_event.event_id[0]))
      fail($sformatf("end word of id %0d, expected %0d", word[63:54], port_event.event_id));
    if (word[53:0] != 0) fail($sformatf("end word payload not zero: %h", word));
    push_history(port_status);
    finish_list();
  endfunction

  function automatic bit [15:0] counter_expected(bit [6:0] addr, int index);
    case (addr)
      REG_EVENTS: return history_events[index];
      REG_FIFO_OVFS: return history_fifo_ovfs[index];
      REG_LABEL_OVFS: return history_label_ovfs[index];
      REG_RUN_DROPS: return history_run_drops[index];
      REG_MAX_EVENT_CYCLES: return history_max_event_cycles[index];
      default: return history_reset_discards[index];
    endcase
  endfunction

  function automatic void take_response(bit [63:0] word, bit parity);
    bit [15:0] expected_data;
    bit        expected_error;
    bit        counter;
    bit        unwritten_code_read = 1'b0;
    if (parity != 1'b0) fail("response with parity bit set");
    if (router_state != ROUTER_WAIT) begin
      fail($sformatf("response with no access pending: %h", word));
      return;
    end
    counter = router_access.addr >= REG_EVENTS && router_access.addr <= REG_MAX_EVENT_CYCLES;
    if (router_access.write && register_write_kind(router_access.addr)) begin
      cfg_before_write = cfg.copy();
      last_write_cycle = core_cycle;
    end
    // The code table is not reset, so a CODE_DATA read of a word that no
    // write has reached returns whatever the memory holds. Its data is not
    // compared; the rest of the response still is.
    if (router_access.addr == REG_CODE_DATA) begin
      if (router_access.write && cfg.code_addr[1:0] == 2'd3) code_word_written[cfg.code_addr[9:2]] = 1'b1;
      if (!router_access.write) unwritten_code_read = !code_word_written[cfg.code_addr[9:2]];
    end
    expected_data = cfg.access(router_access.write, router_access.addr, router_access.data, expected_error);
    if (word[63:60] != {1'b0, sector} || word[59] != router_access.write || word[58] != expected_error
        || word[57:55] != router_access.origin || word[54:48] != router_access.addr || word[31:0] != 0)
      fail($sformatf("response %h to %s of %h (data %h, origin %0d): expected responder %0d error %0d",
                     word, router_access.write ? "write" : "read", router_access.addr, router_access.data,
                     router_access.origin, sector, expected_error));
    else if (counter && router_access.addr == REG_CFG_DROPS) begin
      if (word[47:32] < 16'(router_lost_at_accept) || word[47:32] > 16'(packets_dropped + sent_packets.size()))
        fail($sformatf("CFG_DROPS read %0d, expected %0d..%0d", word[47:32], router_lost_at_accept, packets_dropped + sent_packets.size()));
    end else if (counter) begin
      bit found = 1'b0;
      int first = (router_statuses_at_accept > 0) ? router_statuses_at_accept - 1 : 0;
      for (int index = first; index < history_events.size(); index++)
        if (word[47:32] == counter_expected(router_access.addr, index)) found = 1'b1;
      // The history moves on at the end word, but the register already holds
      // a status word whose list is still on the port.
      if (router_access.addr == REG_MAX_EVENT_CYCLES && word[47:32] == 16'(cfg.max_event_cycles)) found = 1'b1;
      if (!found)
        fail($sformatf("counter %h read %0d, expected %0d (or up to %0d status words later)", router_access.addr,
                       word[47:32], counter_expected(router_access.addr, first), history_events.size() - 1 - first));
    end else if (word[47:32] != expected_data && !unwritten_code_read) begin
      fail($sformatf("response to %s of %h: data %h, expected %h", router_access.write ? "write" : "read",
                     router_access.addr, word[47:32], expected_data));
    end
    last_read_data = word[47:32];
    response_moved_cycle = core_cycle;
    router_state = ROUTER_IDLE;
    accesses_done++;
  endfunction

  function automatic void take_cand_word(bit [66:0] word);
    case (word[66:65])
      KIND_RESPONSE: take_response(word[63:0], word[64]);
      KIND_STATUS: begin
        if (port_state != PORT_STATUS) fail($sformatf("status word inside a list: %s", describe_status(word[63:0])));
        take_status(word[63:0], word[64]);
      end
      KIND_CANDIDATE: take_candidate(word[63:0], word[64]);
      default: take_end(word[63:0], word[64]);
    endcase
  endfunction

  //--------------------------------------------------------------------------
  // up queue

  function automatic void take_packet(bit [30:0] data);
    topo_tb_packet_t packet;
    bit matched = 1'b0;
    if (data[2:0] != sector) fail($sformatf("cfg_up origin %0d", data[2:0]));
    while (sent_packets.size() > 0) begin
      packet = sent_packets.pop_front();
      if (data[30:3] == {packet.write, packet.dest, packet.addr, packet.data}) begin
        matched = 1'b1;
        break;
      end
      packets_lost++;
      if (!packet.may_lose) begin
        if (packets_dropped == 0) first_drop_time = packet.sent_time;
        packets_dropped++;
      end
      if (!packet.may_lose && !allow_cfg_drops)
        fail($sformatf("packet (write %0d dest %0d addr %h data %h) was lost", packet.write, packet.dest, packet.addr, packet.data));
    end
    if (!matched) begin
      fail($sformatf("cfg_up packet %h was never sent", data));
      return;
    end
    packets_received++;
    if (packet.dest == {1'b0, sector} || (packet.dest == 4'd15 && packet.write)) begin
      router_access.write = packet.write;
      router_access.addr = packet.addr;
      router_access.data = packet.data;
      router_access.origin = sector;
      router_state = ROUTER_PRESENT;
    end else begin
      router_other_cycles = 14 + policy_random.range(0, 12);
      router_state = ROUTER_OTHER;
    end
  endfunction

  //--------------------------------------------------------------------------
  // core-side step, once a cycle at the falling edge: samples what the
  // design shows for the next rising edge and drives the inputs for it

  function automatic void core_reset_checks();
    if ((!core_rst_n && core_reset_assert_cycle >= 0 && core_cycle - core_reset_assert_cycle >= 4) || core_reset_active_window()) begin
      if (cand_valid) fail("cand_valid during core reset");
      if (cfg_up_valid) fail("cfg_up_valid during core reset");
      if (cfg_dn_ready) fail("cfg_dn_ready during core reset");
      if (event_start) fail("event_start during core reset");
      if (sector_idle && !idle_fault_seen) begin
        idle_fault_seen = 1'b1;
        fail("sector_idle during core reset");
      end
    end
    if (!link_rst_n && link_reset_assert_cycle >= 0 && core_cycle - link_reset_assert_cycle >= 10 && core_rst_n
        && sector_idle && !idle_fault_seen) begin
      idle_fault_seen = 1'b1;
      fail("sector_idle during link reset");
    end
    if (core_rst_n && link_rst_n) idle_fault_seen = 1'b0;
  endfunction

  function automatic bit core_reset_active_window();
    return core_rst_n && core_cycle - core_reset_release_cycle < 2 && core_reset_assert_cycle >= 0
           && core_reset_release_cycle - core_reset_assert_cycle >= 4;
  endfunction

  always @(negedge core_clk) begin
    bit        cand_take;
    bit        up_take;
    bit        next_ready;
    core_cycle++;

    core_reset_checks();

    // With its response gone and no other access pending, the sector must
    // show cfg_dn_ready again. It registers cand_ready, so one cycle passes
    // before its ready flop can see the move.
    if (checks_enabled && core_cycle == response_moved_cycle + 2 && core_rst_n && link_rst_n
        && $realtime > reset_quiet_time && !cfg_dn_ready)
      fail("cfg_dn_ready still low two cycles after the response moved");

    // protocol of the output registers
    if (checks_enabled && core_rst_n) begin
      if (last_cand_stalled && (!cand_valid || cand_data != last_cand_data))
        fail($sformatf("cand word changed or withdrawn while stalled: %h -> %0d %h", last_cand_data, cand_valid, cand_data));
      if (last_up_stalled && (!cfg_up_valid || cfg_up_data != last_up_data))
        fail("cfg_up word changed or withdrawn while stalled");
      // Events cut after one word can leave the FIFO in consecutive cycles,
      // each with a pulse of its own and its own EVENT_ID.
      if (event_start && last_event_start && event_id == last_event_id) fail("event_start longer than one cycle");
      if (!event_start && event_id_known && event_id != last_event_id) fail("event_id changed between event_start pulses");
    end

    // event start
    if (checks_enabled && core_rst_n && event_start) begin
      last_event_id = event_id;
      event_id_known = 1'b1;
      start_event(event_id);
    end
    last_event_start = event_start;

    // candidate port
    next_ready = policy_random.chance(cand_ready_percent) && !cand_hold;
    cand_ready = next_ready;
    cand_take = cand_valid && next_ready && core_rst_n && checks_enabled;
    if (cand_take) take_cand_word(cand_data);
    last_cand_stalled = cand_valid && !next_ready && core_rst_n;
    last_cand_data = cand_data;
    cand_valid_run = cand_valid ? cand_valid_run + 1 : 0;

    // up queue, one packet at a time as the router takes them
    next_ready = router_state == ROUTER_IDLE && !(router_direct_turn && direct_accesses.size() > 0)
                 && policy_random.chance(cfg_up_ready_percent);
    cfg_up_ready = next_ready;
    up_take = cfg_up_valid && next_ready && core_rst_n && checks_enabled;
    if (up_take) begin
      take_packet(cfg_up_data);
      router_direct_turn = 1'b1;
    end
    last_up_stalled = cfg_up_valid && !next_ready && core_rst_n;
    last_up_data = cfg_up_data;

    // router towards cfg_dn
    case (router_state)
      ROUTER_IDLE: begin
        if (!up_take && direct_accesses.size() > 0 && (router_direct_turn || !cfg_up_valid)) begin
          router_access = direct_accesses.pop_front();
          router_state = ROUTER_PRESENT;
          router_direct_turn = 1'b0;
        end
      end
      ROUTER_OTHER: begin
        router_other_cycles--;
        if (router_other_cycles <= 0) router_state = ROUTER_IDLE;
      end
      default: ;
    endcase
    if (router_state == ROUTER_PRESENT && !up_take) begin
      cfg_dn_valid = 1'b1;
      cfg_dn_data = {router_access.write, router_access.addr, router_access.data, router_access.origin};
      if (cfg_dn_ready) begin
        router_state = ROUTER_WAIT;
        router_accept_cycle = core_cycle;
        router_statuses_at_accept = history_events.size() - 1;
        router_lost_at_accept = packets_dropped;
      end
    end else begin
      cfg_dn_valid = 1'b0;
      cfg_dn_data = '0;
    end

    // an access or its response is pending
    if (checks_enabled && router_state == ROUTER_WAIT && core_cycle - router_accept_cycle >= 2 && cfg_dn_ready && !ready_fault_seen) begin
      ready_fault_seen = 1'b1;
      fail($sformatf("cfg_dn_ready %0d cycles after an access to %h was taken, response %s", core_cycle - router_accept_cycle,
                     router_access.addr, (cand_valid && cand_data[66:65] == KIND_RESPONSE) ? "waiting on the candidate port" : "not yet sent"));
    end
    if (router_state != ROUTER_WAIT) ready_fault_seen = 1'b0;
    if (router_state == ROUTER_WAIT && core_cycle - router_accept_cycle > 3000)
      fail($sformatf("no response to the access of %h", router_access.addr));

    // sector_idle against work in flight
    if (checks_enabled && core_rst_n && sector_idle) begin
      if (cand_valid_run >= 3) fail("sector_idle with a candidate-port word pending");
      if (started_events.size() > 0 && core_cycle - started_events[0].start_cycle >= 3)
        fail($sformatf("sector_idle while event %0d is in flight", started_events[0].event_id));
      if (router_state == ROUTER_WAIT && core_cycle - router_accept_cycle >= 3)
        fail("sector_idle with a configuration access pending");
    end
    if (sector_idle && core_rst_n) begin
      if (idle_high_since < 0) idle_high_since = core_cycle;
    end else begin
      idle_high_since = -1;
    end
  end

  //--------------------------------------------------------------------------
  // stimulus helpers

  function automatic topo_tb_event new_event(input topo_grid_t grid, input string name);
    topo_tb_event event_record = new();
    event_record.number = event_number++;
    event_record.event_id = next_event_id;
    next_event_id = next_event_id + 10'd1;
    event_record.grid = grid;
    event_record.name = name;
    return event_record;
  endfunction

  function automatic bit [128:0] event_word(topo_tb_event event_record, int index, bit [9:0] id);
    bit [127:0] word;
    word = topo_model_link_word(1'b1, 8'(index), id, event_record.grid);
    if (rider_packets.size() > 0 && (index % rider_spacing) == rider_spacing - 1) begin
      topo_tb_packet_t packet = rider_packets.pop_front();
      word[99] = 1'b1;
      word[100] = packet.write;
      word[104:101] = packet.dest;
      word[111:105] = packet.addr;
      word[127:112] = packet.data;
    end
    return {1'b1, word};
  endfunction

  // queue an event on the link; break_kind 1 drops word break_index, 2 changes
  // the event id from break_index on, 3 stops after break_index words
  function automatic topo_tb_event send_event(input topo_grid_t grid, input string name,
                                              input int break_kind = 0, input int break_index = 0);
    topo_tb_event event_record = new_event(grid, name);
    for (int index = 0; index < 256; index++) begin
      bit [9:0] id = event_record.event_id;
      if (break_kind == 1 && index == break_index) continue;
      if (break_kind == 3 && index >= break_index) break;
      if (break_kind == 2 && index >= break_index) id = id ^ 10'h200;
      link_words.push_back(event_word(event_record, index, id));
      link_owners.push_back(event_record);
    end
    if (break_kind != 0) begin
      event_record.intact = 1'b0;
      event_record.expect_abort = 1'b1;
    end
    sent_events.push_back(event_record);
    return event_record;
  endfunction

  function automatic void send_idle(int count, bit valid = 1'b1);
    repeat (count) begin
      link_words.push_back({valid, 128'd0});
      link_owners.push_back(null);
    end
  endfunction

  function automatic void send_packet(bit write, bit [3:0] dest, bit [6:0] addr, bit [15:0] data);
    bit [127:0] word = topo_model_link_word(1'b0, 8'd0, 10'd0, '0, 1'b1, write, dest, addr, data);
    link_words.push_back({1'b1, word});
    link_owners.push_back(null);
  endfunction

  function automatic void ride_packet(bit write, bit [3:0] dest, bit [6:0] addr, bit [15:0] data);
    topo_tb_packet_t packet;
    packet.write = write;
    packet.dest = dest;
    packet.addr = addr;
    packet.data = data;
    rider_packets.push_back(packet);
  endfunction

  function automatic void access(bit write, bit [6:0] addr, bit [15:0] data, bit [2:0] origin = 3'd0);
    topo_tb_access_t item;
    item.write = write;
    item.addr = addr;
    item.data = data;
    item.origin = origin;
    direct_accesses.push_back(item);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_accesses(int timeout = 20000);
    int waited = 0;
    while ((direct_accesses.size() > 0 || router_state != ROUTER_IDLE) && waited < timeout) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= timeout) fail("configuration accesses did not complete");
  endtask

  task automatic wait_link(int timeout = 200000);
    int waited = 0;
    while (link_words.size() > 0 && waited < timeout) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= timeout) fail("link queue did not drain");
  endtask

  // all sent events ended, no access pending, no packet in the up queue
  task automatic wait_quiet(int timeout = 20000);
    int waited = 0;
    wait_link();
    while (waited < timeout) begin
      bit events_open = 0;
      foreach (sent_events[k]) if (!sent_events[k].may_vanish) events_open = 1;
      if (!events_open && started_events.size() == 0 && port_state == PORT_STATUS && direct_accesses.size() == 0
          && router_state == ROUTER_IDLE && !cfg_up_valid && !cand_valid && waited > 40
          && $realtime - last_packet_time > 80 * core_period) break;
      @(negedge core_clk);
      waited++;
    end
    if (waited < timeout) begin
      while (sent_events.size() > 0) begin
        topo_tb_event event_record = sent_events.pop_front();
        events_vanished++;
        note($sformatf("event %0d (id %0d, %s) never started", event_record.number, event_record.event_id, event_record.name));
      end
      while (sent_packets.size() > 0) begin
        topo_tb_packet_t packet = sent_packets.pop_front();
        packets_lost++;
        if (!packet.may_lose) begin
          if (packets_dropped == 0) first_drop_time = packet.sent_time;
          packets_dropped++;
        end
        if (!packet.may_lose && !allow_cfg_drops) fail("a packet was lost");
      end
    end
    if (waited >= timeout) begin
      fail($sformatf("not quiet: %0d events sent and not started, %0d started, router %s", sent_events.size(),
                     started_events.size(), router_state.name()));
      foreach (sent_events[k]) note($sformatf("  pending event %0d %s", sent_events[k].event_id, sent_events[k].name));
    end
  endtask

  task automatic wait_idle(int limit = 200);
    int waited = 0;
    while (!(sector_idle && idle_high_since >= 0 && core_cycle - idle_high_since >= 2) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("sector_idle did not rise within %0d cycles", limit));
  endtask

  task automatic read_register(bit [6:0] addr, output bit [15:0] data);
    access(1'b0, addr, 16'd0, sector);
    wait_accesses();
    data = last_read_data;
  endtask

  // counters against the status words, at a quiet point
  task automatic check_counters();
    bit [15:0] value;
    wait_quiet();
    read_register(REG_EVENTS, value);
    read_register(REG_FIFO_OVFS, value);
    read_register(REG_LABEL_OVFS, value);
    read_register(REG_RUN_DROPS, value);
    read_register(REG_RESET_DISCARDS, value);
    read_register(REG_CFG_DROPS, value);
    if (value != 16'(packets_dropped)) fail($sformatf("CFG_DROPS %0d, %0d packets dropped", value, packets_dropped));
    read_register(REG_MAX_EVENT_CYCLES, value);
    if (value != 16'(cfg.max_event_cycles))
      fail($sformatf("MAX_EVENT_CYCLES %0d, largest EVENT_CYCLES since the core reset %0d", value, cfg.max_event_cycles));
  endtask

  //--------------------------------------------------------------------------
  // resets

  task automatic power_on();
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    core_reset_assert_cycle = core_cycle;
    wait_cycles(16);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    core_reset_release_cycle = core_cycle;
    reset_quiet_time = $realtime + 20 * LINK_PERIOD;
    reset_discard_next = 2;
    wait_cycles(8);
    checks_enabled = 1'b1;
    wait_cycles(40);
  endtask

  // events whose words are in the design when a reset starts
  function automatic void mark_in_flight(bit link_reset);
    foreach (sent_events[k]) begin
      sent_events[k].may_vanish = 1'b1;
      sent_events[k].may_abort = 1'b1;
      sent_events[k].may_reset_discard = 1'b1;
    end
    if (link_reset) begin
      foreach (started_events[k]) begin
        started_events[k].may_reset_discard = 1'b1;
        started_events[k].may_abort = 1'b1;
      end
      if (port_event != null) port_event.may_reset_discard = 1'b1;
      // an event whose words are still arriving is open in the design
      if (started_events.size() > 0 && !started_events[$].last_sent && started_events[$].first_sent
          && $realtime - started_events[$].first_word_time > 40 * LINK_PERIOD)
        started_events[$].must_reset_discard = 1'b1;
    end
    foreach (sent_packets[k]) sent_packets[k].may_lose = 1'b1;
  endfunction

  // drop the rest of the link queue, as a link that stops mid-event
  function automatic void flush_link();
    link_words.delete();
    link_owners.delete();
    rider_packets.delete();
  endfunction

  task automatic core_reset(int length, bit keep_link = 1'b0);
    if (!keep_link) flush_link();
    mark_in_flight(1'b0);
    // Assert just after a falling edge, once the core step has counted it,
    // so that the cycle count of the reset checks never depends on which
    // process the simulator runs first.
    @(negedge core_clk);
    #0.01;
    core_rst_n = 1'b0;
    core_reset_assert_cycle = core_cycle;
    wait_cycles(length);
    // nothing of the core domain survives: lists, counters and registers
    started_events.delete();
    port_state = PORT_STATUS;
    port_event = null;
    router_state = ROUTER_IDLE;
    direct_accesses.delete();
    cfg.reset();
    clear_history();
    packets_dropped = 0;
    event_id_known = 1'b0;
    last_cand_stalled = 1'b0;
    last_up_stalled = 1'b0;
    reset_discard_next = 1;
    core_rst_n = 1'b1;
    core_reset_release_cycle = core_cycle;
    reset_quiet_time = $realtime + 30 * LINK_PERIOD;
  endtask

  task automatic link_reset(int length);
    flush_link();
    if (sent_events.size() > 0) reset_discard_next = 2;
    mark_in_flight(1'b1);
    @(negedge link_clk);
    link_rst_n = 1'b0;
    link_reset_assert_cycle = core_cycle;
    repeat (length) @(negedge link_clk);
    link_rst_n = 1'b1;
    reset_quiet_time = $realtime + 30 * LINK_PERIOD;
  endtask

  //--------------------------------------------------------------------------
  // runs

  topo_pattern pattern;

  // hand-worked figures of one candidate
  typedef struct {
    int energy;
    int tau;
    int cx;
    int cy;
    int wx;
    int wy;
    int cf;
  } hand_figures_t;

  hand_figures_t hand_expected [$];

  function automatic void expect_hand(int energy, int tau, int cx, int cy, int wx, int wy, int cf);
    hand_figures_t figures;
    figures.energy = energy;
    figures.tau = tau;
    figures.cx = cx;
    figures.cy = cy;
    figures.wx = wx;
    figures.wy = wy;
    figures.cf = cf;
    hand_expected.push_back(figures);
  endfunction

  function automatic void check_hand(int number, int clusters, topo_sector_config settings);
    topo_sector_result result;
    pattern.hand(number);
    result = topo_model_sector_event(settings, pattern.grid, sector);
    if (result.clusters != clusters) fail($sformatf("model self-test %0d: %0d clusters, expected %0d", number, result.clusters, clusters));
    if (result.candidates.size() != hand_expected.size()) fail($sformatf("model self-test %0d: %0d candidates", number, result.candidates.size()));
    foreach (hand_expected[k]) begin
      bit [63:0] word = (k < result.candidates.size()) ? result.candidates[k] : '0;
      if (word[63:47] != 17'(hand_expected[k].energy) || word[46] != hand_expected[k].tau[0]
          || word[41:32] != 10'(hand_expected[k].cx) || word[31:23] != 9'(hand_expected[k].cy)
          || word[22:16] != 7'(hand_expected[k].wx) || word[15:9] != 7'(hand_expected[k].wy)
          || word[8:1] != 8'(hand_expected[k].cf) || word[45] || word[44:42] != sector)
        fail($sformatf("model self-test %0d candidate %0d: %s", number, k, describe_candidate(word)));
    end
    hand_expected.delete();
  endfunction

  function automatic void model_self_test();
    topo_sector_config settings = new();
    topo_sector_result result;

    // single cell of 100 at row 5, column 10
    expect_hand(100, 1, 160, 80, 0, 0, 255);
    check_hand(0, 1, settings);

    // 3 x 3 shower, corners below the seed threshold
    expect_hand(440, 1, 336, 48, 2, 2, 232);
    check_hand(1, 1, settings);

    // the shower with a seedless group, threshold edges and a lone seed
    expect_hand(440, 1, 336, 48, 2, 2, 232);
    expect_hand(16, 0, 960, 400, 0, 0, 255);
    check_hand(2, 2, settings);

    // diagonal neighbors, the far corner and equal energies
    expect_hand(90, 1, 16, 16, 5, 5, 255);
    expect_hand(90, 1, 1008, 496, 0, 0, 255);
    expect_hand(30, 0, 80, 0, 0, 0, 255);
    expect_hand(30, 0, 80, 32, 0, 0, 255);
    check_hand(3, 4, settings);

    // single cells in the last column and the first, an equal pair
    expect_hand(100, 1, 1008, 496, 0, 0, 255);
    expect_hand(80, 1, 488, 320, 2, 0, 255);
    expect_hand(37, 0, 0, 192, 0, 0, 255);
    check_hand(5, 3, settings);

    // E = 1 gives R = 2^32, the one reciprocal that needs bit 32
    settings.seed_thr[0] = 10'd1;
    settings.nbr_thr[0] = 10'd1;
    expect_hand(1023, 1, 0, 0, 0, 0, 255);
    expect_hand(1, 0, 1008, 496, 0, 0, 255);
    check_hand(6, 2, settings);
    settings = new();

    // codes: seed threshold 500 for code 1, neighbor threshold 40 for code 2
    settings.seed_thr[1] = 10'd500;
    settings.nbr_thr[2] = 10'd40;
    settings.code_enable = 1'b1;
    settings.code_table[57] = 64'h0000_2000_0021_0000;
    settings.code_table[101] = 64'h0000_0001_0000_0001;
    expect_hand(520, 1, 640, 192, 0, 0, 255);
    expect_hand(480, 0, 161, 112, 0, 0, 16);
    check_hand(4, 2, settings);

    // label allocation of the review patterns
    settings = new();
    pattern.shared_address();
    result = topo_model_sector_event(settings, pattern.grid, sector);
    if (result.labels != 8 || result.label_positions[3] != 30 || result.label_positions[4] != 64 + 12
        || result.label_positions[5] != 64 + 33 || result.label_positions[7] != 128 + 36)
      fail($sformatf("model self-test: shared-address allocations %p", result.label_positions));
    pattern.bars();
    result = topo_model_sector_event(settings, pattern.grid, sector);
    if (result.labels != 12 || result.clusters != 12) fail("model self-test: bars");
    pattern.stripes();
    result = topo_model_sector_event(settings, pattern.grid, sector);
    if (result.labels != 32 || result.clusters != 32 || result.candidates[0][63:47] != 48 * 32)
      fail("model self-test: stripes");
    pattern.tau_combs(30);
    result = topo_model_sector_event(settings, pattern.grid, sector);
    if (result.labels != 121 || result.clusters != 5 || result.label_ovf) fail($sformatf("model self-test: combs %0d labels", result.labels));
    pattern.tau_and_singles();
    result = topo_model_sector_event(settings, pattern.grid, sector);
    if (result.labels != 121 || result.clusters != 121 || result.candidates[0][63:46] != {17'd880, 1'b1})
      fail("model self-test: tau and 120 single cells");
    pattern.tau_combs(32);
    result = topo_model_sector_event(settings, pattern.grid, sector);
    if (result.labels != 129 || !result.label_ovf) fail("model self-test: combs over 128 labels");
    pattern.checkerboard(50);
    result = topo_model_sector_event(settings, pattern.grid, sector);
    if (result.clusters != 1 || result.overflow_clusters != 1 || result.candidates[0][63:42] != {17'd51200, 1'b0, 1'b1, sector})
      fail("model self-test: checkerboard");
    pattern.checkerboard(900);
    result = topo_model_sector_event(settings, pattern.grid, sector);
    if (result.candidates[0][63:42] != {17'd131071, 1'b0, 1'b1, sector}) fail("model self-test: checkerboard of 900");
    pattern.saturation(0);
    result = topo_model_sector_event(settings, pattern.grid, sector);
    if (result.clusters != 2 || result.candidates[0][63:45] != {17'd131071, 2'b01}
        || result.candidates[1] != {17'd73656, 2'b00, sector, 10'd64, 9'd56, 7'd53, 7'd42, 8'd255, 1'b0})
      fail("model self-test: saturation");
    settings.tau_box_max = 7'd16;
    settings.tau_width_max = 7'd127;
    settings.tau_core_min = 8'd255;
    result = topo_model_sector_event(settings, pattern.grid, sector);
    if (!result.candidates[1][46]) fail("model self-test: 72 seed cells with a core fraction of 255");
    settings = new();
    pattern.saturation(1);
    result = topo_model_sector_event(settings, pattern.grid, sector);
    if (result.clusters != 1 || result.candidates[0] != {17'd130944, 2'b00, sector, 10'd952, 9'd376, 7'd41, 7'd127, 8'd255, 1'b0})
      fail($sformatf("model self-test: 128 cells %h", result.candidates[0]));
    pattern.saturation(2);
    result = topo_model_sector_event(settings, pattern.grid, sector);
    if (result.clusters != 2 || result.overflow_clusters != 1 || result.candidates[0][63:45] != {17'd131071, 2'b01}
        || result.candidates[1] != {17'd641, 2'b00, sector, 10'd160, 9'd40, 7'd127, 7'd23, 8'd6, 1'b0})
      fail("model self-test: 129 cells");

    // frame order over sectors
    begin
      topo_sector_result results [8];
      bit [63:0] slots [16];
      int count;
      foreach (results[s]) results[s] = null;
      pattern.hand(3);
      results[6] = topo_model_sector_event(settings, pattern.grid, 3'd6);
      results[2] = topo_model_sector_event(settings, pattern.grid, 3'd2);
      count = topo_model_frame(results, slots);
      if (count != 8 || slots[0][44:42] != 2 || slots[1][44:42] != 2 || slots[2][44:42] != 6
          || slots[1][41:32] != 1008 || slots[7][31:23] != 32 || slots[8] != 0)
        fail($sformatf("model self-test: frame order %0d", count));
    end
    note("model self-test done");
  endfunction

  // every register: reset value, write, read back, errors
  task automatic register_test();
    bit [15:0] value;
    topo_sector_config fresh = new();
    for (int addr = 0; addr < 128; addr++) begin
      if (addr == REG_CODE_DATA) continue;
      access(1'b0, 7'(addr), 16'd0, 3'(addr));
    end
    wait_accesses();
    for (int addr = 0; addr < 128; addr++) begin
      if (addr == REG_CODE_DATA || addr == REG_CODE_ADDR) continue;
      access(1'b1, 7'(addr), 16'hFFFF ^ 16'(addr * 97), sector);
    end
    wait_accesses();
    for (int addr = 0; addr < 48; addr++) access(1'b0, 7'(addr), 16'd0, sector);
    wait_accesses();
    // restore reset values
    for (int addr = 1; addr < 48; addr++) begin
      if (fresh.writable(7'(addr)) && addr != REG_CODE_DATA) access(1'b1, 7'(addr), fresh.peek_register(7'(addr)), sector);
    end
    wait_accesses();
    read_register(REG_ID, value);
    if (value != {8'h01, 4'(topo_pkg::CELLS_PER_CYCLE), 1'b0, sector}) fail($sformatf("ID %h", value));
  endtask

  // the whole code table, written through CODE_ADDR/CODE_DATA
  task automatic load_code_table(int style);
    access(1'b1, REG_CODE_ADDR, 16'd0, sector);
    for (int word = 0; word < 256; word++) begin
      bit [63:0] codes = '0;
      if (style == 1) codes = {stimulus_random.next(), stimulus_random.next()} & 64'h3333_3333_3333_3333;
      if (style == 2) begin
        if (word == 57) codes = 64'h0000_2000_0021_0000;
        if (word == 101) codes = 64'h0000_0001_0000_0001;
      end
      for (int quarter = 0; quarter < 4; quarter++) access(1'b1, REG_CODE_DATA, codes[16 * quarter +: 16], sector);
    end
    wait_accesses(40000);
  endtask

  int edge_thresholds [2] = '{40, 100};

  task automatic run_directed();
    model_self_test();
    register_test();

    // hand-worked grids through the design
    for (int number = 0; number < 6; number++) begin
      if (number == 4) continue;
      pattern.hand(number);
      void'(send_event(pattern.grid, $sformatf("hand %0d", number)));
      send_idle(20);
    end
    wait_quiet();

    load_code_table(2);
    access(1'b1, REG_SEED_THR + 7'd1, 16'd500, sector);
    access(1'b1, REG_NBR_THR + 7'd2, 16'd40, sector);
    access(1'b1, REG_CONTROL, 16'd1, sector);
    wait_accesses();
    pattern.hand(4);
    void'(send_event(pattern.grid, "hand 4 with codes"));
    wait_quiet();

    // code table read back
    access(1'b1, REG_CODE_ADDR, 16'd57 * 4, sector);
    for (int quarter = 0; quarter < 8; quarter++) access(1'b0, REG_CODE_DATA, 16'd0, sector);
    wait_accesses();

    // lone cells of 1
    access(1'b1, REG_CONTROL, 16'd0, sector);
    access(1'b1, REG_SEED_THR, 16'd1, sector);
    access(1'b1, REG_NBR_THR, 16'd1, sector);
    wait_accesses();
    pattern.hand(6);
    void'(send_event(pattern.grid, "hand 6 with thresholds of 1"));
    wait_quiet();
    access(1'b1, REG_SEED_THR, 16'd16, sector);
    access(1'b1, REG_NBR_THR, 16'd4, sector);
    wait_accesses();

    // neighbor thresholds with bit 5 set
    foreach (edge_thresholds[k]) begin
      access(1'b1, REG_NBR_THR, 16'(edge_thresholds[k]), sector);
      wait_accesses();
      pattern.threshold_edge(edge_thresholds[k]);
      send_clean($sformatf("cell 7 at neighbor threshold %0d", edge_thresholds[k]));
      wait_quiet();
    end
    access(1'b1, REG_NBR_THR, 16'd4, sector);
    wait_accesses();

    // broken index sequences
    pattern.hand(2);
    void'(send_event(pattern.grid, "missing word 37", 1, 37));
    void'(send_event(pattern.grid, "hand 2 after a break"));
    void'(send_event(pattern.grid, "id change at word 200", 2, 200));
    void'(send_event(pattern.grid, "stopped after word 99", 3, 100));
    void'(send_event(pattern.grid, "hand 2 after a cut event"));
    send_idle(10);
    check_counters();
  endtask

  // an event that must come through without drops
  function automatic void send_clean(string name);
    topo_tb_event event_record = send_event(pattern.grid, name);
    event_record.expect_no_drop = 1'b1;
  endfunction

  task automatic run_review();
    // R3: links in an event are invisible two events later
    pattern.union_pair(4, 10, 30);
    send_clean("label 5 under label 2");
    pattern.union_pair(1, 3, 31);
    send_clean("ordinary between");
    pattern.union_pair(6, 10, 32);
    send_clean("labels 3 and 5 join");
    pattern.tau_combs(30);
    void'(send_event(pattern.grid, "dense, combs to label 120"));
    pattern.realistic(stimulus_random, 10);
    send_clean("ordinary");
    pattern.realistic(stimulus_random, 12);
    send_clean("ordinary on the dense event's tables");

    // labels opened by the last link word
    for (int variant = 0; variant < 6; variant++) begin
      pattern.last_row(variant);
      send_clean($sformatf("last-row lone cell %0d", variant));
    end

    // R7, shared address, R4
    pattern.folds_flushes();
    send_clean("back-to-back folds and flushes");
    pattern.shared_address();
    send_clean("labels 0x02 and 0x42");
    for (int variant = 0; variant < 2; variant++) begin
      pattern.bridges(stimulus_random);
      send_clean($sformatf("bridges at every column pair, variant %0d", variant));
    end
    for (int variant = 0; variant < 4; variant++) begin
      pattern.clear();
      pattern.flushed_arms(0, variant[1]);
      pattern.flushed_arms(16, !variant[1]);
      send_clean($sformatf("arms with a stored loser, variant %0d", variant));
    end
    for (int variant = 0; variant < 4; variant++) begin
      pattern.clear();
      pattern.folds_under_unions(0, variant[1]);
      pattern.folds_under_unions(16, !variant[1]);
      send_clean($sformatf("folds under a union burst, variant %0d", variant));
    end
    for (int parity = 0; parity < 2; parity++) begin
      pattern.clear();
      for (int burst = 0; burst < 4; burst++) pattern.union_burst(8 * burst, (burst + parity) % 4);
      void'(send_event(pattern.grid, $sformatf("union bursts, parity %0d", parity)));
    end
    pattern.tau_and_singles();
    send_clean("tau as label 0, 120 more roots");
    pattern.tau_combs(30);
    void'(send_event(pattern.grid, "tau as label 0, combs to label 120"));
    pattern.tau_combs(32);
    void'(send_event(pattern.grid, "combs past 128 labels"));
    pattern.saturation(1);
    send_clean("128 cells of 1023");
    pattern.saturation(2);
    send_clean("129 cells of 1023");
    wait_quiet();

    // R9 with a tau test that the core fraction alone decides
    access(1'b1, REG_TAU_BOX_MAX, 16'd16, sector);
    access(1'b1, REG_TAU_WIDTH_MAX, 16'd127, sector);
    access(1'b1, REG_TAU_CORE_MIN, 16'd255, sector);
    wait_accesses();
    pattern.saturation(0);
    send_clean("16x16 block and 72 seed cells, core fraction 255 for tau");
    access(1'b1, REG_TAU_CORE_MIN, 16'd128, sector);
    access(1'b1, REG_TAU_BOX_MAX, 16'd8, sector);
    wait_accesses();
    send_clean("16x16 block and 72 seed cells");
    wait_quiet();
    check_counters();
  endtask

  task automatic run_dense();
    // R2: bars and stripes back to back, the last stripes with nothing behind
    pattern.bars();
    send_clean("twelve 2-cell bars");
    pattern.stripes();
    send_clean("32 one-cell stripes");
    pattern.bars();
    send_clean("twelve 2-cell bars again");
    pattern.stripes();
    send_clean("32 one-cell stripes, stripes behind");
    send_clean("32 one-cell stripes, last");
    wait_quiet();

    // random occupancy, drops measured
    for (int percent = 10; percent <= 25; percent += 5) begin
      int drops_before = run_drop_events;
      int label_before = label_ovf_events;
      int runs_before = runs_dropped_total;
      for (int k = 0; k < 2; k++) begin
        pattern.scatter(stimulus_random, percent, 1, 200);
        void'(send_event(pattern.grid, $sformatf("random %0d%%", percent)));
      end
      wait_quiet();
      note($sformatf("random %0d%% occupancy: %0d of 2 events with RUN_DROP (%0d runs), %0d with LABEL_OVF", percent,
                     run_drop_events - drops_before, runs_dropped_total - runs_before, label_ovf_events - label_before));
    end

    // A word missing just after a stalled row boundary aborts the event while
    // the labeler may still hold the word before it. Nothing of it may reach
    // the next event.
    for (int row = 3; row < 7; row++) begin
      pattern.dot_rows();
      void'(send_event(pattern.grid, $sformatf("dots, word %0d missing", 8 * row + 1), 1, 8 * row + 1));
      pattern.realistic(stimulus_random, 12);
      send_clean($sformatf("ordinary after dots broken at row %0d", row));
    end
    wait_quiet();

    // An event whose last rows queue folds is followed at once by one that
    // loses an early word. Its abort must keep the older event's folds. A
    // one-fold event ahead moves the queue head on by five folds a turn, so
    // that the kept fold sits in every slot once.
    for (int turn = 0; turn < 8; turn++) begin
      pattern.clear();
      pattern.flushed_arms(0, 1'b0, 3);
      send_clean($sformatf("one arm pair, turn %0d", turn));
      pattern.clear();
      pattern.flushed_arms(20, turn[0]);
      send_clean($sformatf("arms joined on the last row, turn %0d", turn));
      pattern.realistic(stimulus_random, 12);
      void'(send_event(pattern.grid, $sformatf("ordinary, word %0d missing", 1 + turn % 2), 1, 1 + turn % 2));
      pattern.realistic(stimulus_random, 12);
      send_clean($sformatf("ordinary after an abort, turn %0d", turn));
    end
    wait_quiet();

    // checkerboards flag their drops, and the tables serve ordinary events after them
    pattern.checkerboard(50);
    void'(send_event(pattern.grid, "checkerboard"));
    pattern.checkerboard(900);
    void'(send_event(pattern.grid, "checkerboard of 900"));
    pattern.realistic(stimulus_random, 14);
    send_clean("ordinary after the checkerboards");
    pattern.realistic(stimulus_random, 14);
    send_clean("ordinary, two after");
    wait_quiet();
    note($sformatf("dense run: %0d events with RUN_DROP, %0d with LABEL_OVF, %0d runs dropped",
                   run_drop_events, label_ovf_events, runs_dropped_total));
    check_counters();
  endtask

  task automatic run_workload();
    topo_tb_event event_record;
    for (int k = 0; k < 20; k++) begin
      pattern.realistic(stimulus_random, stimulus_random.range(6, 24));
      event_record = send_event(pattern.grid, $sformatf("workload %0d", k));
      event_record.expect_no_drop = 1'b1;
    end
    wait_quiet();
    $display("FIGURE event_cycles %0d", largest_event_cycles);
    if (largest_event_cycles > EVENT_PERIOD) fail($sformatf("event_cycles %0d over %0d", largest_event_cycles, EVENT_PERIOD));
    note($sformatf("largest event_start latency from word 0: %0d core cycles", largest_start_latency));
    check_counters();
  endtask

  task automatic run_idle();
    topo_tb_event event_record;
    realtime sent_at;
    idle_words = 1'b1;
    pattern.realistic(stimulus_random, 10);
    void'(send_event(pattern.grid, "before idle"));
    wait_quiet();
    wait_idle();

    // idle words keep the sector idle
    repeat (600) begin
      @(negedge core_clk);
      if (!sector_idle) begin
        fail("sector_idle fell on idle link words");
        break;
      end
    end

    // wake on link words
    pattern.realistic(stimulus_random, 10);
    event_record = send_event(pattern.grid, "wake by link words");
    while (!event_record.first_sent) @(negedge core_clk);
    sent_at = event_record.first_word_time;
    while (started_events.size() == 0 && $realtime - sent_at < 40 * core_period) @(negedge core_clk);
    if (started_events.size() == 0) fail("no event_start within 40 cycles of word 0 after idle");
    note($sformatf("event_start %0d core cycles after word 0 from idle", int'(($realtime - sent_at) / core_period)));
    wait_quiet();
    wait_idle();
    wait_cycles(200);

    // wake on a cfg_dn access
    access(1'b0, REG_TAU_EMIN, 16'd0, 3'd2);
    begin
      int waited = 0;
      while (sector_idle && waited < 10) begin
        @(negedge core_clk);
        waited++;
      end
      if (sector_idle) fail("sector_idle stayed high with a cfg_dn access pending");
    end
    wait_accesses();
    wait_idle();
    wait_cycles(200);

    // wake on a packet-only word, and a write through the link
    send_packet(1'b1, {1'b0, sector}, REG_TAU_SEED_MIN, 16'd20);
    wait_accesses();
    wait_cycles(40);
    wait_quiet();
    wait_idle();
    send_packet(1'b0, 4'd8, 7'h00, 16'd0);
    send_idle(100);
    wait_quiet();
    wait_idle();
    pattern.realistic(stimulus_random, 10);
    void'(send_event(pattern.grid, "after idle with TAU_SEED_MIN 20"));
    wait_quiet();
    wait_idle();

    // gaps with link_valid low, then idle words again
    idle_words = 1'b0;
    wait_cycles(300);
    if (!sector_idle) fail("sector_idle low with the link silent");
    idle_words = 1'b1;
    check_counters();
    wait_idle();
  endtask

  task automatic run_config();
    topo_tb_event event_record;
    bit [15:0] value;

    // codes in every word, then traffic that reads them
    allow_cfg_drops = 1'b0;
    for (int k = 0; k < 16; k++) access(1'b1, REG_SEED_THR + 7'(k), 16'(16 + 37 * k), sector);
    for (int k = 0; k < 16; k++) access(1'b1, REG_NBR_THR + 7'(k), 16'(4 + 9 * k), sector);
    load_code_table(1);
    access(1'b1, REG_CONTROL, 16'd1, sector);
    wait_accesses(40000);

    // Code words of rows 24-31 are reloaded while the events carry no energy
    // there; words of other rows are rewritten with their own value.
    for (int k = 0; k < 6; k++) begin
      pattern.realistic(stimulus_random, 16);
      pattern.clear_rows(24, 31);
      event_record = send_event(pattern.grid, $sformatf("traffic under code loads %0d", k));
    end
    access(1'b1, REG_CODE_ADDR, 16'(192 * 4), 3'd1);
    for (int word = 192; word < 224; word++) begin
      bit [63:0] codes = {stimulus_random.next(), stimulus_random.next()} & 64'h3333_3333_3333_3333;
      for (int quarter = 0; quarter < 4; quarter++) access(1'b1, REG_CODE_DATA, codes[16 * quarter +: 16], 3'd1);
    end
    // rewrites through the link, spaced as the router allows
    rider_spacing = 24;
    ride_packet(1'b1, {1'b0, sector}, REG_CODE_ADDR, 16'(40 * 4));
    for (int quarter = 0; quarter < 4; quarter++) ride_packet(1'b1, {1'b0, sector}, REG_CODE_DATA, cfg.code_table[40][16 * quarter +: 16]);
    ride_packet(1'b0, {1'b0, sector}, REG_TAU_CORE_MIN, 16'd0);
    ride_packet(1'b0, 4'd3, REG_TAU_CORE_MIN, 16'd0);
    ride_packet(1'b1, 4'd15, REG_TAU_WIDTH_MAX, 16'd20);
    ride_packet(1'b0, 4'd12, REG_ID, 16'd0);
    ride_packet(1'b1, {1'b0, sector}, REG_TAU_EMIN, 16'd100);
    for (int k = 0; k < 4; k++) begin
      pattern.realistic(stimulus_random, 16);
      pattern.clear_rows(24, 31);
      event_record = send_event(pattern.grid, $sformatf("traffic under link packets %0d", k));
    end
    wait_quiet();
    wait_accesses();

    // the new words in use
    for (int k = 0; k < 3; k++) begin
      pattern.realistic(stimulus_random, 18);
      for (int column = 0; column < 64; column += 3) pattern.grid[26][column] = 10'(stimulus_random.range(10, 300));
      void'(send_event(pattern.grid, $sformatf("reloaded codes %0d", k)));
    end
    // reads of the table during traffic
    access(1'b1, REG_CODE_ADDR, 16'(200 * 4), 3'd4);
    for (int k = 0; k < 16; k++) access(1'b0, REG_CODE_DATA, 16'd0, 3'd4);
    // register writes during traffic, on either side of an event opening
    for (int k = 0; k < 6; k++) access(1'b1, REG_TAU_CORE_MIN, 16'(60 + 20 * k), 3'd6);
    wait_quiet();
    check_counters();

    // packets faster than the router takes them: the up queue drops
    allow_cfg_drops = 1'b1;
    for (int k = 0; k < 24; k++) send_packet(1'b0, (k % 3 == 0) ? {1'b0, sector} : 4'd9, REG_TAU_EMIN, 16'(k));
    pattern.realistic(stimulus_random, 10);
    void'(send_event(pattern.grid, "after a packet burst"));
    pattern.realistic(stimulus_random, 10);
    void'(send_event(pattern.grid, "second after a packet burst"));
    wait_quiet();
    wait_cycles(100);
    read_register(REG_CFG_DROPS, value);
    note($sformatf("packet burst: %0d sent, %0d forwarded, CFG_DROPS %0d, %0d status words with CFG_DROP",
                   packets_sent, packets_received, value, cfg_drop_flags));
    if (value != 16'(packets_lost)) fail($sformatf("CFG_DROPS %0d, %0d packets lost", value, packets_lost));
    if (packets_lost == 0) fail("the packet burst dropped nothing");
    if ((packets_lost > 0) != (cfg_drop_flags > 0)) fail("CFG_DROP flags disagree with the lost packets");
    if (cfg_drop_flags > 0 && first_cfg_drop_flag_time < first_drop_time) fail("CFG_DROP flagged before any packet was dropped");
    check_counters();
  endtask

  // Each reset alone, in traffic and with the clocks gated, then a link
  // event and a cfg_dn access right after it ends.
  task automatic reset_case(bit core_domain, bit in_traffic, int offset);
    topo_tb_event event_record;
    int accept_wait = 0;
    string which = core_domain ? "core" : "link";

    access(1'b1, REG_TAU_CORE_MIN, 16'd77, sector);
    wait_accesses();
    if (in_traffic) begin
      for (int k = 0; k < 3; k++) begin
        pattern.realistic(stimulus_random, 12);
        void'(send_event(pattern.grid, $sformatf("before %s reset %0d", which, k)));
      end
      while (link_words.size() > 200 - 9 * offset) @(negedge core_clk);
    end else begin
      wait_quiet();
      wait_idle();
      wait_cycles(100);
    end

    if (core_domain) core_reset(6 + offset);
    else link_reset(12 + offset);

    // an access and a link event as soon as the reset ends
    access(1'b0, REG_TAU_CORE_MIN, 16'd0, 3'd7);
    fork
      begin
        while (router_state != ROUTER_WAIT && router_state != ROUTER_IDLE || direct_accesses.size() > 0) begin
          @(negedge core_clk);
          accept_wait++;
        end
      end
      begin
        @(negedge link_clk);
        repeat (offset) @(negedge link_clk);
        pattern.realistic(stimulus_random, 12);
        event_record = send_event(pattern.grid, $sformatf("%0d link cycles after the %s reset", offset, which));
        if (offset < LINK_ACCEPT_CYCLES) begin
          event_record.may_vanish = 1'b1;
          event_record.may_abort = 1'b1;
        end
      end
    join
    if (accept_wait > (core_domain ? CORE_ACCEPT_CYCLES : 2))
      fail($sformatf("cfg_dn access taken %0d cycles after the %s reset ended", accept_wait, which));
    wait_accesses();
    pattern.realistic(stimulus_random, 12);
    void'(send_event(pattern.grid, $sformatf("second after the %s reset", which)));
    wait_quiet();
    begin
      string place = "in traffic";
      string outcome = "taken";
      if (!in_traffic) place = "clocks gated";
      if (event_record.start_cycle == 0) outcome = "dropped";
      note($sformatf("event at link cycle %0d after the %s reset (%s): %s", offset, which, place, outcome));
    end
  endtask

  // A core reset in the middle of an event. Either the link goes on with the
  // rest of it, whose words must be dropped until the next index 0, or it
  // stops, and the next event opens with the ID after the cut one. The cut
  // event takes ID 1023, so that the next one (ID 0, index 0) looks like the
  // word that a header without its reset would expect.
  task automatic reset_mid_event(int words_left, bit keep_link);
    next_event_id = 10'd1023;
    pattern.realistic(stimulus_random, 12);
    void'(send_event(pattern.grid, "cut by a core reset"));
    while (link_words.size() > words_left) @(negedge core_clk);
    core_reset(6, keep_link);
    if (!keep_link) send_idle(60);
    pattern.realistic(stimulus_random, 12);
    void'(send_event(pattern.grid, keep_link ? "after the rest of a cut event" : "after a cut event"));
    wait_quiet();
  endtask

  // A core reset while held results keep the third event from opening, so
  // that its first word waits inside the sector.
  task automatic reset_while_blocked();
    cand_hold = 1'b1;
    for (int k = 0; k < 3; k++) begin
      pattern.realistic(stimulus_random, 12);
      void'(send_event(pattern.grid, $sformatf("held before a core reset %0d", k)));
    end
    wait_cycles(960);
    core_reset(6);
    cand_hold = 1'b0;
    send_idle(60);
    for (int k = 0; k < 2; k++) begin
      pattern.realistic(stimulus_random, 12);
      send_clean($sformatf("after a reset of a blocked sector %0d", k));
    end
    wait_quiet();
  endtask

  task automatic run_reset(bit core_domain);
    if (core_domain) begin
      reset_mid_event(200, 1'b1);
      reset_mid_event(60, 1'b1);
      reset_mid_event(150, 1'b0);
      reset_while_blocked();
    end
    reset_case(core_domain, 1'b1, 0);
    reset_case(core_domain, 1'b0, 0);
    reset_case(core_domain, 1'b1, 2);
    reset_case(core_domain, 1'b0, 4);
    reset_case(core_domain, 1'b1, 8);
    reset_case(core_domain, 1'b0, 12);
    check_counters();
  endtask

  task automatic run_backpressure();
    cand_ready_percent = 45;
    cfg_up_ready_percent = 60;
    rider_spacing = 40;
    for (int k = 0; k < 10; k++) begin
      pattern.realistic(stimulus_random, stimulus_random.range(10, 30));
      ride_packet(1'b0, {1'b0, sector}, 7'(stimulus_random.range(0, 47)), 16'd0);
      ride_packet(1'b0, 4'(stimulus_random.range(0, 15)), REG_ID, 16'd0);
      case (k)
        3: void'(send_event(pattern.grid, "missing word 0x80", 1, 128));
        6: void'(send_event(pattern.grid, "cut at word 250", 3, 250));
        default: void'(send_event(pattern.grid, $sformatf("back-pressure %0d", k)));
      endcase
    end
    wait_quiet(60000);
    cand_ready_percent = 100;
    cfg_up_ready_percent = 100;
    check_counters();

    // Results held back for more than two event times while the link goes
    // on. The third event finds its table set still in use and may lose words.
    cand_hold = 1'b1;
    for (int k = 0; k < 4; k++) begin
      topo_tb_event event_record;
      pattern.realistic(stimulus_random, 14);
      event_record = send_event(pattern.grid, $sformatf("held results %0d", k));
      if (k >= 2) begin
        event_record.may_abort = 1'b1;
        event_record.may_vanish = 1'b1;
      end
    end
    wait_cycles(200);
    access(1'b0, REG_TAU_EMIN, 16'd0, sector);
    wait_cycles(1100);
    cand_hold = 1'b0;
    wait_quiet(60000);
    check_counters();

    cut_run_held();
  endtask

  // A whole event of three clusters, then six events cut after 1 to 4 words
  // back to back and a whole event. The port holds the first list back until
  // the fourth cut event starts, takes it, and then closes for 150 cycles,
  // so the cut events' statuses wait at the port as the whole event after
  // them arrives. That event must lose no word.
  task automatic cut_run_held();
    topo_tb_event cuts [$];
    int           ended;

    cand_hold = 1'b1;
    pattern.clear();
    pattern.block(4, 5, 10, 11, 300);
    pattern.block(12, 13, 40, 42, 200);
    pattern.block(25, 25, 60, 61, 100);
    void'(send_event(pattern.grid, "whole before a run of cuts"));
    for (int k = 0; k < 6; k++) begin
      cuts.push_back(send_event(pattern.grid, $sformatf("cut %0d of a run", k), 3, stimulus_random.range(1, 4)));
      cuts[k].status_may_vanish = 1'b1;
    end
    pattern.realistic(stimulus_random, 10);
    void'(send_event(pattern.grid, "whole after a run of cuts"));

    ended = events_ended;
    while (cuts[3].start_cycle == 0) wait_cycles(1);
    cand_hold = 1'b0;
    while (events_ended == ended) wait_cycles(1);
    cand_hold = 1'b1;
    wait_cycles(150);
    cand_hold = 1'b0;
    wait_quiet(60000);
    check_counters();
  endtask

  task automatic run_random();
    int events = 16;
    cand_ready_percent = stimulus_random.chance(50) ? 100 : stimulus_random.range(60, 95);
    rider_spacing = 48;
    for (int k = 0; k < events; k++) begin
      case (stimulus_random.range(0, 5))
        0: pattern.scatter(stimulus_random, stimulus_random.range(1, 12), 1, 1023);
        1: pattern.scatter(stimulus_random, 5, 4, 40);
        default: pattern.realistic(stimulus_random, stimulus_random.range(1, 30));
      endcase
      if (stimulus_random.chance(40)) ride_packet(1'b0, 4'(stimulus_random.range(0, 15)), 7'(stimulus_random.range(0, 50)), 16'd0);
      if (stimulus_random.chance(30))
        ride_packet(1'b1, {1'b0, sector}, REG_SEED_THR, 16'(stimulus_random.range(8, 40)));
      if (stimulus_random.chance(30)) access(1'b1, REG_NBR_THR, 16'(stimulus_random.range(1, 12)), 3'(stimulus_random.range(0, 7)));
      void'(send_event(pattern.grid, $sformatf("random %0d", k)));
      if (stimulus_random.chance(40)) send_idle(stimulus_random.range(1, 300), stimulus_random.chance(50));
    end
    wait_quiet(60000);
    cand_ready_percent = 100;
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // main

  initial begin
    realtime watchdog = 100000;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (test_name == "random") sector = 3'(seed);
    stimulus_random = new(seed);
    policy_random = new(seed + 7);
    pattern = new();
    cfg = new();
    cfg.sector_id = sector;
    cfg.cells_per_cycle = topo_pkg::CELLS_PER_CYCLE;
    clear_history();
    note($sformatf("test %s, seed %0d, sector %0d, core period %0.4f ns", test_name, seed, sector, core_period));

    fork
      begin
        #(watchdog * 1ns);
        fail($sformatf("watchdog after %0.0f ns", watchdog));
        $finish;
      end
    join_none

    power_on();
    case (test_name)
      "directed": run_directed();
      "review": run_review();
      "dense": run_dense();
      "workload": run_workload();
      "idle": run_idle();
      "config": run_config();
      "core_reset": run_reset(1'b1);
      "link_reset": run_reset(1'b0);
      "backpressure": run_backpressure();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("%0d events ended, %0d checked against the model, %0d discarded, %0d never started, %0d accesses",
                   events_ended, events_checked, events_discarded, events_vanished, accesses_done));
    if (events_ended == 0) fail("no event ended");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
