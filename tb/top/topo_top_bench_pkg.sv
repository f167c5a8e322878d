// Stimulus, checking and tests of the top-level testbench
package topo_top_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import topo_model_pkg::*;
  import topo_top_tb_pkg::*;

  localparam int LATENCY_BOUND = 600;
  localparam int EVENT_PERIOD = 360;
  localparam int ROW_CYCLES = (64 + topo_pkg::CELLS_PER_CYCLE - 1) / topo_pkg::CELLS_PER_CYCLE;
  localparam int RESPONSE_TIMEOUT = 4000;
  localparam real LINK_PERIOD_NS = 1.5625;

  typedef struct packed {
    bit         valid;
    bit         take_packet;
    bit [127:0] word;
  } link_item_t;

  typedef struct packed {
    bit        write;
    bit [3:0]  dest;
    bit [6:0]  addr;
    bit [15:0] data;
  } packet_t;

  typedef struct {
    int        tag;
    bit        write;
    bit [3:0]  dest;
    bit [6:0]  addr;
    bit [15:0] data;
    bit        may_drop;
    bit        check_data;
  } expect_t;

  class topo_top_bench;
    virtual topo_top_pins pins;
    string                test_name;
    int                   seed;
    real                  core_period_ns;
    topo_top_random       stimulus;
    topo_top_random       link_random;
    topo_top_patterns     patterns;

    function new(virtual topo_top_pins pins, string test_name, int seed, real core_period_ns);
      this.pins = pins;
      this.test_name = test_name;
      this.seed = seed;
      this.core_period_ns = core_period_ns;
      stimulus = new(64'(seed) * 64'd7919 + 64'(test_name.len()));
      link_random = new(64'(seed) + 64'd31);
      patterns = new(stimulus);
      next_event_id = 10'(1000 + seed * 7);
      for (int s = 0; s < 8; s++) begin
        shadow[s] = new();
        shadow[s].sector_id = 3'(s);
        shadow[s].cells_per_cycle = topo_pkg::CELLS_PER_CYCLE;
        dropped_packets[s] = 0;
      end
    endfunction

    // error reporting
    int errors = 0;

    function void fail(string text);
      errors++;
      if (errors > 20) return;
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
      if (errors == 20) begin
        $display("BENCH FAIL: stopping after %0d errors", errors);
        $finish;
      end
    endfunction

    function void note(string text);
      $display("NOTE %0.3f ns: %s", $realtime, text);
    endfunction

    // link words

    link_item_t link_queue [8][$];
    packet_t    packet_queue [8][$];
    bit         idle_words_valid = 1'b1;
    int         link_stall_percent = 0;

    // Inputs change on the falling edge, half a period away from the sampling edge.
    task drive_links();
      forever begin
        @(negedge pins.link_clk);
        for (int k = 0; k < 8; k++) begin
          link_item_t item;
          bit         stall;
          stall = link_stall_percent > 0 && link_queue[k].size() > 0 && link_random.chance(link_stall_percent);
          if (!stall && link_queue[k].size() > 0) begin
            item = link_queue[k].pop_front();
          end else begin
            item.valid = idle_words_valid && !stall;
            item.take_packet = 1'b1;
            item.word = '0;
          end
          if (item.valid && item.take_packet && !item.word[99] && packet_queue[k].size() > 0) begin
            packet_t packet;
            packet = packet_queue[k].pop_front();
            item.word[127:99] = {packet.data, packet.addr, packet.dest, packet.write, 1'b1};
          end
          pins.link_valid[k] = item.valid;
          pins.link_data[k] = item.valid ? item.word : {link_random.next(), link_random.next()};
        end
      end
    endtask

    function bit links_empty();
      for (int k = 0; k < 8; k++) begin
        if (link_queue[k].size() != 0 || packet_queue[k].size() != 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    function void clear_links();
      for (int k = 0; k < 8; k++) begin
        link_queue[k].delete();
        packet_queue[k].delete();
      end
    endfunction

    function void queue_idle(int link, int count);
      link_item_t item;
      item.valid = 1'b1;
      item.take_packet = 1'b0;
      item.word = '0;
      repeat (count) link_queue[link].push_back(item);
    endfunction

    // first word of each event at the pins, by EVENT_ID
    real first_word_time [int];

    task watch_links();
      forever begin
        @(posedge pins.link_clk);
        for (int k = 0; k < 8; k++) begin
          if (pins.link_valid[k] && pins.link_data[k][80] && pins.link_data[k][88:81] == 8'd0) begin
            int id;
            id = int'(pins.link_data[k][98:89]);
            if (!first_word_time.exists(id)) first_word_time[id] = $realtime;
          end
        end
      end
    endtask

    // configuration expectations

    topo_sector_config shadow [8];
    expect_t           expected_responses [16][8][$];
    int                responses_pending = 0;
    int                response_count [int];
    bit [15:0]         response_value [int];
    bit                response_error [int];
    bit                dropped_tag [int];
    int                dropped_packets [8];
    int                next_tag = 1;
    bit [15:0]         top_gap_cycles = 16'd64;
    int                frames_seen = 0;
    int                late_frames_seen = 0;

    function void responders(bit write, bit [3:0] dest, ref int list [$]);
      list.delete();
      if (dest <= 4'd8) list.push_back(int'(dest));
      else if (dest == 4'd15 && write) for (int s = 0; s < 8; s++) list.push_back(s);
      else list.push_back(15);
    endfunction

    function int expect_packet(int origin, bit write, int dest, int addr, int data, bit may_drop, bit check_data);
      int      who [$];
      expect_t entry;
      entry.tag = next_tag++;
      entry.write = write;
      entry.dest = 4'(dest);
      entry.addr = 7'(addr);
      entry.data = 16'(data);
      entry.may_drop = may_drop;
      entry.check_data = check_data;
      responders(write, 4'(dest), who);
      foreach (who[i]) begin
        expected_responses[who[i]][origin].push_back(entry);
        if (!may_drop) responses_pending++;
      end
      response_count[entry.tag] = 0;
      return entry.tag;
    endfunction

    function int post_packet(int origin, bit write, int dest, int addr, int data, bit may_drop = 1'b0, bit check_data = 1'b1);
      packet_t packet;
      packet.write = write;
      packet.dest = 4'(dest);
      packet.addr = 7'(addr);
      packet.data = 16'(data);
      packet_queue[origin].push_back(packet);
      return expect_packet(origin, write, dest, addr, data, may_drop, check_data);
    endfunction

    function bit [28:0] packet_bits(bit write, int dest, int addr, int data);
      return {16'(data), 7'(addr), 4'(dest), write, 1'b1};
    endfunction

    function void note_drop(int origin, int tag);
      if (!dropped_tag.exists(tag)) begin
        dropped_tag[tag] = 1'b1;
        dropped_packets[origin]++;
      end
    endfunction

    // Unanswered packets that were allowed to drop count as dropped from here on.
    function void settle_drops();
      for (int r = 0; r < 16; r++) begin
        for (int o = 0; o < 8; o++) begin
          while (expected_responses[r][o].size() > 0 && expected_responses[r][o][0].may_drop) begin
            note_drop(o, expected_responses[r][o][0].tag);
            void'(expected_responses[r][o].pop_front());
          end
        end
      end
    endfunction

    function bit [15:0] top_access(bit write, bit [6:0] addr, bit [15:0] data, output bit error);
      error = 1'b0;
      case (addr)
        TOP_ID: begin
          error = write;
          return 16'h0180;
        end
        TOP_GAP_CYCLES: begin
          if (write) top_gap_cycles = data;
          return top_gap_cycles;
        end
        TOP_FRAMES: begin
          error = write;
          return 16'(frames_seen);
        end
        TOP_LATE_FRAMES: begin
          error = write;
          return 16'(late_frames_seen);
        end
        default: begin
          error = 1'b1;
          return '0;
        end
      endcase
    endfunction

    function void check_response(bit [63:0] word);
      int        responder = int'(word[63:60]);
      bit        write = word[59];
      bit        error = word[58];
      int        origin = int'(word[57:55]);
      bit [6:0]  addr = word[54:48];
      bit [15:0] data = word[47:32];
      expect_t   entry;
      bit        want_error;
      bit [15:0] want_data;

      if (word[31:0] != 32'd0) fail($sformatf("response with nonzero low bits: %s", response_text(word)));
      if (responder > 8 && responder != 15) begin
        fail($sformatf("response from responder %0d: %s", responder, response_text(word)));
        return;
      end

      while (expected_responses[responder][origin].size() > 0
             && expected_responses[responder][origin][0].may_drop
             && (expected_responses[responder][origin][0].write != write
                 || expected_responses[responder][origin][0].addr != addr)) begin
        note_drop(origin, expected_responses[responder][origin][0].tag);
        void'(expected_responses[responder][origin].pop_front());
      end
      if (expected_responses[responder][origin].size() == 0) begin
        fail($sformatf("unexpected response: %s", response_text(word)));
        return;
      end
      entry = expected_responses[responder][origin].pop_front();
      if (!entry.may_drop) responses_pending--;
      if (entry.write != write || entry.addr != addr) begin
        fail($sformatf("response %s, expected write=%0b addr=0x%02h next from origin %0d",
                       response_text(word), entry.write, entry.addr, origin));
        return;
      end

      if (responder == 15) begin
        want_error = 1'b1;
        want_data = data;
      end else if (responder == 8) begin
        want_data = top_access(write, addr, entry.data, want_error);
      end else begin
        want_data = shadow[responder].access(write, addr, entry.data, want_error);
      end
      if (error != want_error) begin
        fail($sformatf("response %s, expected error=%0b", response_text(word), want_error));
      end else if (!want_error && entry.check_data && !(write && addr == REG_CODE_DATA && responder < 8)
                   && data != want_data) begin
        fail($sformatf("response %s, expected data=0x%04h", response_text(word), want_data));
      end

      response_count[entry.tag]++;
      response_value[entry.tag] = data;
      response_error[entry.tag] = error;
    endfunction

    // events

    topo_top_event pending_events [$];
    bit [9:0]      next_event_id;

    function topo_top_event new_event();
      topo_top_event ev = new();
      ev.event_id = next_event_id;
      next_event_id = next_event_id + 10'd1;
      return ev;
    endfunction

    // results from the configuration in force when the event is queued
    function void queue_event(topo_top_event ev);
      bit [127:0] words [$];
      link_item_t item;
      ev.resolve(shadow);
      item.valid = 1'b1;
      item.take_packet = 1'b1;
      for (int s = 0; s < 8; s++) begin
        ev.words(s, words);
        foreach (words[i]) begin
          item.word = words[i];
          link_queue[s].push_back(item);
        end
      end
      pending_events.push_back(ev);
    endfunction

    // Sectors that may show NO_STATUS alone in an event's frame, LATE or
    // not: a status replaced in the sector, a start outside the mask window
    // or an end word held back past the deadline.
    bit [7:0] status_may_lack [int];

    function bit [7:0] lacking(topo_top_event ev);
      return status_may_lack.exists(int'(ev.event_id)) ? status_may_lack[int'(ev.event_id)] : 8'd0;
    endfunction

    function bit frames_required();
      foreach (pending_events[i]) if (pending_events[i].frame_required) return 1'b1;
      return 1'b0;
    endfunction

    // Every sector that starts the event discards it, so the top may frame
    // it as soon as the statuses are in, ahead of older events.
    function bit discarded_everywhere(topo_top_event ev);
      for (int s = 0; s < 8; s++) begin
        if (!ev.silent[s] && !ev.cut[s] && ev.drop_index[s] < 0 && ev.id_change[s] < 0 && !ev.link_discard) return 1'b0;
      end
      return 1'b1;
    endfunction

    // discarded events passed over by a later frame, whose own frame may still come
    topo_top_event passed_events [int];

    // frame checking

    bit        measure_workload = 1'b0;
    int        latency_max = 0;
    real       workload_headers [$];
    bit [7:0]  reset_discard_due = '0;
    int        frame_latency [int];
    bit        frame_late [int];

    function void check_frame(bit [63:0] header, bit [1:0] kinds [16], bit [63:0] words [16]);
      bit [9:0]          id = header[63:54];
      bit                late = header[48];
      bit                missing = header[49];
      int                index = -1;
      topo_top_event     ev;
      bit [7:0]          known = '0;
      bit [7:0]          no_status = '0;
      topo_sector_result included [8];
      bit [63:0]         want [16];
      int                want_count;
      int                got_count = 0;
      int                next_known = 0;
      real               now = $realtime;
      bit [7:0]          may_lack;
      bit                ahead = 1'b0;

      frames_seen++;
      if (late && late_frames_seen < 65535) late_frames_seen++;
      if (measure_workload) workload_headers.push_back(now - 16.0 * core_period_ns);

      // match the event
      foreach (pending_events[i]) begin
        if (pending_events[i].event_id == id) begin
          index = i;
          break;
        end
      end
      if (index < 0 && passed_events.exists(int'(id))) begin
        ev = passed_events[int'(id)];
        passed_events.delete(int'(id));
      end else if (index < 0) begin
        fail($sformatf("frame for event %0d, which is not expected", id));
        return;
      end else if (index > 0 && discarded_everywhere(pending_events[index])) begin
        ev = pending_events[index];
        for (int i = 0; i < index; i++) if (pending_events[i].frame_required) ahead = 1'b1;
        pending_events.delete(index);
      end else begin
        for (int i = 0; i < index; i++) begin
          if (pending_events[i].frame_required) fail($sformatf("no frame for event %0d", pending_events[i].event_id));
          else if (discarded_everywhere(pending_events[i])) passed_events[int'(pending_events[i].event_id)] = pending_events[i];
        end
        ev = pending_events[index];
        for (int i = 0; i <= index; i++) void'(pending_events.pop_front());
      end
      may_lack = lacking(ev);
      if (ev.frame_forbidden) begin
        fail($sformatf("frame for event %0d, which was lost to a core reset", id));
        return;
      end

      // header flags
      for (int s = 0; s < 8; s++) no_status[s] = header[6 * s + FLAG_NO_STATUS];
      if (header[53:50] != 4'd0) fail($sformatf("event %0d: header bits 53:50 are %b", id, header[53:50]));
      if (missing != |no_status) fail($sformatf("event %0d: MISSING=%0b with NO_STATUS %b", id, missing, no_status));
      if (missing && !late && (no_status & ~ev.silent & ~may_lack) != 8'd0) fail($sformatf("event %0d: MISSING without LATE, NO_STATUS %b", id, no_status));
      if (late && !ev.late_allowed) fail($sformatf("event %0d: frame is LATE", id));

      for (int s = 0; s < 8; s++) begin
        bit [5:0] flags = header[6 * s +: 6];
        bit [5:0] allowed = ev.flags_allowed;
        allowed[FLAG_CLUSTER_OVF] = 1'b1;
        if (ev.drop_index[s] >= 0 || ev.id_change[s] >= 0) begin
          allowed[FLAG_FIFO_OVF] = 1'b1;
          if (!flags[FLAG_FIFO_OVF] && !flags[FLAG_NO_STATUS]) fail($sformatf("event %0d sector %0d: broken index sequence without FIFO_OVF", id, s));
        end
        if (((ev.cut[s] && ev.status_optional) || may_lack[s]) && flags == 6'b100000) begin
          known[s] = 1'b1;
          included[s] = null;
          continue;
        end
        if (ev.cut[s]) begin
          allowed[FLAG_FIFO_OVF] = 1'b1;
          if (!flags[FLAG_FIFO_OVF] || flags[FLAG_NO_STATUS]) fail($sformatf("event %0d sector %0d: flags %b for an event cut after %0d words, expected FIFO_OVF and a status word", id, s, flags, ev.length[s]));
        end
        if (ev.silent[s]) begin
          if (flags != 6'b100000) fail($sformatf("event %0d sector %0d: flags %b on a silent link, expected NO_STATUS alone", id, s, flags));
          known[s] = 1'b1;
          included[s] = null;
          continue;
        end
        if (ev.link_discard) begin
          if (flags != 6'b010000) fail($sformatf("event %0d sector %0d: flags %b, expected RESET_DISCARD alone", id, s, flags));
          known[s] = 1'b1;
          included[s] = null;
          continue;
        end
        if (!flags[FLAG_FIFO_OVF] && !flags[FLAG_NO_STATUS] && flags[FLAG_LABEL_OVF] != ev.result[s].label_ovf) begin
          fail($sformatf("event %0d sector %0d: LABEL_OVF=%0b, model needs %0d labels", id, s, flags[FLAG_LABEL_OVF], ev.result[s].labels));
        end
        allowed[FLAG_LABEL_OVF] = 1'b1;
        allowed[FLAG_RESET_DISCARD] = 1'b1;
        if ((flags & ~allowed) != 6'd0) begin
          fail($sformatf("event %0d sector %0d: flags %b not expected", id, s, flags));
          note($sformatf("event %0d sector %0d: %s", id, s, ev.density(s, shadow[s])));
        end
        if (!flags[FLAG_NO_STATUS]) begin
          if (flags[FLAG_RESET_DISCARD] != reset_discard_due[s]) begin
            fail($sformatf("event %0d sector %0d: RESET_DISCARD=%0b, expected %0b", id, s, flags[FLAG_RESET_DISCARD], reset_discard_due[s]));
          end
          reset_discard_due[s] = 1'b0;
        end
        if (flags[FLAG_FIFO_OVF]) begin
          known[s] = 1'b1;
          included[s] = null;
        end else if (flags[FLAG_LABEL_OVF] || flags[FLAG_RUN_DROP] || flags[FLAG_NO_STATUS]) begin
          included[s] = null;
        end else begin
          known[s] = 1'b1;
          included[s] = ev.result[s];
          if (flags[FLAG_CLUSTER_OVF] != ev.result[s].cluster_ovf) begin
            fail($sformatf("event %0d sector %0d: CLUSTER_OVF=%0b, model %0b", id, s, flags[FLAG_CLUSTER_OVF], ev.result[s].cluster_ovf));
          end
        end
      end
      want_count = topo_model_frame(included, want);

      // slots
      for (int k = 0; k < 16; k++) begin
        if (kinds[k] == OUT_CANDIDATE) begin
          if (k != got_count) fail($sformatf("event %0d: candidate in slot %0d after an empty slot", id, k));
          got_count++;
        end else if (words[k] != 64'd0) begin
          fail($sformatf("event %0d: empty slot %0d has payload %h", id, k, words[k]));
        end
      end
      for (int k = 0; k < got_count; k++) begin
        int sector = int'(candidate_sector(words[k]));
        if (k > 0 && !candidate_not_after(words[k - 1], words[k])) begin
          fail($sformatf("event %0d: slot %0d out of order: %s after %s", id, k, candidate_text(words[k]), candidate_text(words[k - 1])));
        end
        if (known[sector]) begin
          if (next_known >= want_count) begin
            fail($sformatf("event %0d slot %0d: %s, expected no more candidates", id, k, candidate_text(words[k])));
          end else if (!candidate_match(words[k], want[next_known])) begin
            fail($sformatf("event %0d slot %0d: %s, expected %s", id, k, candidate_text(words[k]), candidate_text(want[next_known])));
          end
          next_known++;
        end
      end
      if (!late && got_count < 16 && next_known != want_count) begin
        fail($sformatf("event %0d: %0d of %0d expected candidates", id, next_known, want_count));
      end
      if (ahead && (late || got_count != 0)) begin
        fail($sformatf("event %0d: frame ahead of older events with LATE=%0b and %0d candidates", id, late, got_count));
      end
      if (got_count < ev.min_candidates) begin
        fail($sformatf("event %0d: %0d candidates, at least %0d expected", id, got_count, ev.min_candidates));
      end
      if (ev.first_sector >= 0 && (got_count == 0 || int'(candidate_sector(words[0])) != ev.first_sector)) begin
        fail($sformatf("event %0d: hottest candidate is not from sector %0d", id, ev.first_sector));
      end
      frame_late[int'(id)] = late;
      if (late) note($sformatf("event %0d: LATE frame with %0d of %0d candidates, header %h", id, got_count, want_count, header));

      // latency from the first link word at the pins to the last frame word
      if (first_word_time.exists(int'(id))) begin
        int cycles = int'($ceil((now - first_word_time[int'(id)]) / core_period_ns - 0.001));
        if (cycles > LATENCY_BOUND) fail($sformatf("event %0d: frame ends %0d cycles after its first link word", id, cycles));
        if (measure_workload && cycles > latency_max) latency_max = cycles;
        frame_latency[int'(id)] = cycles;
        first_word_time.delete(int'(id));
      end else begin
        fail($sformatf("event %0d: frame without a first link word", id));
      end
    endfunction

    // output monitor
    bit         in_frame = 1'b0;
    int         slot_count = 0;
    bit [63:0]  frame_header;
    bit [1:0]   slot_kind [16];
    bit [63:0]  slot_word [16];
    int         core_reset_edges = 0;

    task watch_output();
      forever begin
        @(posedge pins.core_clk);
        if (!pins.core_rst_n) begin
          core_reset_edges++;
          in_frame = 1'b0;
          if (core_reset_edges > 3 && pins.out_valid) fail("out_valid during core reset");
        end else begin
          core_reset_edges = 0;
          if (!pins.out_valid) begin
            if (in_frame) begin
              fail($sformatf("frame of event %0d stops after %0d slots", frame_header[63:54], slot_count));
              in_frame = 1'b0;
            end
          end else begin
            case (pins.out_data[65:64])
              OUT_HEADER: begin
                if (in_frame) fail("header inside a frame");
                in_frame = 1'b1;
                slot_count = 0;
                frame_header = pins.out_data[63:0];
              end
              OUT_CANDIDATE, OUT_EMPTY: begin
                if (!in_frame) begin
                  fail($sformatf("slot word outside a frame: %h", pins.out_data));
                end else begin
                  slot_kind[slot_count] = pins.out_data[65:64];
                  slot_word[slot_count] = pins.out_data[63:0];
                  slot_count++;
                  if (slot_count == 16) begin
                    in_frame = 1'b0;
                    check_frame(frame_header, slot_kind, slot_word);
                  end
                end
              end
              default: begin
                if (in_frame) begin
                  fail("configuration response inside a frame");
                  in_frame = 1'b0;
                end
                check_response(pins.out_data[63:0]);
              end
            endcase
          end
        end
      end
    endtask

    // waiting

    task wait_core(int cycles);
      repeat (cycles) @(posedge pins.core_clk);
    endtask

    task wait_links();
      while (!links_empty()) @(posedge pins.link_clk);
    endtask

    // Idle words on every link ahead of the next event, so that its word 0
    // is sampled at the given eighth of the core period. Each link cycle
    // moves the phase on by 0.41 core cycles.
    task align_link_phase(int eighth);
      real edge_time;
      int  count = 0;
      wait_links();
      @(posedge pins.link_clk);
      edge_time = $realtime + LINK_PERIOD_NS;
      while (int'($floor(8.0 * (edge_time / core_period_ns - $floor(edge_time / core_period_ns)))) != eighth && count < 64) begin
        edge_time += LINK_PERIOD_NS;
        count++;
      end
      for (int k = 0; k < 8; k++) queue_idle(k, count);
    endtask

    task wait_quiet(int limit, int settle = 0);
      int waited = 0;
      wait_links();
      while ((frames_required() || responses_pending > 0) && waited < limit) begin
        @(posedge pins.core_clk);
        waited++;
      end
      if (waited >= limit) begin
        fail($sformatf("timed out with %0d pending events and %0d responses", pending_events.size(), responses_pending));
        foreach (pending_events[i]) note($sformatf("pending event %0d required=%0b", pending_events[i].event_id, pending_events[i].frame_required));
      end
      wait_core(settle);
    endtask

    task wait_tag(int tag, int count);
      int waited = 0;
      while (response_count[tag] < count && waited < RESPONSE_TIMEOUT) begin
        @(posedge pins.core_clk);
        waited++;
      end
      if (waited >= RESPONSE_TIMEOUT) fail($sformatf("no response to packet %0d after %0d cycles", tag, waited));
    endtask

    task cfg_access(int origin, bit write, int dest, int addr, int data, output bit [15:0] value, output bit error);
      int tag = post_packet(origin, write, dest, addr, data);
      wait_tag(tag, (dest == 15 && write) ? 8 : 1);
      value = response_value[tag];
      error = response_error[tag];
    endtask

    task cfg_write(int origin, int dest, int addr, int data);
      bit [15:0] value;
      bit        error;
      cfg_access(origin, 1'b1, dest, addr, data, value, error);
    endtask

    task cfg_read(int origin, int dest, int addr);
      bit [15:0] value;
      bit        error;
      cfg_access(origin, 1'b0, dest, addr, 0, value, error);
    endtask

    task set_beam(bit level);
      @(negedge pins.core_clk);
      pins.beam_sync = level;
    endtask

    // resets

    function void core_state_reset();
      for (int s = 0; s < 8; s++) shadow[s].reset();
      for (int r = 0; r < 16; r++) for (int o = 0; o < 8; o++) expected_responses[r][o].delete();
      responses_pending = 0;
      top_gap_cycles = 16'd64;
      frames_seen = 0;
      late_frames_seen = 0;
      reset_discard_due = 8'hFF;
    endfunction

    task power_on_reset();
      pins.core_rst_n = 1'b0;
      pins.link_rst_n = 1'b0;
      pins.beam_sync = 1'b0;
      wait_core(24);
      @(negedge pins.link_clk);
      pins.link_rst_n = 1'b1;
      @(negedge pins.core_clk);
      pins.core_rst_n = 1'b1;
      core_state_reset();
      wait_core(24);
    endtask

    int restart_tags [8];

    // Releases a reset just after a falling link edge and queues the restart
    // event at once, so that its word 0 is sampled on the second rising link
    // edge after the release. Link k carries a packet in word k (edges 2 to 9).
    task release_with_restart(bit core_side, topo_top_event restart);
      @(negedge pins.link_clk);
      #0.05;
      if (core_side) begin
        pins.core_rst_n = 1'b1;
        core_state_reset();
      end else begin
        pins.link_rst_n = 1'b1;
      end
      clear_links();
      queue_event(restart);
      for (int k = 0; k < 8; k++) begin
        link_item_t item = link_queue[k][k];
        item.word[127:99] = packet_bits(1'b0, k, REG_TAU_EMIN, 0);
        item.take_packet = 1'b0;
        link_queue[k][k] = item;
        restart_tags[k] = expect_packet(k, 1'b0, k, REG_TAU_EMIN, 0, 1'b1, 1'b1);
      end
    endtask

    function void report_restart(string what);
      string accepted = "";
      foreach (restart_tags[k]) accepted = {accepted, (response_count[restart_tags[k]] > 0) ? "1" : "0"};
      note($sformatf("%s: packets on link edges 2 to 9 after release answered: %s", what, accepted));
    endfunction

    // Code table for the workload: rows 0 to 7 and 24 to 31 get their own
    // thresholds and the middle rows alternate codes by link word. The table
    // is a memory without reset, so every word is written before CODE_ENABLE
    // is set. Broadcast writes stream from one link with at most three in
    // flight, which the up queue holds.
    task program_codes(int origin);
      int tags [$];
      cfg_write(origin, 15, REG_SEED_THR + 1, 24);
      cfg_write(origin, 15, REG_NBR_THR + 1, 6);
      cfg_write(origin, 15, REG_SEED_THR + 2, 40);
      cfg_write(origin, 15, REG_NBR_THR + 2, 10);
      cfg_write(origin, 15, REG_CODE_ADDR, 0);
      for (int word = 0; word < 256; word++) begin
        bit [7:0] code;
        if (word < 64) code = 8'h11;
        else if (word >= 192) code = 8'h22;
        else code = (word % 2 == 1) ? 8'h12 : 8'h00;
        for (int quarter = 0; quarter < 4; quarter++) begin
          tags.push_back(post_packet(origin, 1'b1, 15, REG_CODE_DATA, {code, code}));
          if (tags.size() == 3) wait_tag(tags.pop_front(), 8);
        end
      end
      while (tags.size() > 0) wait_tag(tags.pop_front(), 8);
      cfg_write(origin, 15, REG_CONTROL, 1);
    endtask

    // Showers of more than about 150 cells may be dense enough to drop runs.
    function topo_top_event physics_event(int low, int high, bit allow_huge);
      topo_top_event ev = new_event();
      topo_grid_t    grid;
      for (int s = 0; s < 8; s++) begin
        patterns.physics(grid, stimulus.range(low, high), allow_huge);
        ev.grid[s] = grid;
      end
      ev.flags_allowed[FLAG_RUN_DROP] = allow_huge;
      return ev;
    endfunction

    // event sent right after a reset, which may be lost or cut short
    function topo_top_event restart_event(bit [5:0] flags_allowed);
      topo_top_event ev = physics_event(6, 6, 1'b0);
      ev.frame_required = 1'b0;
      ev.late_allowed = 1'b1;
      ev.flags_allowed = flags_allowed;
      return ev;
    endfunction

    // tests

    // Sustained frame period in core cycles: the least-squares slope of the
    // header times over the event number, which one slow or fast event does
    // not move much.
    function real frame_period(real times [$]);
      real count = real'(times.size());
      real mean_index = (count - 1.0) / 2.0;
      real mean_time = 0.0;
      real covariance = 0.0;
      real variance = 0.0;
      foreach (times[i]) mean_time += times[i] / count;
      foreach (times[i]) begin
        covariance += (real'(i) - mean_index) * (times[i] - mean_time);
        variance += (real'(i) - mean_index) * (real'(i) - mean_index);
      end
      return covariance / variance / core_period_ns;
    endfunction

    // Status words end inside the top, so the bench cannot predict
    // MAX_EVENT_CYCLES and reads it without a data check.
    task read_event_cycles(output int largest, output bit valid);
      largest = 0;
      valid = 1'b1;
      for (int s = 0; s < 8; s++) begin
        int        tag = post_packet(s, 1'b0, s, REG_MAX_EVENT_CYCLES, 0, 1'b0, 1'b0);
        bit [15:0] value;
        wait_tag(tag, 1);
        if (response_count[tag] == 0 || response_error[tag]) begin
          fail($sformatf("sector %0d: no valid response to the MAX_EVENT_CYCLES read", s));
          valid = 1'b0;
          continue;
        end
        value = response_value[tag];
        note($sformatf("sector %0d: MAX_EVENT_CYCLES %0d", s, value));
        if (value[15:10] != 6'd0) fail($sformatf("sector %0d: MAX_EVENT_CYCLES 0x%04h has bits 15:10 set", s, value));
        if (int'(value) < 32 * ROW_CYCLES)
          fail($sformatf("sector %0d: MAX_EVENT_CYCLES %0d, below the %0d cycles of one event", s, value, 32 * ROW_CYCLES));
        if (int'(value) > largest) largest = int'(value);
      end
    endtask

    task test_workload();
      int count = 40;
      int event_cycles;
      bit event_cycles_valid;
      topo_top_event ev;

      set_beam(1'b1);
      program_codes(0);
      for (int s = 0; s < 8; s++) cfg_write(s, s, REG_TAU_EMIN, 48 + 8 * s);
      wait_quiet(2000);

      // back-to-back events on all eight links
      measure_workload = 1'b1;
      $display("FIGURE workload_start_ns %0d", int'($realtime));
      for (int e = 0; e < count; e++) begin
        ev = physics_event(4, 14, 1'b0);
        queue_event(ev);
      end
      for (int k = 0; k < 8; k++) begin
        wait_core(500);
        void'(post_packet(k, 1'b0, (k + 3) % 8, REG_TAU_EMIN, 0));
        void'(post_packet(7 - k, 1'b0, 8, TOP_ID, 0));
      end
      wait_quiet(6000);
      $display("FIGURE workload_end_ns %0d", int'($realtime));
      measure_workload = 1'b0;

      // counters after the run
      for (int s = 0; s < 8; s++) begin
        shadow[s].events = 16'(count);
        cfg_read(s, s, REG_EVENTS);
        cfg_read(s, s, REG_FIFO_OVFS);
        cfg_read(s, s, REG_RUN_DROPS);
        cfg_read(s, s, REG_LABEL_OVFS);
      end
      cfg_read(3, 8, TOP_FRAMES);
      cfg_read(4, 8, TOP_LATE_FRAMES);

      read_event_cycles(event_cycles, event_cycles_valid);
      if (event_cycles_valid) begin
        $display("FIGURE event_cycles %0d", event_cycles);
        if (event_cycles > EVENT_PERIOD) fail($sformatf("event_cycles %0d over %0d", event_cycles, EVENT_PERIOD));
      end

      if (workload_headers.size() != count) begin
        fail($sformatf("workload: %0d frames for %0d events", workload_headers.size(), count));
      end else begin
        $display("FIGURE latency_cycles %0d", latency_max);
        note($sformatf("sustained frame period %0.2f core cycles over %0d events", frame_period(workload_headers), count));
      end
    endtask

    // An event that link 0 cuts after 3 words and follows only after the
    // deadline, sent at a fixed link phase once every sector has gated its
    // clock. Returns the latency of its frame.
    task automatic deadline_frame(bit [7:0] silent, output int latency);
      topo_top_event ev;
      int            id;

      wait_quiet(4000, 400);
      align_link_phase(2);
      ev = sparse_event();
      ev.silent = silent;
      ev.late_allowed = 1'b1;
      ev.flags_allowed[FLAG_NO_STATUS] = 1'b1;
      ev.flags_allowed[FLAG_FIFO_OVF] = 1'b1;
      ev.min_candidates = 0;
      ev.length[0] = 3;
      shadow[0].fifo_ovfs++;
      id = int'(ev.event_id);
      queue_event(ev);
      queue_gap(0, link_queue[0].size(), 453);
      for (int k = 1; k < 8; k++) queue_gap(k, link_queue[k].size(), 200);
      queue_event(sparse_event());
      wait_quiet(4000);
      latency = frame_latency.exists(id) ? frame_latency[id] : -1;
    endtask

    task test_idle();
      topo_top_event ev;
      int            deadline_latency [2];

      set_beam(1'b1);
      cfg_write(0, 8, TOP_GAP_CYCLES, 40);
      for (int e = 0; e < 2; e++) queue_event(physics_event(4, 10, 1'b0));
      wait_quiet(3000);

      // gap with idle words, then a top register read wakes the top
      set_beam(1'b0);
      wait_core(800);
      cfg_read(2, 8, TOP_FRAMES);
      wait_core(300);

      // wake on link words with pins.beam_sync still low, after a stretch of invalid cycles
      idle_words_valid = 1'b0;
      wait_core(300);
      idle_words_valid = 1'b1;
      queue_event(physics_event(4, 10, 1'b0));
      wait_quiet(3000, 400);

      // wake on a packet for a sector
      cfg_read(5, 3, REG_TAU_EMIN);
      wait_core(400);

      // two dead links must not hold back the other sectors' candidates
      ev = physics_event(4, 10, 1'b0);
      ev.silent = 8'b0010_0100;
      queue_event(ev);
      wait_quiet(3000, 400);

      // wake on pins.beam_sync
      set_beam(1'b1);
      wait_core(3);
      queue_event(physics_event(4, 10, 1'b0));
      wait_quiet(3000);

      // Idle entry is due while the frame is still inside the top: the gap is
      // two cycles and pins.beam_sync falls as the last link word leaves.
      cfg_write(1, 8, TOP_GAP_CYCLES, 2);
      for (int e = 0; e < 2; e++) queue_event(physics_event(4, 14, 1'b0));
      wait_links();
      set_beam(1'b0);
      wait_quiet(3000);

      // the same with a response in flight as the sectors go idle
      queue_event(physics_event(2, 6, 1'b0));
      wait_links();
      void'(post_packet(6, 1'b0, 2, REG_SEED_THR + 3, 0));
      wait_quiet(3000, 1500);

      // pins.beam_sync pulses shorter than the gap around an event
      cfg_write(1, 8, TOP_GAP_CYCLES, 100);
      queue_event(physics_event(4, 10, 1'b0));
      for (int k = 0; k < 6; k++) begin
        set_beam(1'b1);
        wait_core(stimulus.range(1, 30));
        set_beam(1'b0);
        wait_core(stimulus.range(20, 150));
      end
      wait_quiet(3000, 600);
      cfg_read(0, 8, TOP_FRAMES);
      cfg_read(0, 8, TOP_GAP_CYCLES);

      // Frames sent at the deadline follow the first event_start that reaches
      // the formatter, which comes from column 3. Sector 3 sleeps like the
      // others between events, so its frame ends as late as one in which
      // sector 7 alone starts column 3.
      deadline_frame(8'h00, deadline_latency[0]);
      deadline_frame(8'h08, deadline_latency[1]);
      if (deadline_latency[1] != deadline_latency[0]) begin
        fail($sformatf("deadline frame %0d cycles after the first link word with sector 3 silent, %0d with it sending",
                       deadline_latency[1], deadline_latency[0]));
      end

      // the longest GAP_CYCLES, reached at the end of a gap of 66,000 cycles
      cfg_write(3, 8, TOP_GAP_CYCLES, 16'hFFFF);
      set_beam(1'b0);
      wait_core(66000);
      set_beam(1'b1);
      queue_event(physics_event(4, 10, 1'b0));
      wait_quiet(3000);
      cfg_read(3, 8, TOP_FRAMES);
    endtask

    task test_hot7();
      topo_top_event ev;
      topo_grid_t    grid;

      set_beam(1'b1);
      for (int e = 0; e < 3; e++) begin
        ev = new_event();
        for (int s = 0; s < 8; s++) begin
          patterns.crowded(grid, 24, (s == 7) ? 1023 : 0);
          ev.grid[s] = grid;
        end
        ev.late_allowed = 1'b1;
        ev.first_sector = 7;
        ev.min_candidates = 1;
        queue_event(ev);
      end

      // 140 lone roots in sector 2 need more than 128 labels
      ev = new_event();
      for (int s = 0; s < 8; s++) begin
        if (s == 2) patterns.roots(grid, 140, 0);
        else patterns.crowded(grid, 24, (s == 7) ? 1023 : 0);
        ev.grid[s] = grid;
      end
      ev.late_allowed = 1'b1;
      ev.first_sector = 7;
      ev.min_candidates = 1;
      queue_event(ev);
      if (!ev.result[2].label_ovf) fail($sformatf("event %0d: the model needs only %0d labels in sector 2", ev.event_id, ev.result[2].labels));
      wait_quiet(4000);
      shadow[2].label_ovfs = 16'd1;
      cfg_read(5, 2, REG_LABEL_OVFS);
    endtask

    task test_roots100();
      topo_top_event ev;
      topo_grid_t    grid;

      set_beam(1'b1);
      for (int e = 0; e < 3; e++) begin
        ev = new_event();
        for (int s = 0; s < 8; s++) begin
          patterns.roots(grid, 100, (s == 0 && e < 2) ? 1023 : 0);
          ev.grid[s] = grid;
        end
        ev.late_allowed = 1'b1;
        ev.min_candidates = 1;
        if (e < 2) ev.first_sector = 0;
        queue_event(ev);
      end
      wait_quiet(4000);

      // column 0
      key_pairs(0, 4, 4, 1'b0);

      // column 1, west against north in full
      key_pairs(0, 1, 9, 1'b1);
      key_pairs(4, 1, 9, 1'b0);
      key_pairs(1, 0, 4, 1'b0);
      key_pairs(1, 4, 4, 1'b0);

      // column 1, south
      key_pairs(0, 5, 4, 1'b0);
      key_pairs(4, 5, 4, 1'b0);
      key_pairs(1, 5, 4, 1'b0);

      // columns 2 and 3
      key_pairs(1, 2, 4, 1'b0);
      key_pairs(4, 6, 4, 1'b0);
      key_pairs(2, 6, 4, 1'b0);
      key_pairs(2, 3, 4, 1'b0);
      key_pairs(5, 7, 4, 1'b0);
      key_pairs(3, 7, 4, 1'b0);
    endtask

    // The compare of one column stage decides the 16th slot. The first sector
    // carries 15 hotter roots ahead of its test root, the second sector one
    // test root and every other sector one cold root, so the sorter is full
    // when the loser of the compare arrives and drops it.
    function void key_event(int first, int second, int first_energy, int second_energy);
      topo_top_event ev = new_event();
      topo_grid_t    grid;
      bit [63:0]     slots [16];
      int            winner = (first_energy > second_energy || (first_energy == second_energy && first < second)) ? first : second;
      for (int s = 0; s < 8; s++) begin
        patterns.clear(grid);
        if (s == first) begin
          for (int k = 0; k < 15; k++) grid[2 * k][4] = 10'(1000 - 5 * k);
          grid[30][40] = 10'(first_energy);
        end else if (s == second) begin
          grid[30][40] = 10'(second_energy);
        end else begin
          grid[10][20] = 10'(20 + s);
        end
        ev.grid[s] = grid;
      end
      ev.min_candidates = 16;
      ev.first_sector = first;
      queue_event(ev);

      // the model must show the compare deciding slot 15
      void'(topo_model_frame(ev.result, slots));
      if (int'(candidate_sector(slots[15])) != winner || int'(candidate_energy(slots[15])) != (winner == first ? first_energy : second_energy))
        fail($sformatf("event %0d: slot 15 of the model is %s, not the test root of sector %0d", ev.event_id, candidate_text(slots[15]), winner));
    endfunction

    // Test energies that agree above bit k and differ at it, each sector
    // ahead in turn, then one tie. With borrow set, a second pair has every
    // bit below k against the winner (512 against 511 for k = 9).
    task key_pairs(int first, int second, int top_bit, bit borrow);
      int base = 341;
      for (int k = 0; k <= top_bit; k++) begin
        int low = base & ~(1 << k);
        int high = low | (1 << k);
        key_event(first, second, high, low);
        key_event(first, second, low, high);
        if (borrow && k > 0) begin
          high = (base | (1 << k)) & ~((1 << k) - 1);
          low = high - 1;
          key_event(first, second, high, low);
          key_event(first, second, low, high);
        end
      end
      key_event(first, second, base, base);
      wait_quiet(4000);
    endtask

    task test_config();
      int addresses [12] = '{7'h02, 7'h03, 7'h04, 7'h05, 7'h06, 7'h10, 7'h11, 7'h12, 7'h13, 7'h14, 7'h15, 7'h16};
      int answered;

      set_beam(1'b1);

      // top registers
      cfg_read(5, 8, TOP_ID);
      cfg_read(5, 8, TOP_GAP_CYCLES);
      cfg_read(5, 8, TOP_FRAMES);
      cfg_read(5, 8, TOP_LATE_FRAMES);
      cfg_write(2, 8, TOP_GAP_CYCLES, 200);
      cfg_read(6, 8, TOP_GAP_CYCLES);
      cfg_write(2, 8, TOP_FRAMES, 5);
      cfg_write(2, 8, TOP_ID, 5);
      cfg_read(2, 8, 7'h04);
      cfg_read(2, 8, 7'h7F);

      // identity and reset values of every sector
      for (int s = 0; s < 8; s++) begin
        cfg_read(s, s, REG_ID);
        cfg_read(s, 7 - s, REG_TAU_CORE_MIN);
        cfg_read(s, s, REG_NBR_THR + s);
      end

      // all eight links read sector 0 at once, four packets each
      for (int o = 0; o < 8; o++) begin
        for (int j = 0; j < 4; j++) void'(post_packet(o, 1'b0, 0, addresses[(o + j) % 12], 0));
      end
      wait_quiet(3000);
      for (int s = 0; s < 8; s++) cfg_read(s, s, REG_CFG_DROPS);

      // broadcast writes, broadcast read and bad destinations
      cfg_write(3, 15, REG_TAU_EMIN, 100);
      cfg_write(6, 15, REG_SEED_THR + 5, 33);
      for (int s = 0; s < 8; s++) cfg_read((s + 1) % 8, s, REG_SEED_THR + 5);
      cfg_read(2, 15, REG_TAU_EMIN);
      for (int d = 9; d <= 14; d++) begin
        cfg_read(d - 9, d, REG_TAU_EMIN);
        cfg_write(d - 7, d, REG_TAU_EMIN, 3);
      end
      cfg_read(0, 0, REG_TAU_EMIN);

      // read-only and unmapped sector addresses
      cfg_write(1, 4, REG_ID, 5);
      cfg_write(1, 4, REG_EVENTS, 5);
      cfg_write(1, 4, REG_RESET_DISCARDS, 5);
      cfg_read(1, 4, REG_MAX_EVENT_CYCLES);
      cfg_write(1, 4, REG_MAX_EVENT_CYCLES, 1);
      cfg_read(1, 4, 7'h30);
      cfg_read(1, 4, 7'h7F);
      cfg_write(1, 4, 7'h30, 1);

      // code table through the staging registers, across the address wrap
      cfg_write(4, 4, REG_CODE_ADDR, 10'h3F8);
      for (int k = 0; k < 12; k++) cfg_write(4, 4, REG_CODE_DATA, 16'hA000 + k);
      cfg_read(4, 4, REG_CODE_ADDR);
      cfg_write(4, 4, REG_CODE_ADDR, 10'h3F8);
      for (int k = 0; k < 8; k++) cfg_read(4, 4, REG_CODE_DATA);
      cfg_write(4, 4, REG_CODE_ADDR, 0);
      for (int k = 0; k < 4; k++) cfg_read(4, 4, REG_CODE_DATA);
      cfg_read(7, 4, REG_CODE_ADDR);

      // Twelve reads back to back on every link overrun the up queues. Every
      // packet is answered or counted in its sector's CFG_DROPS.
      for (int o = 0; o < 8; o++) begin
        for (int j = 0; j < 12; j++) void'(post_packet(o, 1'b0, 0, addresses[j], 0, 1'b1));
      end
      wait_links();
      wait_core(3000);
      settle_drops();
      answered = 0;
      for (int o = 0; o < 8; o++) answered += 12 - dropped_packets[o];
      note($sformatf("overload: %0d of 96 packets answered", answered));
      for (int s = 0; s < 8; s++) begin
        shadow[s].cfg_drops = 16'(dropped_packets[s]);
        cfg_read(s, s, REG_CFG_DROPS);
      end

      // tau limits of their own in two sectors for the events below
      cfg_write(2, 2, REG_TAU_SEED_MIN, 40);
      cfg_write(2, 2, REG_TAU_CORE_MIN, 200);
      cfg_write(6, 6, REG_TAU_SEED_MIN, 9);
      cfg_write(6, 6, REG_TAU_CORE_MIN, 60);
      cfg_write(4, 4, REG_CODE_ADDR, 10'h3F8);

      // configuration traffic while events stream
      for (int e = 0; e < 3; e++) queue_event(physics_event(4, 12, 1'b0));
      for (int k = 0; k < 24; k++) begin
        int origin = stimulus.range(0, 7);
        int dest = stimulus.range(0, 8);
        wait_core(stimulus.range(20, 60));
        void'(post_packet(origin, 1'b0, dest, (dest == 8) ? TOP_ID : REG_TAU_EMIN + stimulus.range(0, 4), 0));
      end

      // Code table reads, which wait for a cycle without a classifier read,
      // and broadcast writes of the value in force, which wait for an empty
      // response queue, while frames leave. One broadcast at a time keeps
      // the up queues from overflowing.
      for (int e = 0; e < 2; e++) queue_event(physics_event(4, 12, 1'b0));
      for (int k = 0; k < 8; k++) begin
        int tag;
        wait_core(stimulus.range(20, 60));
        void'(post_packet(4, 1'b0, 4, REG_CODE_DATA, 0));
        void'(post_packet(k, 1'b0, (k + 1) % 8, REG_TAU_CORE_MIN, 0));
        tag = post_packet(1, 1'b1, 15, REG_TAU_BOX_MAX, 8);
        wait_tag(tag, 8);
      end
      wait_quiet(4000);
      for (int s = 0; s < 8; s++) begin
        shadow[s].events = 16'd5;
        cfg_read(7 - s, s, REG_EVENTS);
      end
    endtask

    task test_core_reset();
      topo_top_event lost [3];
      topo_top_event restart;
      topo_top_event ev;

      set_beam(1'b1);
      cfg_write(2, 2, REG_TAU_EMIN, 90);
      cfg_write(0, 8, TOP_GAP_CYCLES, 100);
      wait_quiet(2000);

      // reset in the middle of the third event
      for (int e = 0; e < 3; e++) begin
        lost[e] = physics_event(4, 12, 1'b0);
        queue_event(lost[e]);
      end
      lost[1].frame_required = 1'b0;
      lost[2].frame_required = 1'b0;
      lost[2].frame_forbidden = 1'b1;
      while (link_queue[0].size() > 156) @(posedge pins.link_clk);
      @(negedge pins.core_clk);
      pins.core_rst_n = 1'b0;
      wait_core(30);

      restart = restart_event(6'b100001);
      release_with_restart(1'b1, restart);
      for (int e = 0; e < 3; e++) begin
        ev = physics_event(4, 12, 1'b0);
        queue_event(ev);
      end
      wait_quiet(4000, 600);
      report_restart("core reset in traffic");
      if (reset_discard_due != 8'h00) fail($sformatf("no RESET_DISCARD seen for sectors %b", reset_discard_due));
      settle_drops();
      cfg_read(1, 2, REG_TAU_EMIN);
      cfg_read(1, 8, TOP_GAP_CYCLES);
      cfg_read(1, 8, TOP_FRAMES);

      // reset while everything is idle and gated
      cfg_write(4, 4, REG_TAU_EMIN, 77);
      set_beam(1'b0);
      wait_core(1500);
      @(negedge pins.core_clk);
      pins.core_rst_n = 1'b0;
      wait_core(12);
      restart = restart_event(6'b100001);
      release_with_restart(1'b1, restart);
      queue_event(physics_event(4, 12, 1'b0));
      wait_quiet(4000, 600);
      report_restart("core reset in idle");
      if (reset_discard_due != 8'h00) fail($sformatf("no RESET_DISCARD seen for sectors %b", reset_discard_due));
      settle_drops();
      cfg_read(3, 4, REG_TAU_EMIN);
      cfg_read(3, 8, TOP_FRAMES);
    endtask

    task test_link_reset();
      topo_top_event ev [3];
      topo_top_event restart;

      set_beam(1'b1);
      cfg_write(5, 5, REG_TAU_EMIN, 80);
      wait_quiet(2000);

      // reset in the middle of the third event
      for (int e = 0; e < 3; e++) begin
        ev[e] = physics_event(4, 12, 1'b0);
        queue_event(ev[e]);
      end
      ev[2].link_discard = 1'b1;
      while (link_queue[0].size() > 156) @(posedge pins.link_clk);
      @(negedge pins.link_clk);
      pins.link_rst_n = 1'b0;
      clear_links();
      repeat (8) @(posedge pins.link_clk);

      restart = restart_event(6'b100001);
      release_with_restart(1'b0, restart);
      for (int e = 0; e < 3; e++) queue_event(physics_event(4, 12, 1'b0));
      wait_quiet(4000, 600);
      report_restart("link reset in traffic");
      settle_drops();
      cfg_read(0, 5, REG_TAU_EMIN);
      for (int s = 0; s < 8; s++) begin
        shadow[s].reset_discards = 16'd1;
        cfg_read(s, s, REG_RESET_DISCARDS);
      end

      // reset while everything is idle and gated
      set_beam(1'b0);
      wait_core(1500);
      @(negedge pins.link_clk);
      pins.link_rst_n = 1'b0;
      repeat (8) @(posedge pins.link_clk);
      restart = restart_event(6'b100001);
      release_with_restart(1'b0, restart);
      queue_event(physics_event(4, 12, 1'b0));
      wait_quiet(4000, 600);
      report_restart("link reset in idle");
      settle_drops();
      cfg_read(6, 5, REG_TAU_EMIN);
      for (int s = 0; s < 8; s++) cfg_read((s + 2) % 8, s, REG_RESET_DISCARDS);
    endtask

    // Shapes whose runs start apart and join later, then bridges, then a
    // light pattern. Two sectors carry shapes or bridges in each event, so
    // that the frame shows nearly all of their clusters, and every sector
    // takes its turn in events of both parities.
    task test_shapes();
      topo_top_event ev;
      topo_grid_t    grid;
      int            count = 16;

      set_beam(1'b1);
      for (int e = 0; e < count; e++) begin
        ev = new_event();
        for (int s = 0; s < 8; s++) begin
          if (s == e % 8 || s == (e + 3) % 8) patterns.shapes(grid, 50);
          else patterns.clear(grid);
          ev.grid[s] = grid;
        end
        ev.min_candidates = 1;
        queue_event(ev);
      end

      // bridges, two sectors an event, each sector in events of both parities
      for (int e = 0; e < 8; e++) begin
        ev = new_event();
        for (int s = 0; s < 8; s++) begin
          if (s == e || s == (e + 3) % 8) patterns.bridges(grid);
          else patterns.clear(grid);
          ev.grid[s] = grid;
        end
        ev.min_candidates = 1;
        queue_event(ev);
      end

      // two light patterns in every sector at eight link phases, which must drop no run
      for (int pattern = 0; pattern < 2; pattern++) begin
        if (pattern == 0) patterns.light(grid);
        else patterns.light_upper(grid);
        for (int e = 0; e < 8; e++) begin
          ev = new_event();
          for (int s = 0; s < 8; s++) begin
            ev.grid[s] = grid;
            queue_idle(s, e);
          end
          ev.min_candidates = 16;
          queue_event(ev);
        end
      end
      wait_quiet(6000);
      for (int s = 0; s < 8; s++) begin
        shadow[s].events = 16'(count + 24);
        cfg_read(s, s, REG_RUN_DROPS);
        cfg_read(s, s, REG_EVENTS);
      end
    endtask

    // Packet-only word in the middle of an event, with an EVENT_ID and INDEX
    // of its own. It carries no event data, so the event must go on.
    function void insert_packet_word(int link, int position, bit [9:0] event_id, bit [7:0] index);
      link_item_t item;
      int         dest = (position % 2 == 0) ? link : 8;
      int         addr = (dest == 8) ? TOP_ID : REG_TAU_EMIN;
      item.valid = 1'b1;
      item.take_packet = 1'b0;
      item.word = '0;
      item.word[98:81] = {event_id, index};
      item.word[127:99] = packet_bits(1'b0, dest, addr, 0);
      link_queue[link].insert(position, item);
      void'(expect_packet(link, 1'b0, dest, addr, 0, 1'b0, 1'b1));
    endfunction

    // EVENT_ID changing in the middle of an event on some links,
    // packet-only words inside events, a link that pauses inside an event,
    // and events cut short
    task test_sequence();
      topo_top_event ev;
      int            count = 6;
      int            split_links [2] = '{0, 3};

      set_beam(1'b1);
      for (int e = 0; e < count; e++) begin
        int start [8];
        ev = physics_event(4, 10, 1'b0);
        if (e == 0) ev.id_change[3] = 255;
        if (e == 1) ev.id_change[0] = 1;
        if (e < count - 1) begin
          for (int k = 0; k < 2; k++) ev.id_change[stimulus.range(0, 7)] = stimulus.range(1, 254);
        end
        for (int s = 0; s < 8; s++) begin
          start[s] = link_queue[s].size();
          if (ev.id_change[s] >= 0) shadow[s].fifo_ovfs++;
        end
        queue_event(ev);
        for (int s = 0; s < 8; s++) begin
          if (ev.id_change[s] < 0) insert_packet_word(s, start[s] + stimulus.range(1, 255), ev.event_id + 10'(stimulus.range(1, 1023)), 8'(stimulus.range(0, 255)));
        end
      end
      wait_quiet(5000);
      for (int s = 0; s < 8; s++) begin
        shadow[s].events = 16'(count);
        cfg_read(s, s, REG_FIFO_OVFS);
        cfg_read(s, s, REG_EVENTS);
      end

      link_pause(4, 1'b0);
      cut_short();
      for (int s = 0; s < 8; s++) cfg_read(s, s, REG_FIFO_OVFS);

      // The cases below turn on the cycle in which the next event's word 0
      // meets the end of the event before, so each runs at several phases
      // of the link clock. A cut event's status may be replaced by a newer
      // one's, so FIFO_OVFS is not read after them.
      for (int eighth = 0; eighth < 8; eighth++) begin
        align_link_phase(eighth);
        link_pause(1, 1'b1);
      end
      for (int eighth = 0; eighth < 8; eighth += 2) begin
        align_link_phase(eighth);
        link_pause(3, 1'b0);
      end
      for (int eighth = 1; eighth < 8; eighth += 2) begin
        align_link_phase(eighth);
        cut_in_a_row(1);
      end
      for (int eighth = 0; eighth < 8; eighth += 4) begin
        align_link_phase(eighth);
        cut_in_a_row(3);
      end
      for (int eighth = 1; eighth < 8; eighth += 2) begin
        align_link_phase(eighth);
        cut_then_whole(40);
      end

      // Links that disagree on their cuts, and the late words of a frame
      // sent at its deadline
      wait_quiet(4000);
      foreach (split_links[i]) begin
        for (int eighth = 0; eighth < 8; eighth += 2) begin
          align_link_phase(eighth);
          split_cuts(split_links[i]);
        end
      end
      for (int eighth = 1; eighth < 8; eighth += 2) begin
        align_link_phase(eighth);
        staggered_cuts();
      end
      late_words(5, 1'b0);
      late_words(2, 1'b0);
      late_words(1, 1'b1);
      late_words(6, 1'b1);

      // long runs of cut events, on every link and on some
      for (int eighth = 1; eighth < 8; eighth += 2) begin
        align_link_phase(eighth);
        cut_run();
      end
      align_link_phase(4);
      cut_run_split(5, 4);
      align_link_phase(0);
      cut_run_split(3, 4);
      cut_latency(1, 3);
      cut_latency(6, 4);
      cut_stairs(1'b1);
      lone_whole();
    endtask

    // eight compact showers in every sector
    function topo_top_event sparse_event();
      topo_top_event ev = new_event();
      topo_grid_t    grid;
      for (int s = 0; s < 8; s++) begin
        patterns.crowded(grid, 8, 0);
        ev.grid[s] = grid;
      end
      ev.min_candidates = 16;
      return ev;
    endfunction

    // link cycles with link_valid at 0, at a place in a link's queue
    function void queue_gap(int link, int position, int count);
      link_item_t item;
      item.valid = 1'b0;
      item.take_packet = 1'b0;
      item.word = '0;
      repeat (count) link_queue[link].insert(position, item);
    endfunction

    // Link 3 stops for 200 link cycles after the first words of an event,
    // and goes on with the rest of it or, without resume, with the next
    // event. The other links send the event whole and pause as long. The
    // event before it has long finished in every sector, so its frame must
    // be exact and on time.
    task link_pause(int position, bit resume);
      topo_top_event previous = sparse_event();
      topo_top_event paused = sparse_event();
      int            start;

      queue_event(previous);
      start = link_queue[3].size();
      paused.late_allowed = 1'b1;
      paused.flags_allowed[FLAG_NO_STATUS] = 1'b1;
      paused.min_candidates = 0;
      if (!resume) begin
        paused.length[3] = position;
        paused.flags_allowed[FLAG_FIFO_OVF] = 1'b1;
        shadow[3].fifo_ovfs++;
      end
      queue_event(paused);
      queue_gap(3, start + position, resume ? 200 : 456 - position);
      for (int k = 0; k < 8; k++) if (k != 3) queue_gap(k, link_queue[k].size(), 200);
      queue_event(sparse_event());
      wait_quiet(4000);
    endtask

    // Events cut short on every link after 1, 3 and 40 words, each followed
    // in the next link cycle by a whole event, whose word 0 aborts the cut
    // event and opens its own.
    task cut_short();
      int cuts [3] = '{1, 3, 40};

      queue_event(sparse_event());
      foreach (cuts[i]) begin
        topo_top_event ev = sparse_event();
        ev.min_candidates = 0;
        ev.cut = 8'hFF;
        for (int s = 0; s < 8; s++) begin
          ev.length[s] = cuts[i];
          shadow[s].fifo_ovfs++;
        end
        queue_event(ev);
        queue_event(sparse_event());
        queue_event(sparse_event());
      end
      wait_quiet(4000);
    endtask

    // Three events cut short after the same number of words, in consecutive
    // link cycles between a whole event and two more. The cut events need no
    // frame, and the second and third may lose their statuses to a newer cut
    // event, but a frame that is sent must be exact and in order. Every whole
    // event must be framed, exact and within the latency bound.
    task cut_in_a_row(int words);
      queue_event(sparse_event());
      for (int k = 0; k < 3; k++) begin
        topo_top_event ev = sparse_event();
        ev.min_candidates = 0;
        ev.cut = 8'hFF;
        ev.frame_required = 1'b0;
        if (k > 0) begin
          ev.status_optional = 1'b1;
          ev.late_allowed = 1'b1;
        end
        for (int s = 0; s < 8; s++) ev.length[s] = words;
        queue_event(ev);
      end
      queue_event(sparse_event());
      queue_event(sparse_event());
      wait_quiet(4000);
    endtask

    // A whole event, one cut short, the next from the following link cycle
    // and two more. The cut event's frame needs every sector's status.
    task cut_then_whole(int words);
      topo_top_event ev = sparse_event();
      queue_event(sparse_event());
      ev.min_candidates = 0;
      ev.cut = 8'hFF;
      for (int s = 0; s < 8; s++) ev.length[s] = words;
      queue_event(ev);
      repeat (3) queue_event(sparse_event());
      wait_quiet(4000);
    endtask

    function void note_frame_list(string what, topo_top_event events [$]);
      string text = "";
      foreach (events[e]) begin
        int id = int'(events[e].event_id);
        text = {text, $sformatf(" %c ", 8'(65 + e))};
        if (!frame_latency.exists(id)) text = {text, "none"};
        else if (frame_late[id]) text = {text, $sformatf("%0d LATE", frame_latency[id])};
        else text = {text, $sformatf("%0d", frame_latency[id])};
      end
      note($sformatf("%s, core cycles from the first link word to the end of the frame:%s", what, text));
    endfunction

    function void note_frames(string what, topo_top_event events [7]);
      topo_top_event list [$];
      foreach (events[e]) list.push_back(events[e]);
      note_frame_list(what, list);
    endfunction

    // An event cut on every link, whose frame may be missing or LATE. The
    // given sectors may also lack their status word in a frame without LATE.
    function void cut_everywhere(topo_top_event ev, bit [7:0] may_lack);
      ev.cut = 8'hFF;
      ev.frame_required = 1'b0;
      ev.late_allowed = 1'b1;
      ev.min_candidates = 0;
      status_may_lack[int'(ev.event_id)] = may_lack;
    endfunction

    // Links that disagree on their cuts. With t the link cycle of A's word 0,
    // every link sends A whole and word 0 of B at t+256. The split link then
    // sends word 0 of C, D and E and stays silent up to t+514, while the
    // other links send C whole and word 0 of D and E at t+513 and t+514. F
    // and G follow whole on every link from t+515.
    task split_cuts(int split);
      topo_top_event ev [7];

      for (int e = 0; e < 7; e++) ev[e] = sparse_event();
      for (int s = 0; s < 8; s++) begin
        ev[1].length[s] = 1;
        ev[3].length[s] = 1;
        ev[4].length[s] = 1;
      end

      // B, D and E are cut everywhere. The split link's sector may lose its
      // status of B, C or D to a newer one, and D and E started there 359
      // cycles ahead of the other sectors.
      cut_everywhere(ev[1], 8'd1 << split);
      cut_everywhere(ev[3], 8'hFF);
      cut_everywhere(ev[4], 8'hFF);

      // C is complete in seven sectors and needs its frame
      ev[2].length[split] = 1;
      ev[2].cut = 8'd1 << split;
      status_may_lack[int'(ev[2].event_id)] = 8'd1 << split;

      for (int e = 0; e < 5; e++) queue_event(ev[e]);
      queue_gap(split, link_queue[split].size(), 255);
      queue_event(ev[5]);
      queue_event(ev[6]);
      wait_quiet(6000, 400);
      note_frames($sformatf("split link %0d", split), ev);
    endtask

    task test_split_cuts();
      int split;

      if (!$value$plusargs("link=%d", split)) split = 0;
      note($sformatf("split link %0d", split));
      set_beam(1'b1);
      queue_event(sparse_event());
      wait_quiet(4000);
      for (int eighth = 0; eighth < 8; eighth += 2) begin
        align_link_phase(eighth);
        split_cuts(split);
      end
    endtask

    // Every link cuts B after 1 to 4 words. Links 3 to 7 send C whole, cut D
    // after 1 to 4 words and send E whole. Links 0 to 2 cut C and D after 1
    // to 4 words each and send E whole at once, about 256 link cycles ahead
    // of the others. F and G follow whole and aligned once the last E is over.
    task staggered_cuts();
      topo_top_event ev [7];
      int            longest = 0;

      for (int e = 0; e < 7; e++) ev[e] = sparse_event();
      for (int s = 0; s < 8; s++) begin
        ev[1].length[s] = stimulus.range(1, 4);
        if (s < 3) ev[2].length[s] = stimulus.range(1, 4);
        ev[3].length[s] = stimulus.range(1, 4);
      end
      cut_everywhere(ev[1], 8'b0000_0111);
      cut_everywhere(ev[3], 8'hFF);
      ev[2].cut = 8'b0000_0111;
      status_may_lack[int'(ev[2].event_id)] = 8'b0000_0111;

      // sectors 3 to 7 start E outside its mask window
      status_may_lack[int'(ev[4].event_id)] = 8'b1111_1000;

      for (int e = 0; e < 5; e++) queue_event(ev[e]);
      foreach (link_queue[k]) if (link_queue[k].size() > longest) longest = link_queue[k].size();
      foreach (link_queue[k]) queue_gap(k, link_queue[k].size(), longest - link_queue[k].size());
      queue_event(ev[5]);
      queue_event(ev[6]);
      wait_quiet(6000, 400);
      note_frames("staggered cuts", ev);
    endtask

    task test_staggered_cuts();
      set_beam(1'b1);
      queue_event(sparse_event());
      wait_quiet(4000);
      for (int eighth = 1; eighth < 8; eighth += 2) begin
        align_link_phase(eighth);
        staggered_cuts();
      end
    endtask

    // One link pauses for 200 link cycles after word 4 of an event, so that
    // its sector's end word reaches the top only after the deadline. The next
    // EVENT_ID is lost on every link, so no event of the other parity is open
    // when the held words come, and the event after has the same parity. With
    // pending set, the other links send that event at once, and it is pending
    // at the deadline while their candidates of the held event still wait in
    // the column stages. Otherwise every link pauses and it opens after the
    // deadline. The hottest shower rides in the words that come late.
    task late_words(int held, bit pending);
      topo_top_event late = sparse_event();
      topo_top_event following;
      topo_grid_t    grid;
      int            start = link_queue[held].size();
      int            hot = pending ? (held + 3) % 8 : held;

      patterns.crowded(grid, 8, 1023);
      late.grid[hot] = grid;
      late.late_allowed = 1'b1;
      late.min_candidates = 0;
      status_may_lack[int'(late.event_id)] = 8'd1 << held;
      queue_event(late);
      queue_gap(held, start + 4, 200);
      next_event_id = next_event_id + 10'd1;

      following = sparse_event();
      if (pending) begin
        status_may_lack[int'(following.event_id)] = 8'd1 << held;
        queue_event(following);
        foreach (link_queue[k]) if (k != held) queue_gap(k, link_queue[k].size(), 200);
      end else begin
        foreach (link_queue[k]) if (k != held) queue_gap(k, link_queue[k].size(), 200);
        queue_event(following);
      end
      queue_event(sparse_event());
      wait_quiet(4000, 400);

      if (!frame_late.exists(int'(late.event_id)) || !frame_late[int'(late.event_id)]) begin
        fail($sformatf("event %0d: the held sector %0d did not make the frame LATE", late.event_id, held));
      end
    endtask

    task test_late_words();
      set_beam(1'b1);
      queue_event(sparse_event());
      wait_quiet(4000);
      late_words(5, 1'b0);
      late_words(2, 1'b0);
      late_words(1, 1'b1);
      late_words(6, 1'b1);
    endtask

    // compact showers, few of them, in every sector
    function topo_top_event light_event(int showers);
      topo_top_event ev = new_event();
      topo_grid_t    grid;
      for (int s = 0; s < 8; s++) begin
        patterns.crowded(grid, showers, 0);
        ev.grid[s] = grid;
      end
      return ev;
    endfunction

    // A link that sends no word of the event, so its sector never starts it
    function void leave_out(topo_top_event ev, int link);
      ev.silent[link] = 1'b1;
      ev.length[link] = 0;
    endfunction

    // link_valid at 0 on the shorter links, then two whole events that start
    // together on every link
    function void close_run(ref topo_top_event events [$]);
      int longest = 0;
      foreach (link_queue[k]) if (link_queue[k].size() > longest) longest = link_queue[k].size();
      foreach (link_queue[k]) queue_gap(k, link_queue[k].size(), longest - link_queue[k].size());
      repeat (2) begin
        topo_top_event ev = sparse_event();
        queue_event(ev);
        events.push_back(ev);
      end
    endfunction

    // A whole event, then B to G cut after 1 to 4 words on every link, each
    // from the link cycle after the last word of the one before. H and two
    // or three more follow whole, and H must be framed exactly and in time.
    task cut_run();
      topo_top_event events [$];
      string         cuts = "";

      events.push_back(sparse_event());
      for (int e = 0; e < 6; e++) begin
        topo_top_event ev = sparse_event();
        int            words = stimulus.range(1, 4);
        for (int s = 0; s < 8; s++) ev.length[s] = words;
        cut_everywhere(ev, 8'hFF);
        events.push_back(ev);
        cuts = {cuts, $sformatf(" %0d", words)};
      end
      repeat (stimulus.range(3, 4)) events.push_back(sparse_event());
      foreach (events[e]) queue_event(events[e]);
      wait_quiet(6000, 400);
      note_frame_list($sformatf("cut run of%s words", cuts), events);
    endtask

    // Every link cuts B. The whole link sends C whole and nothing more until
    // the links line up again, while the other links cut C and the given
    // number of events after it, each after 1 to 4 words, and then send
    // their whole event at once.
    task cut_run_split(int whole, int more);
      topo_top_event events [$];
      topo_top_event ev;
      bit [7:0]      others = ~(8'd1 << whole);

      events.push_back(sparse_event());
      ev = sparse_event();
      for (int s = 0; s < 8; s++) ev.length[s] = stimulus.range(1, 4);
      cut_everywhere(ev, 8'hFF);
      events.push_back(ev);

      // C, complete on the whole link alone
      ev = sparse_event();
      for (int s = 0; s < 8; s++) if (others[s]) ev.length[s] = stimulus.range(1, 4);
      ev.cut = others;
      ev.min_candidates = 0;
      status_may_lack[int'(ev.event_id)] = others;
      events.push_back(ev);

      for (int e = 0; e < more; e++) begin
        ev = sparse_event();
        for (int s = 0; s < 8; s++) ev.length[s] = stimulus.range(1, 4);
        cut_everywhere(ev, 8'hFF);
        ev.cut = others;
        leave_out(ev, whole);
        events.push_back(ev);
      end
      ev = sparse_event();
      leave_out(ev, whole);
      events.push_back(ev);

      foreach (events[e]) queue_event(events[e]);
      close_run(events);
      wait_quiet(6000, 400);
      note_frame_list($sformatf("cut run, link %0d whole, %0d cut after C", whole, more), events);
    endtask

    task test_cut_run();
      set_beam(1'b1);
      queue_event(sparse_event());
      wait_quiet(4000);
      for (int eighth = 0; eighth < 8; eighth++) begin
        align_link_phase(eighth);
        cut_run();
      end
      align_link_phase(1);
      cut_run_split(2, 4);
      align_link_phase(6);
      cut_run_split(7, 4);
      align_link_phase(3);
      cut_run_split(0, 4);
      align_link_phase(4);
      cut_run_split(5, 1);
    endtask

    // From idle links, the whole link sends A with 100 lone roots in its
    // sector. In the same link cycles the other links send word 0 of A and
    // of the next cut events, one a link cycle, and then a light event whole
    // at once. That event must be framed exactly and in time, although A's
    // frame takes long.
    task cut_latency(int whole, int cuts);
      topo_top_event events [$];
      topo_top_event ev;
      topo_grid_t    grid;
      bit [7:0]      others = ~(8'd1 << whole);

      wait_quiet(4000, 200);
      ev = light_event(4);
      patterns.roots(grid, 100, 0);
      ev.grid[whole] = grid;
      for (int s = 0; s < 8; s++) if (others[s]) ev.length[s] = 1;
      ev.cut = others;
      ev.late_allowed = 1'b1;
      ev.min_candidates = 16;
      status_may_lack[int'(ev.event_id)] = others;
      events.push_back(ev);

      for (int e = 1; e < cuts; e++) begin
        ev = light_event(4);
        for (int s = 0; s < 8; s++) ev.length[s] = 1;
        cut_everywhere(ev, 8'hFF);
        ev.cut = others;
        leave_out(ev, whole);
        events.push_back(ev);
      end
      ev = light_event(4);
      leave_out(ev, whole);
      events.push_back(ev);

      foreach (events[e]) queue_event(events[e]);
      close_run(events);
      wait_quiet(6000, 400);
      note_frame_list($sformatf("link %0d whole with 100 roots, %0d cut", whole, cuts), events);
    endtask

    task test_cut_latency();
      set_beam(1'b1);
      queue_event(sparse_event());
      wait_quiet(4000);
      cut_latency(0, 3);
      cut_latency(5, 3);
      cut_latency(3, 4);
      cut_latency(6, 4);
    endtask

    // From idle links, light events in a staircase. Link k (0 to 6) sends
    // word 0 of events 1 to k and then event k + 1 whole, and link 7 word 0
    // of events 1 to 8 and then event 9 whole, with event 10 whole after it
    // when asked. The word 0s come together on all links, 1 or 5 link cycles
    // apart. Each event sent whole must carry its sector's words.
    task cut_stairs(bit tenth);
      topo_top_event events [$];
      int            last_cut [8] = '{0, 1, 2, 3, 4, 5, 6, 8};

      wait_quiet(4000, 200);
      for (int n = 1; n <= (tenth ? 10 : 9); n++) begin
        topo_top_event ev = light_event(3);
        bit [7:0]      cutting = '0;
        bit [7:0]      whole = '0;
        for (int k = 0; k < 8; k++) begin
          if (n <= last_cut[k]) begin
            cutting[k] = 1'b1;
            ev.length[k] = 1;
          end else if (n == last_cut[k] + 1 || (k == 7 && n == 10)) begin
            whole[k] = 1'b1;
          end else begin
            leave_out(ev, k);
          end
        end
        if (whole == 8'd0) cut_everywhere(ev, 8'hFF);
        ev.cut = cutting;
        ev.min_candidates = 0;
        status_may_lack[int'(ev.event_id)] = cutting;
        events.push_back(ev);
      end

      // word 0s of the cut events 1 or 5 link cycles apart
      foreach (events[e]) begin
        queue_event(events[e]);
        if (e < 8) begin
          int gap = stimulus.chance(50) ? 0 : 4;
          for (int k = 0; k < 8; k++) if (events[e].cut[k]) queue_gap(k, link_queue[k].size(), gap);
        end
      end
      close_run(events);
      wait_quiet(6000, 400);
      note_frame_list($sformatf("stairs of %0d events", tenth ? 10 : 9), events);
    endtask

    task test_cut_stairs();
      set_beam(1'b1);
      queue_event(sparse_event());
      wait_quiet(4000);
      cut_stairs(1'b0);
      cut_stairs(1'b1);
      cut_stairs(1'b1);
    endtask

    // From idle links, link 0 sends A whole. Links 1 to 7 send word 0 of A
    // and of the next four events in consecutive link cycles, and then the
    // sixth event whole at once.
    task lone_whole();
      topo_top_event events [$];
      topo_top_event ev;

      wait_quiet(4000, 200);
      ev = sparse_event();
      for (int s = 1; s < 8; s++) ev.length[s] = 1;
      ev.cut = 8'hFE;
      ev.min_candidates = 0;
      status_may_lack[int'(ev.event_id)] = 8'hFE;
      events.push_back(ev);

      for (int e = 1; e < 5; e++) begin
        ev = sparse_event();
        for (int s = 1; s < 8; s++) ev.length[s] = 1;
        cut_everywhere(ev, 8'hFF);
        ev.cut = 8'hFE;
        leave_out(ev, 0);
        events.push_back(ev);
      end
      ev = sparse_event();
      leave_out(ev, 0);
      events.push_back(ev);

      foreach (events[e]) queue_event(events[e]);
      close_run(events);
      wait_quiet(6000, 400);
      note_frame_list("link 0 whole, the others cut five", events);
    endtask

    task test_lone_whole();
      set_beam(1'b1);
      queue_event(sparse_event());
      wait_quiet(4000);
      lone_whole();
    endtask

    bit beam_random = 1'b0;
    bit beam_random_alive = 1'b0;

    // Sector 3 loses a word while a fold of its arms waits at the head of
    // the fold queue. The positions are those at which the abort meets such
    // a fold on fresh tables. An ordinary event follows each.
    task abort_at_folds();
      int            positions [4] = '{94, 99, 102, 105};
      topo_top_event ev;
      topo_grid_t    grid;

      foreach (positions[i]) begin
        ev = new_event();
        for (int s = 0; s < 8; s++) begin
          if (s == 3) patterns.flushed_arms(grid);
          else patterns.clear(grid);
          ev.grid[s] = grid;
        end
        ev.drop_index[3] = positions[i];
        queue_event(ev);
        queue_event(physics_event(4, 10, 1'b0));
        wait_quiet(4000);
      end
    endtask

    task test_random();
      topo_top_event ev;

      set_beam(1'b1);
      if (seed == 1) abort_at_folds();
      cfg_write(0, 8, TOP_GAP_CYCLES, stimulus.range(1, 120));

      beam_random_alive = 1'b1;
      fork
        while (beam_random_alive) begin
          wait_core(link_random.range(30, 700));
          if (beam_random) set_beam(!pins.beam_sync);
        end
      join_none

      for (int group = 0; group < 3; group++) begin
        int origin = stimulus.range(0, 7);
        int events = stimulus.range(2, 3);

        // new settings between groups, with every response back before events open
        beam_random = 1'b0;
        for (int k = 0; k < 4; k++) begin
          int s = stimulus.range(0, 8);
          int dest = (s == 8) ? 15 : s;
          case (stimulus.range(0, 5))
            0: cfg_write(origin, dest, REG_SEED_THR + (stimulus.chance(50) ? 0 : stimulus.range(1, 15)), stimulus.range(8, 60));
            1: cfg_write(origin, dest, REG_NBR_THR + (stimulus.chance(50) ? 0 : stimulus.range(1, 15)), stimulus.range(2, 12));
            2: cfg_write(origin, dest, REG_TAU_EMIN, stimulus.range(30, 400));
            3: cfg_write(origin, dest, REG_TAU_WIDTH_MAX, stimulus.range(4, 40));
            4: cfg_write(origin, dest, REG_TAU_BOX_MAX, stimulus.range(2, 12));
            default: begin
              cfg_write(origin, dest, REG_CODE_ADDR, stimulus.range(0, 255) << 2);
              for (int q = 0; q < 4; q++) cfg_write(origin, dest, REG_CODE_DATA, 16'(stimulus.next()));
            end
          endcase
        end
        beam_random = 1'b1;

        // skew between the links, set once per group
        for (int k = 0; k < 8; k++) queue_idle(k, stimulus.range(0, 2));
        link_stall_percent = stimulus.chance(50) ? 2 : 0;
        for (int e = 0; e < events; e++) begin
          ev = physics_event(2, 16, stimulus.chance(30));
          if (stimulus.chance(30)) ev.drop_index[stimulus.range(0, 7)] = stimulus.range(1, 254);
          else if (stimulus.chance(20)) ev.silent[stimulus.range(0, 7)] = 1'b1;
          ev.late_allowed = link_stall_percent > 0;
          queue_event(ev);
        end
        for (int k = 0; k < 6; k++) begin
          int dest = stimulus.range(0, 8);
          void'(post_packet(stimulus.range(0, 7), 1'b0, dest, (dest == 8) ? TOP_ID : REG_TAU_EMIN, 0));
        end
        wait_quiet(5000, stimulus.range(0, 800));
        link_stall_percent = 0;
      end
      beam_random = 1'b0;
      beam_random_alive = 1'b0;
    endtask

    task run();
      note($sformatf("test %s seed %0d core period %0.4f ns", test_name, seed, core_period_ns));
      pins.core_rst_n = 1'b0;
      pins.link_rst_n = 1'b0;
      pins.beam_sync = 1'b0;
      pins.link_valid = '0;
      pins.link_data = '0;
      fork
        drive_links();
        watch_links();
        watch_output();
      join_none

      power_on_reset();
      case (test_name)
        "workload": test_workload();
        "idle": test_idle();
        "hot7": test_hot7();
        "roots100": test_roots100();
        "config": test_config();
        "core_reset": test_core_reset();
        "link_reset": test_link_reset();
        "random": test_random();
        "shapes": test_shapes();
        "sequence": test_sequence();
        "split_cuts": test_split_cuts();
        "staggered_cuts": test_staggered_cuts();
        "late_words": test_late_words();
        "cut_run": test_cut_run();
        "cut_latency": test_cut_latency();
        "cut_stairs": test_cut_stairs();
        "lone_whole": test_lone_whole();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      wait_quiet(6000, 200);
      settle_drops();
      if (frames_required()) fail("events without frames at the end");
      if (responses_pending != 0) fail($sformatf("%0d responses missing at the end", responses_pending));
      note($sformatf("%0d frames, %0d late", frames_seen, late_frames_seen));
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d errors", errors);
      $finish;
    endtask
  endclass

endpackage
