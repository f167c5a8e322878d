// Smoke test of the sector front end: link words through the FIFO to the
// engine interface, configuration accesses, code table against the
// classifier, resets in traffic, clock gate wake-up and sector_idle.
`timescale 1ps / 1ps

module topo_front_tb;

  import topo_pkg::*;

  localparam int LINK_HALF = 781;
  localparam int CORE_HALF = 556;

  // clocks and pins
  logic         link_clk = 1'b0;
  logic         core_clk = 1'b0;
  logic         link_rst_n = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         link_valid = 1'b0;
  logic [127:0] link_data = '0;
  logic [2:0]   sector_id = 3'd5;
  logic         cand_valid;
  logic         cand_ready = 1'b1;
  logic [66:0]  cand_data;
  logic         cfg_up_valid;
  logic         cfg_up_ready = 1'b1;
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

  always #(LINK_HALF) link_clk = ~link_clk;
  always #(CORE_HALF) core_clk = ~core_clk;

  topo_sector dut (.*);

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // register model
  typedef struct packed {
    logic             control;
    logic [15:0][9:0] seed;
    logic [15:0][9:0] neighbor;
    logic [15:0]      tau_emin;
    logic [9:0]       tau_seed_min;
    logic [7:0]       tau_core_min;
    logic [6:0]       tau_width_max;
    logic [6:0]       tau_box_max;
  } settings_t;

  settings_t   live;
  logic [9:0]  code_addr_model;
  logic [15:0] stage_model [3];
  logic [63:0] code_table [256];
  settings_t   snapshots [$];
  logic [9:0]  max_cycles_seen = '0;

  task automatic reset_model();
    live.control = 1'b0;
    for (int i = 0; i < 16; i++) begin
      live.seed[i] = 10'd16;
      live.neighbor[i] = 10'd4;
    end
    live.tau_emin = 16'd64;
    live.tau_seed_min = 10'd16;
    live.tau_core_min = 8'd128;
    live.tau_width_max = 7'd16;
    live.tau_box_max = 7'd8;
    code_addr_model = '0;
  endtask

  function automatic logic [15:0] read_model(input logic [6:0] addr, output logic mapped,
                                             output logic read_only);
    mapped = 1'b1;
    read_only = 1'b0;
    if (addr[6:4] == 3'd1) begin
      return {6'd0, live.seed[addr[3:0]]};
    end
    if (addr[6:4] == 3'd2) begin
      return {6'd0, live.neighbor[addr[3:0]]};
    end
    case (addr)
      7'h00: begin
        read_only = 1'b1;
        return {8'h01, 4'(CELLS_PER_CYCLE), 1'b0, sector_id};
      end
      7'h01: return {15'd0, live.control};
      7'h02: return live.tau_emin;
      7'h03: return {6'd0, live.tau_seed_min};
      7'h04: return {8'd0, live.tau_core_min};
      7'h05: return {9'd0, live.tau_width_max};
      7'h06: return {9'd0, live.tau_box_max};
      7'h07: return {6'd0, code_addr_model};
      7'h08: return code_table[code_addr_model[9:2]][16*code_addr_model[1:0] +: 16];
      7'h09, 7'h0A, 7'h0B, 7'h0C, 7'h0D, 7'h0E: begin
        read_only = 1'b1;
        return 16'hxxxx;
      end
      7'h0F: begin
        read_only = 1'b1;
        return {6'd0, max_cycles_seen};
      end
      default: begin
        mapped = 1'b0;
        return 16'd0;
      end
    endcase
  endfunction

  // expected response of an access and its effect once the response is seen
  logic        apply_pending = 1'b0;
  logic        apply_write;
  logic [6:0]  apply_addr;
  logic [15:0] apply_data;

  task automatic apply_access();
    if (apply_write) begin
      if (apply_addr[6:4] == 3'd1) begin
        live.seed[apply_addr[3:0]] = apply_data[9:0];
      end else if (apply_addr[6:4] == 3'd2) begin
        live.neighbor[apply_addr[3:0]] = apply_data[9:0];
      end else begin
        case (apply_addr)
          7'h01: live.control = apply_data[0];
          7'h02: live.tau_emin = apply_data;
          7'h03: live.tau_seed_min = apply_data[9:0];
          7'h04: live.tau_core_min = apply_data[7:0];
          7'h05: live.tau_width_max = apply_data[6:0];
          7'h06: live.tau_box_max = apply_data[6:0];
          7'h07: code_addr_model = apply_data[9:0];
          7'h08: begin
            if (code_addr_model[1:0] == 2'd3) begin
              code_table[code_addr_model[9:2]] = {apply_data, stage_model[2], stage_model[1],
                                                  stage_model[0]};
            end else begin
              stage_model[code_addr_model[1:0]] = apply_data;
            end
          end
          default: ;
        endcase
      end
    end
    if (apply_addr == 7'h08) begin
      code_addr_model = code_addr_model + 10'd1;
    end
  endtask

  // link driver
  logic [128:0] link_queue [$];
  bit           idle_words = 1'b1;

  always @(negedge link_clk) begin
    if (link_queue.size() != 0) begin
      {link_valid, link_data} <= link_queue.pop_front();
    end else begin
      link_valid <= idle_words;
      link_data <= '0;
    end
  end

  function automatic logic [127:0] make_word(input bit data, input logic [7:0] index,
                                             input logic [9:0] id, input logic [79:0] energy,
                                             input bit packet, input logic [27:0] fields);
    logic [127:0] word;
    word = '0;
    word[79:0] = energy;
    word[80] = data;
    word[88:81] = index;
    word[98:89] = id;
    word[99] = packet;
    word[127:100] = fields;
    return word;
  endfunction

  function automatic logic [9:0] random_energy();
    int r;
    r = $urandom_range(0, 99);
    if (r < 50) begin
      return 10'd0;
    end
    if (r < 80) begin
      return 10'($urandom_range(1, 20));
    end
    if (r < 95) begin
      return 10'($urandom_range(20, 200));
    end
    return 10'($urandom_range(200, 1020));
  endfunction

  logic [9:0] next_id = 10'd0;

  task automatic queue_event(input int packets, input int stall_word, input int first = 0,
                             input int last = 255, input int bad_id_word = -1);
    logic [79:0] energy;
    logic [27:0] fields;
    bit          packet;
    for (int w = first; w <= last; w++) begin
      for (int k = 0; k < 8; k++) begin
        energy[10*k +: 10] = random_energy();
      end
      if (energy[19:0] == {10'd1023, 10'd1021}) begin
        energy[9:0] = 10'd0;
      end
      if (w == stall_word) begin
        energy[19:0] = {10'd1023, 10'd1021};
      end
      packet = packets > 0 && $urandom_range(0, 255) < packets;
      fields = 28'($urandom());
      link_queue.push_back({1'b1, make_word(1'b1, 8'(w), w == bad_id_word ? next_id + 10'd7 : next_id,
                                            energy, packet, fields)});
    end
    next_id = next_id + 10'd1;
  endtask

  task automatic queue_packet(input logic [27:0] fields);
    link_queue.push_back({1'b1, make_word(1'b0, 8'd0, 10'd0, 80'd0, 1'b1, fields)});
  endtask

  task automatic wait_link_drained();
    while (link_queue.size() != 0) begin
      @(posedge link_clk);
    end
    repeat (4) @(posedge link_clk);
  endtask

  // FIFO output against the words sent
  logic [127:0] written [$];
  bit           drops_allowed = 1'b0;

  always @(posedge link_clk) begin
    if (link_valid && (link_data[80] || link_data[99])) begin
      written.push_back(link_data);
    end
  end

  // header model, run on the words read from the FIFO
  typedef struct packed {
    logic        abort;
    logic        by_reset;
    logic        is_cell;
    logic [7:0]  index;
    logic [9:0]  id;
    logic [79:0] energy;
    int          serial;
  } expected_t;

  typedef struct packed {
    logic [9:0] id;
    logic [1:0] outcome;
  } outcome_t;

  localparam logic [1:0] DONE = 2'd0;
  localparam logic [1:0] OVERFLOW = 2'd1;
  localparam logic [1:0] LINK_RESET = 2'd2;

  expected_t   engine_expected [$];
  outcome_t    outcomes [$];
  logic [27:0] packets_expected [$];
  bit          model_open = 1'b0;
  logic [7:0]  model_index;
  logic [9:0]  model_id;
  int          serial_opened = 0;
  int          serial_started = 0;
  int          events_done = 0;
  int          events_aborted = 0;

  task automatic model_abort(input bit by_reset);
    expected_t entry;
    entry = '0;
    entry.abort = 1'b1;
    entry.by_reset = by_reset;
    engine_expected.push_back(entry);
    outcomes.push_back({model_id, by_reset ? LINK_RESET : OVERFLOW});
    model_open = 1'b0;
  endtask

  task automatic model_word(input logic [127:0] word);
    expected_t entry;
    bit        in_sequence;
    int        skipped;
    skipped = 0;
    while (written.size() != 0 && written[0] != word) begin
      void'(written.pop_front());
      skipped++;
    end
    if (written.size() == 0) begin
      fail("FIFO gave a word that was never sent");
    end else begin
      void'(written.pop_front());
    end
    if (skipped != 0 && !drops_allowed) begin
      fail($sformatf("%0d link words lost outside an overflow or reset", skipped));
    end
    if (word[99]) begin
      packets_expected.push_back({word[100], word[104:101], word[111:105], word[127:112]});
    end
    if (!word[80]) begin
      return;
    end
    in_sequence = model_open && word[88:81] == model_index && word[98:89] == model_id;
    if (model_open && !in_sequence) begin
      model_abort(1'b0);
    end
    if (in_sequence || word[88:81] == 8'd0) begin
      if (!in_sequence) begin
        model_open = 1'b1;
        model_id = word[98:89];
        serial_opened++;
      end
      entry = '0;
      entry.is_cell = 1'b1;
      entry.index = word[88:81];
      entry.id = word[98:89];
      entry.energy = word[79:0];
      entry.serial = serial_opened - 1;
      engine_expected.push_back(entry);
      model_index = word[88:81] + 8'd1;
      if (word[88:81] == 8'd255) begin
        model_open = 1'b0;
        outcomes.push_back({model_id, DONE});
      end
    end
  endtask

  always @(posedge dut.core_gclk) begin
    if (!dut.core_reset) begin
      if (dut.u_fifo.read_valid) begin
        model_word(dut.u_fifo.read_data);
      end
      if (dut.u_header.token_valid && model_open) begin
        model_abort(1'b1);
      end
    end
  end

  // classification model
  task automatic classify(input logic [7:0] index, input logic [79:0] energy, input settings_t s,
                          output logic [7:0] member, output logic [7:0] seed);
    logic [63:0] codes;
    logic [9:0]  e;
    logic [7:0]  code;
    codes = s.control ? code_table[index] : 64'd0;
    for (int k = 0; k < 8; k++) begin
      e = energy[10*k +: 10];
      code = codes[8*k +: 8];
      member[k] = e != 0 && e >= s.neighbor[code[7:4]];
      seed[k] = member[k] && e >= s.seed[code[3:0]];
    end
  endtask

  // engine interface
  int words_checked = 0;

  always @(posedge dut.core_gclk) begin
    expected_t   entry;
    logic [7:0]  member;
    logic [7:0]  seed;
    if (!dut.core_reset && (dut.event_abort || (dut.cell_valid && dut.cell_ready))) begin
      if (engine_expected.size() == 0) begin
        fail("engine got a word that the model did not expect");
      end else begin
        entry = engine_expected.pop_front();
        if (dut.event_abort) begin
          if (!entry.abort || entry.by_reset != dut.abort_by_reset) begin
            fail($sformatf("unexpected abort (by reset %0d)", dut.abort_by_reset));
          end
        end else if (entry.abort || dut.cell_index != entry.index || dut.cell_event_id != entry.id
                     || dut.cell_energy != entry.energy) begin
          fail($sformatf("engine word %0d of event %0d, expected %0d of %0d", dut.cell_index,
                         dut.cell_event_id, entry.index, entry.id));
        end else if (entry.serial >= snapshots.size()) begin
          fail("cell word ahead of its event_start");
        end else begin
          classify(entry.index, entry.energy, snapshots[entry.serial], member, seed);
          if (member != dut.cell_member || seed != dut.cell_seed) begin
            fail($sformatf("word %0d of event %0d: member %h seed %h, expected %h %h",
                           entry.index, entry.id, dut.cell_member, dut.cell_seed, member, seed));
          end
          if (entry.index == 0 && (dut.tau_seed_min != snapshots[entry.serial].tau_seed_min
                                   || dut.tau_emin != snapshots[entry.serial].tau_emin)) begin
            fail("tau settings not those of the event's opening");
          end
          words_checked++;
        end
      end
    end
  end

  // event_start, snapshots and responses on the candidate port
  logic [63:0] responses [$];
  bit          cand_new = 1'b1;
  logic [66:0] cand_held;
  bit          expect_core_flag = 1'b1;
  int          status_pending = -1;
  int          candidates_left = 0;
  logic [9:0]  current_id;
  logic        current_drop_flag;
  int          status_seen = 0;
  int          drop_flags_seen = 0;
  int          overflows_seen = 0;
  int          below_max_seen = 0;
  logic [9:0]  start_ids [$];
  time         start_times [$];

  always @(posedge core_clk) begin
    outcome_t outcome;
    if (dut.core_reset) begin
      cand_new = 1'b1;
    end else begin
      if (event_start) begin
        snapshots.push_back(live);
        start_ids.push_back(event_id);
        start_times.push_back($time);
        serial_started++;
      end
      if (cand_valid && !cand_new && cand_data != cand_held) begin
        fail("cand_data changed while waiting for cand_ready");
      end
      if (cand_valid && cand_new) begin
        case (cand_data[66:65])
          KIND_RESPONSE: begin
            responses.push_back(cand_data[63:0]);
            if (apply_pending) begin
              apply_access();
              apply_pending = 1'b0;
            end
          end
          KIND_STATUS: begin
            status_seen++;
            if (candidates_left != 0 || status_pending >= 0) begin
              fail("status word inside another event's list");
            end
            if (outcomes.size() == 0) begin
              fail("status word with no event expected");
            end else begin
              outcome = outcomes.pop_front();
              if (cand_data[63:54] != outcome.id || cand_data[64] != outcome.id[0]) begin
                fail($sformatf("status of event %0d, expected %0d", cand_data[63:54],
                               outcome.id));
              end
              if (cand_data[48] != (outcome.outcome == OVERFLOW)
                  || cand_data[52] != (outcome.outcome == LINK_RESET || expect_core_flag)) begin
                fail($sformatf("status flags %b of event %0d, outcome %0d, core flag %0d",
                               cand_data[53:48], outcome.id, outcome.outcome, expect_core_flag));
              end
              if (outcome.outcome != DONE && cand_data[39:35] != 0) begin
                fail("discarded event with candidates");
              end
              expect_core_flag = 1'b0;
              if (cand_data[34:25] > max_cycles_seen) begin
                max_cycles_seen = cand_data[34:25];
              end else if (cand_data[34:25] < max_cycles_seen) begin
                below_max_seen++;
              end
              drop_flags_seen += cand_data[53];
              overflows_seen += cand_data[48];
              current_id = outcome.id;
              candidates_left = cand_data[39:35];
              status_pending = 1;
            end
          end
          KIND_CANDIDATE: begin
            if (status_pending < 0 || candidates_left == 0) begin
              fail("candidate word outside an event's list");
            end else begin
              candidates_left--;
              if (cand_data[64] != current_id[0]) begin
                fail("candidate parity");
              end
            end
          end
          default: begin
            if (status_pending < 0 || candidates_left != 0 || cand_data[63:54] != current_id) begin
              fail($sformatf("end word of event %0d out of place", cand_data[63:54]));
            end
            status_pending = -1;
            events_done++;
          end
        endcase
      end
      cand_held = cand_data;
      cand_new = !cand_valid || cand_ready;
    end
  end

  // port rules in reset
  always @(posedge core_clk) begin
    if (dut.core_reset && (cand_valid || cfg_up_valid || cfg_dn_ready)) begin
      fail("a port is open while the core is in reset");
    end
  end

  // cfg_dn stays closed from an access until the top takes its response, and
  // sector_idle stays low from the cycle after the access
  int access_age = -1;

  always @(posedge core_clk) begin
    if (dut.core_reset) begin
      access_age = -1;
    end else begin
      if (access_age >= 0 && cfg_dn_ready) begin
        fail($sformatf("cfg_dn_ready high %0d cycles after an access, response not taken",
                       access_age));
      end
      if (access_age >= 1 && sector_idle) begin
        fail("sector_idle high while a configuration access or response is pending");
      end
      if (cfg_dn_valid && cfg_dn_ready) begin
        access_age = 0;
      end else if (cand_valid && cand_ready && cand_data[66:65] == KIND_RESPONSE) begin
        access_age = -1;
      end else if (access_age >= 0) begin
        access_age++;
      end
    end
  end

  // packets on cfg_up
  int packets_forwarded = 0;

  always @(posedge core_clk) begin
    if (!dut.core_reset && cfg_up_valid && cfg_up_ready) begin
      while (packets_expected.size() != 0 && packets_expected[0] != cfg_up_data[30:3]
             && drops_allowed) begin
        void'(packets_expected.pop_front());
      end
      if (packets_expected.size() == 0 || packets_expected[0] != cfg_up_data[30:3]) begin
        fail($sformatf("cfg_up packet %h not expected (%0d queued, head %h)", cfg_up_data,
                       packets_expected.size(), packets_expected.size() ? packets_expected[0] : 0));
      end else begin
        void'(packets_expected.pop_front());
      end
      if (cfg_up_data[2:0] != sector_id) begin
        fail("cfg_up origin");
      end
      packets_forwarded++;
    end
  end

  // backpressure
  bit random_ready = 1'b0;
  bit up_blocked = 1'b0;
  bit cand_blocked = 1'b0;

  always @(negedge core_clk) begin
    if (cand_blocked) begin
      cand_ready <= 1'b0;
      cfg_up_ready <= !up_blocked;
    end else if (random_ready) begin
      cand_ready <= $urandom_range(0, 3) != 0;
      cfg_up_ready <= !up_blocked && $urandom_range(0, 3) != 0;
    end else begin
      cand_ready <= 1'b1;
      cfg_up_ready <= !up_blocked;
    end
  end

  // configuration access with a check of its response
  task automatic access(input bit write, input logic [6:0] addr, input logic [15:0] data,
                        input bit check_data = 1'b1, output logic [15:0] value);
    logic [15:0] expected;
    logic        mapped;
    logic        read_only;
    logic        error;
    logic [63:0] response;
    expected = read_model(addr, mapped, read_only);
    error = !mapped || (write && read_only);
    if (write && !error) begin
      if (addr[6:4] != 3'd0) begin
        expected = {6'd0, data[9:0]};
      end else begin
        case (addr)
          7'h01: expected = {15'd0, data[0]};
          7'h03: expected = {6'd0, data[9:0]};
          7'h04: expected = {8'd0, data[7:0]};
          7'h05, 7'h06: expected = {9'd0, data[6:0]};
          7'h07: expected = {6'd0, data[9:0]};
          default: expected = data;
        endcase
      end
    end
    @(negedge core_clk);
    cfg_dn_valid = 1'b1;
    cfg_dn_data = {write, addr, data, 3'd2};
    @(posedge core_clk);
    while (!cfg_dn_ready) begin
      @(posedge core_clk);
    end
    apply_write = write && !error;
    apply_addr = addr;
    apply_data = data;
    apply_pending = 1'b1;
    @(negedge core_clk);
    cfg_dn_valid = 1'b0;
    while (responses.size() == 0) begin
      @(posedge core_clk);
    end
    response = responses.pop_front();
    value = response[47:32];
    if (response[63:60] != {1'b0, sector_id} || response[59] != write || response[58] != error
        || response[57:55] != 3'd2 || response[54:48] != addr || response[31:0] != 0
        || (check_data && !$isunknown(expected) && response[47:32] != expected)) begin
      fail($sformatf("access %0d %h %h: response %h, expected data %h error %0d", write, addr,
                     data, response, expected, error));
    end
  endtask

  task automatic write_register(input logic [6:0] addr, input logic [15:0] data);
    logic [15:0] value;
    access(1'b1, addr, data, 1'b1, value);
  endtask

  task automatic check_register(input logic [6:0] addr, input logic [15:0] expected);
    logic [15:0] value;
    access(1'b0, addr, 16'd0, 1'b0, value);
    if (value != expected) begin
      fail($sformatf("register %h reads %h, expected %h", addr, value, expected));
    end
  endtask

  // MAX_EVENT_CYCLES against the status words seen, and a write that must fail
  task automatic check_max_cycles();
    logic [15:0] value;
    check_register(7'h0F, {6'd0, max_cycles_seen});
    access(1'b1, 7'h0F, 16'hFFFF, 1'b1, value);
    check_register(7'h0F, {6'd0, max_cycles_seen});
  endtask

  task automatic write_table_word(input logic [7:0] word, input logic [63:0] data);
    write_register(7'h07, {6'd0, word, 2'd0});
    for (int q = 0; q < 4; q++) begin
      write_register(7'h08, data[16*q +: 16]);
    end
  endtask

  // waits
  task automatic wait_quiet(input int limit);
    int n;
    n = 0;
    while (!(sector_idle && link_queue.size() == 0) && n < limit) begin
      @(posedge core_clk);
      n++;
    end
    if (n >= limit) begin
      fail("sector did not go idle");
    end
    repeat (8) @(posedge core_clk);
  endtask

  int gated_edges = 0;

  always @(posedge dut.core_gclk) begin
    gated_edges++;
  end

  task automatic check_asleep();
    int edges_before;
    repeat (10) @(posedge core_clk);
    edges_before = gated_edges;
    repeat (20) @(posedge core_clk);
    if (gated_edges != edges_before || !sector_idle) begin
      fail($sformatf("core clock not gated when idle (%0d edges, idle %0d)",
                     gated_edges - edges_before, sector_idle));
    end
  endtask

  // latency from the link pin to event_start
  int latency_idle = 0;
  int latency_awake = 0;

  task automatic measure_start(output int cycles);
    time sent;
    int  starts;
    starts = serial_started;
    @(posedge link_clk);
    link_queue.push_back({1'b1, make_word(1'b1, 8'd0, next_id, 80'd5, 1'b0, 28'd0)});
    @(posedge link_clk);
    sent = $time;
    while (serial_started == starts) begin
      @(posedge core_clk);
    end
    // start_times holds the edge after the one that raised event_start
    cycles = int'((start_times[$] - 2 * CORE_HALF - sent + 2 * CORE_HALF - 1) / (2 * CORE_HALF));
    for (int w = 1; w < 256; w++) begin
      link_queue.push_back({1'b1, make_word(1'b1, 8'(w), next_id, 80'd5, 1'b0, 28'd0)});
    end
    next_id = next_id + 10'd1;
  endtask

  // resets
  task automatic pulse_core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_link_reset(input int cycles);
    @(negedge link_clk);
    link_rst_n = 1'b0;
    repeat (cycles) @(negedge link_clk);
    link_rst_n = 1'b1;
  endtask

  always @(posedge core_clk) begin
    if (dut.core_reset) begin
      engine_expected.delete();
      outcomes.delete();
      packets_expected.delete();
      snapshots.delete();
      serial_opened = 0;
      serial_started = 0;
      model_open = 1'b0;
      status_pending = -1;
      candidates_left = 0;
      expect_core_flag = 1'b1;
      max_cycles_seen = '0;
      responses.delete();
      apply_pending = 1'b0;
    end
  end

  // test sequence
  logic [15:0] value;
  int          cycles;
  int          events_before;
  int          packets_before;

  initial begin
    reset_model();
    for (int i = 0; i < 256; i++) begin
      code_table[i] = 64'($urandom()) << 32 | 64'($urandom());
    end
    repeat (6) @(posedge link_clk);
    link_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);

    $display("-- registers after reset");
    check_register(7'h00, {8'h01, 4'(CELLS_PER_CYCLE), 1'b0, sector_id});
    for (int a = 1; a <= 7; a++) begin
      check_register(7'(a), read_model(7'(a), value[0], value[1]));
    end
    check_register(7'h13, 16'd16);
    check_register(7'h2F, 16'd4);
    check_max_cycles();
    access(1'b0, 7'h3F, 16'd0, 1'b1, value);
    access(1'b1, 7'h30, 16'h1234, 1'b1, value);
    access(1'b1, 7'h00, 16'hFFFF, 1'b1, value);
    access(1'b1, 7'h09, 16'hFFFF, 1'b1, value);
    write_register(7'h01, 16'hFFFF);
    write_register(7'h02, 16'hABCD);
    write_register(7'h03, 16'hFFFF);
    write_register(7'h06, 16'h00F3);
    for (int t = 0; t < 16; t++) begin
      write_register(7'(16 + t), 16'(t * 9 + 3));
      write_register(7'(32 + t), 16'(t * 5 + 1));
    end

    $display("-- code table staging and readback");
    for (int i = 0; i < 256; i++) begin
      write_table_word(8'(i), code_table[i]);
    end
    write_register(7'h07, 16'd0);
    for (int i = 0; i < 64; i++) begin
      access(1'b0, 7'h08, 16'd0, 1'b1, value);
    end
    check_register(7'h07, 16'd64);
    write_register(7'h07, 16'd1022);
    access(1'b0, 7'h08, 16'd0, 1'b1, value);
    access(1'b0, 7'h08, 16'd0, 1'b1, value);
    check_register(7'h07, 16'd0);
    wait_quiet(200);
    check_asleep();

    $display("-- response held on the candidate port");
    cand_blocked = 1'b1;
    @(posedge core_clk);
    write_register(7'h02, 16'd77);
    repeat (40) @(posedge core_clk);
    if (!(cand_valid && cand_data[66:65] == KIND_RESPONSE) || access_age < 40) begin
      fail("response not waiting on the candidate port");
    end
    @(negedge core_clk);
    cand_blocked = 1'b0;
    @(posedge core_clk iff (cand_valid && cand_ready));
    cycles = 0;
    @(posedge core_clk);
    while (!cfg_dn_ready && cycles < 8) begin
      @(posedge core_clk);
      cycles++;
    end
    if (!cfg_dn_ready || cycles > 1) begin
      fail($sformatf("cfg_dn_ready not high in the second cycle after the response was taken (%0d)",
                     cycles + 1));
    end
    check_register(7'h02, 16'd77);
    write_register(7'h02, 16'd64);
    wait_quiet(200);

    $display("-- sustained traffic with packets and backpressure");
    random_ready = 1'b1;
    for (int e = 0; e < 12; e++) begin
      queue_event(8, -1);
    end
    // idempotent table traffic and threshold writes against the classifier
    repeat (300) @(posedge core_clk);
    for (int i = 0; i < 40; i++) begin
      write_register(7'h07, 16'(4 * $urandom_range(0, 255)));
      access(1'b0, 7'h08, 16'd0, 1'b1, value);
      write_table_word(code_addr_model[9:2], code_table[code_addr_model[9:2]]);
      write_register(7'(16 + $urandom_range(0, 15)), 16'($urandom_range(0, 60)));
      write_register(7'(32 + $urandom_range(0, 15)), 16'($urandom_range(0, 30)));
      write_register(7'h03, 16'($urandom_range(0, 1023)));
    end
    wait_link_drained();
    wait_quiet(4000);
    random_ready = 1'b0;
    if (events_done < 12) begin
      fail($sformatf("%0d events completed", events_done));
    end
    check_register(7'h09, 16'(events_done));
    check_register(7'h0D, 16'd0);
    check_max_cycles();

    $display("-- header cases");
    drops_allowed = 1'b1;
    events_before = events_done;
    queue_event(0, -1, 0, 245);
    queue_event(0, -1);
    queue_event(0, -1, 0, 255, 50);
    queue_event(0, -1, 1, 255);
    queue_event(0, -1);
    wait_link_drained();
    wait_quiet(4000);
    drops_allowed = 1'b0;
    if (events_done != events_before + 4) begin
      fail($sformatf("header cases: %0d results, expected 4", events_done - events_before));
    end

    $display("-- register writes against event_start");
    for (int i = 0; i < 96; i++) begin
      wait_quiet(4000);
      fork
        queue_event(0, -1);
        begin
          repeat (i / 4) @(posedge core_clk);
          case (i % 4)
            0: write_register(7'h03, 16'($urandom_range(0, 1023)));
            1: write_register(7'(32 + $urandom_range(0, 15)), 16'($urandom_range(0, 40)));
            2: write_register(7'(16 + $urandom_range(0, 15)), 16'($urandom_range(0, 80)));
            default: write_register(7'h01, {15'd0, ~live.control});
          endcase
        end
      join
    end
    wait_link_drained();
    wait_quiet(4000);
    check_max_cycles();

    // the engine stalls either on the marked word (stand-in) or because its
    // results cannot leave
    $display("-- FIFO overflow");
    drops_allowed = 1'b1;
    events_before = overflows_seen;
    cand_blocked = 1'b1;
    queue_event(0, 100);
    for (int e = 0; e < 3; e++) begin
      queue_event(0, -1);
    end
    repeat (1500) @(posedge core_clk);
    cand_blocked = 1'b0;
    wait_link_drained();

    // The real engine stalls at the next event's first word, so the event
    // that lost its tail stays open until a later data word shows the break
    queue_event(0, -1);
    wait_link_drained();
    wait_quiet(8000);
    drops_allowed = 1'b0;
    if (overflows_seen == events_before || outcomes.size() != 0) begin
      fail("overflow run: no overflow reported, or results missing");
    end
    check_register(7'h0A, 16'(overflows_seen));
    check_max_cycles();

    $display("-- cfg_up full");
    packets_before = packets_forwarded;
    drops_allowed = 1'b1;
    up_blocked = 1'b1;
    for (int i = 0; i < 7; i++) begin
      queue_packet(28'(i + 100));
    end
    wait_link_drained();
    repeat (30) @(posedge core_clk);
    up_blocked = 1'b0;
    repeat (30) @(posedge core_clk);
    if (packets_forwarded - packets_before != 4) begin
      fail($sformatf("%0d packets forwarded of 7 with a 4-entry queue", packets_forwarded - packets_before));
    end
    check_register(7'h0D, 16'd3);
    queue_event(0, -1);
    wait_link_drained();
    wait_quiet(2000);
    drops_allowed = 1'b0;
    if (drop_flags_seen != 1) begin
      fail("CFG_DROP not reported once");
    end

    $display("-- link reset in an event");
    drops_allowed = 1'b1;
    events_before = events_done;
    queue_event(0, -1);
    repeat (200) @(posedge link_clk);
    link_queue.delete();
    pulse_link_reset(12);
    // first word right after the synchronized release
    @(negedge dut.link_reset);
    queue_event(0, -1);
    wait_link_drained();
    wait_quiet(4000);
    drops_allowed = 1'b0;
    check_register(7'h0E, 16'd1);
    if (events_done != events_before + 2) begin
      fail("link reset: expected a discarded and a complete event");
    end

    $display("-- core reset in an event, access in the first cycle after it");
    drops_allowed = 1'b1;
    queue_event(0, -1);
    repeat (200) @(posedge link_clk);
    link_queue.delete();
    fork
      pulse_core_reset(6);
      begin
        @(posedge dut.core_reset);
        @(negedge core_clk);
        cfg_dn_valid = 1'b1;
        cfg_dn_data = {1'b0, 7'h02, 16'd0, 3'd2};
        @(negedge dut.core_reset);
        if (!cfg_dn_ready) begin
          fail("cfg_dn not ready in the first cycle after the core reset");
        end
        @(posedge core_clk);
        @(negedge core_clk);
        cfg_dn_valid = 1'b0;
      end
    join
    reset_model();
    live.control = 1'b0;
    wait (responses.size() != 0);
    value = responses.pop_front()[47:32];
    if (value != 16'd64) begin
      fail("first access after core reset");
    end
    repeat (30) @(posedge core_clk);
    queue_event(0, -1);
    wait_link_drained();
    wait_quiet(4000);
    drops_allowed = 1'b0;
    check_register(7'h09, 16'd1);
    check_max_cycles();

    $display("-- wake-up from idle");
    check_asleep();
    packets_before = packets_forwarded;
    queue_packet(28'h5A5A5A5);
    wait_link_drained();
    repeat (20) @(posedge core_clk);
    if (packets_forwarded != packets_before + 1) begin
      fail("packet word did not wake the sector");
    end
    check_asleep();
    check_register(7'h03, 16'd16);
    check_asleep();
    // latency from idle and with the clock running, at several link phases
    for (int i = 0; i < 16; i++) begin
      check_asleep();
      repeat ($urandom_range(0, 7)) @(posedge core_clk);
      measure_start(cycles);
      latency_idle = cycles > latency_idle ? cycles : latency_idle;
      wait_link_drained();
      wait_quiet(4000);
    end
    up_blocked = 1'b1;
    drops_allowed = 1'b1;
    queue_packet(28'h0000123);
    wait_link_drained();
    for (int i = 0; i < 16; i++) begin
      repeat ($urandom_range(0, 7)) @(posedge core_clk);
      measure_start(cycles);
      latency_awake = cycles > latency_awake ? cycles : latency_awake;
      wait_link_drained();
      repeat (400) @(posedge core_clk);
    end
    up_blocked = 1'b0;
    wait_quiet(4000);
    drops_allowed = 1'b0;

    $display("-- resets while the clock is gated");
    check_asleep();
    pulse_link_reset(2);
    repeat (40) @(posedge core_clk);
    check_asleep();
    pulse_core_reset(1);
    repeat (40) @(posedge core_clk);
    check_asleep();
    reset_model();
    check_register(7'h09, 16'd0);
    check_register(7'h0F, 16'd0);
    queue_event(0, -1);
    wait_link_drained();
    wait_quiet(4000);
    check_max_cycles();

    $display("latency from link pin to event_start: at most %0d core cycles awake, %0d from idle",
             latency_awake, latency_idle);
    $display("events completed %0d, engine words checked %0d, packets forwarded %0d",
             events_done, words_checked, packets_forwarded);
    $display("largest EVENT_CYCLES since the last core reset %0d, status words below the running largest %0d",
             max_cycles_seen, below_max_seen);
    if (engine_expected.size() != 0 || outcomes.size() != 0) begin
      fail("model still expects engine words or results");
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(200_000_000);
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
