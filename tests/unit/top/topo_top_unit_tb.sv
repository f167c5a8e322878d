// Unit test of topo_top against the behavioral sector stand-in
`timescale 1ns/1ps
module topo_top_unit_tb;
  import topo_pkg::*;

  logic         link_clk = 1'b0;
  logic         core_clk = 1'b0;
  logic         link_rst_n = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         beam_sync = 1'b1;
  logic         link_valid [8];
  logic [127:0] link_data [8];
  logic         out_valid;
  logic [65:0]  out_data;
  logic [7:0]   scan_out;

  always #0.78125 link_clk = !link_clk;
  always #0.5555 core_clk = !core_clk;

  topo_top dut (
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .link0_valid(link_valid[0]),
    .link0_data(link_data[0]),
    .link1_valid(link_valid[1]),
    .link1_data(link_data[1]),
    .link2_valid(link_valid[2]),
    .link2_data(link_data[2]),
    .link3_valid(link_valid[3]),
    .link3_data(link_data[3]),
    .link4_valid(link_valid[4]),
    .link4_data(link_data[4]),
    .link5_valid(link_valid[5]),
    .link5_data(link_data[5]),
    .link6_valid(link_valid[6]),
    .link6_data(link_data[6]),
    .link7_valid(link_valid[7]),
    .link7_data(link_data[7]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .beam_sync(beam_sync),
    .out_valid(out_valid),
    .out_data(out_data),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  int errors = 0;
  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string what);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, what);
  endtask

  // Link words
  logic [127:0] link_queue [8][$];

  always @(posedge link_clk) begin
    for (int n = 0; n < 8; n++) begin
      if (link_queue[n].size() > 0) begin
        link_valid[n] <= 1'b1;
        link_data[n] <= link_queue[n].pop_front();
      end else begin
        link_valid[n] <= 1'b0;
        link_data[n] <= '0;
      end
    end
  end

  function automatic logic [127:0] command(input logic [3:0] op, input logic [75:0] value);
    logic [127:0] word;
    word = '0;
    word[79:76] = op;
    word[75:0] = value;
    return word;
  endfunction

  task automatic send_packet(input int n, input logic write, input logic [3:0] dest,
                             input logic [6:0] addr, input logic [15:0] data);
    logic [127:0] word;
    word = '0;
    word[99] = 1'b1;
    word[100] = write;
    word[104:101] = dest;
    word[111:105] = addr;
    word[127:112] = data;
    link_queue[n].push_back(word);
  endtask

  function automatic logic [63:0] candidate_payload(input int energy, input int sector,
                                                    input int index, input int event_id);
    logic [63:0] payload;
    payload = '0;
    payload[63:47] = 17'(energy);
    payload[44:42] = 3'(sector);
    payload[41:32] = 10'(index);
    payload[31:23] = 9'(event_id);
    return payload;
  endfunction

  // One sector's list for one event: status, candidates, end
  task automatic sector_list(input int n, input int event_id, input logic [5:0] flags,
                             input int energies[$]);
    logic [63:0] status;
    logic [63:0] end_word;
    logic        parity;
    parity = event_id[0];
    status = '0;
    status[63:54] = 10'(event_id);
    status[53:48] = flags;
    status[39:35] = 5'(energies.size());
    end_word = '0;
    end_word[63:54] = 10'(event_id);
    link_queue[n].push_back(command(4'd2, {9'd0, KIND_STATUS, parity, status}));
    foreach (energies[i]) begin
      link_queue[n].push_back(command(4'd2, {9'd0, KIND_CANDIDATE, parity,
                                             candidate_payload(energies[i], n, i, event_id)}));
    end
    link_queue[n].push_back(command(4'd2, {9'd0, KIND_END, parity, end_word}));
  endtask

  // One sector's event: start, wait, list
  task automatic sector_event(input int n, input int event_id, input int wait_cycles,
                              input logic [5:0] flags, input int energies[$]);
    link_queue[n].push_back(command(4'd3, 76'd1));
    link_queue[n].push_back(command(4'd1, 76'(event_id)));
    link_queue[n].push_back(command(4'd4, 76'(wait_cycles)));
    sector_list(n, event_id, flags, energies);
    link_queue[n].push_back(command(4'd3, 76'd0));
  endtask

  // A sector that starts the event and then loses it
  task automatic sector_silent(input int n, input int event_id);
    link_queue[n].push_back(command(4'd3, 76'd1));
    link_queue[n].push_back(command(4'd1, 76'(event_id)));
    link_queue[n].push_back(command(4'd4, 76'd20));
    link_queue[n].push_back(command(4'd3, 76'd0));
  endtask

  // Link plans laid out by link cycle, for events whose words must keep their
  // link timing. Free cycles carry a word that the stand-in ignores.
  logic [127:0] plan [8][$];

  task automatic plan_at(input int n, input int at, input logic [127:0] word);
    int slot;
    slot = at;
    while (plan[n].size() <= slot) begin
      plan[n].push_back('0);
    end
    while (plan[n][slot] != '0) begin
      slot++;
      if (plan[n].size() <= slot) begin
        plan[n].push_back('0);
      end
    end
    plan[n][slot] = word;
  endtask

  task automatic plan_list(input int n, input int at, input int event_id, input logic [5:0] flags,
                           input int energies[$]);
    logic [63:0] status;
    logic [63:0] end_word;
    logic        parity;
    parity = event_id[0];
    status = '0;
    status[63:54] = 10'(event_id);
    status[53:48] = flags;
    status[39:35] = 5'(energies.size());
    end_word = '0;
    end_word[63:54] = 10'(event_id);
    plan_at(n, at, command(4'd2, {9'd0, KIND_STATUS, parity, status}));
    foreach (energies[i]) begin
      plan_at(n, at + 1 + i, command(4'd2, {9'd0, KIND_CANDIDATE, parity,
                                            candidate_payload(energies[i], n, i, event_id)}));
    end
    plan_at(n, at + 1 + energies.size(), command(4'd2, {9'd0, KIND_END, parity, end_word}));
  endtask

  typedef struct {
    int cuts;
    int cut_words;
    int keep;
  } cut_run_t;

  task automatic send_plans();
    for (int n = 0; n < 8; n++) begin
      link_queue[n].push_back(command(4'd3, 76'd1));
      for (int i = 0; i < plan[n].size(); i++) begin
        link_queue[n].push_back(plan[n][i]);
      end
      link_queue[n].push_back(command(4'd3, 76'd0));
      plan[n].delete();
    end
  endtask

  // Output monitor
  typedef struct {
    logic [63:0] header;
    logic [65:0] slot [16];
    longint      header_cycle;
  } frame_t;

  frame_t      frames [$];
  logic [63:0] responses [$];
  frame_t      current;
  int          slots_left = 0;
  longint      last_frame_end = 0;
  int          responses_right_after_frame = 0;
  logic        response_at [longint];

  // The synchronous reset reaches the port a few cycles after core_rst_n falls
  int reset_cycles = 0;

  always @(posedge core_clk) begin
    reset_cycles <= core_rst_n ? 0 : reset_cycles + 1;
    if (reset_cycles > 6 && out_valid !== 1'b0) begin
      fail("out_valid during reset");
    end
    if (core_rst_n && $isunknown(out_valid)) begin
      fail("out_valid unknown");
    end
    if (out_valid === 1'b1) begin
      if (slots_left > 0) begin
        if (out_data[65:64] != OUT_CANDIDATE && out_data[65:64] != OUT_EMPTY) begin
          fail($sformatf("kind %0d inside a frame", out_data[65:64]));
        end
        current.slot[16 - slots_left] = out_data;
        slots_left--;
        if (slots_left == 0) begin
          frames.push_back(current);
          last_frame_end = cycle;
        end
      end else if (out_data[65:64] == OUT_HEADER) begin
        current.header = out_data[63:0];
        current.header_cycle = cycle;
        slots_left = 16;
      end else if (out_data[65:64] == OUT_RESPONSE) begin
        responses.push_back(out_data[63:0]);
        response_at[cycle] = 1'b1;
        if (cycle == last_frame_end + 1) begin
          responses_right_after_frame++;
        end
      end else begin
        fail("slot word outside a frame");
      end
    end else if (slots_left > 0 && core_rst_n) begin
      fail("gap inside a frame");
    end
  end

  // While the gates are closed nothing may be left in the top's pipeline
  int asleep_cycles = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && dut.gate_enable === 1'b0) begin
      asleep_cycles++;
      if (!((&dut.column_empty) && (&dut.segment_empty) && dut.router_empty
            && dut.formatter_empty)) begin
        fail("top asleep with a word in flight");
      end
    end
  end

  // Event start times seen at the sector pins
  longint first_start [1024];
  longint last_start [1024];

  always @(posedge core_clk) begin
    for (int n = 0; n < 8; n++) begin
      if (dut.event_start[n] === 1'b1) begin
        if (first_start[dut.event_id[n]] == 0) begin
          first_start[dut.event_id[n]] = cycle;
        end
        last_start[dut.event_id[n]] = cycle;
      end
    end
  end

  // Cycle at which the last end word of an event left a sector port, and
  // each sector's latest end word
  longint end_taken [1024];
  longint sector_end [8];

  always @(posedge core_clk) begin
    for (int n = 0; n < 8; n++) begin
      if (dut.cand_valid[n] === 1'b1 && dut.cand_ready[n] === 1'b1
          && dut.cand_data[n][66:65] == KIND_END) begin
        end_taken[dut.cand_data[n][63:54]] = cycle;
        sector_end[n] = cycle;
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_frame(output frame_t frame, input int limit);
    int waited;
    waited = 0;
    while (frames.size() == 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (frames.size() == 0) begin
      fail("no frame");
      frame = current;
    end else begin
      frame = frames.pop_front();
    end
  endtask

  task automatic wait_responses(input int count, input int limit);
    int waited;
    waited = 0;
    while (responses.size() < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (responses.size() != count) begin
      fail($sformatf("%0d responses, expected %0d", responses.size(), count));
    end
  endtask

  // Expected frame: the first 16 of all lists in the top order
  typedef struct {
    int energy;
    int sector;
    int index;
  } entry_t;

  task automatic check_frame(input frame_t frame, input int event_id, input int lists[8][$],
                             input logic [7:0] present, input logic late,
                             input logic [5:0] flags [8]);
    entry_t all [$];
    entry_t item;
    logic [63:0] header;
    for (int s = 0; s < 8; s++) begin
      if (present[s]) begin
        for (int i = 0; i < lists[s].size(); i++) begin
          item.energy = lists[s][i];
          item.sector = s;
          item.index = i;
          all.push_back(item);
        end
      end
    end
    for (int i = 1; i < all.size(); i++) begin
      for (int j = i; j > 0; j--) begin
        if (all[j].energy > all[j-1].energy
            || (all[j].energy == all[j-1].energy && all[j].sector < all[j-1].sector)) begin
          item = all[j];
          all[j] = all[j-1];
          all[j-1] = item;
        end
      end
    end
    header = '0;
    header[63:54] = 10'(event_id);
    header[49] = (present != 8'hFF);
    header[48] = late;
    for (int k = 0; k < 8; k++) begin
      header[6*k +: 5] = present[k] ? flags[k][4:0] : 5'd0;
      header[6*k + 5] = !present[k];
    end
    if (frame.header !== header) begin
      fail($sformatf("event %0d header %h, expected %h", event_id, frame.header, header));
    end
    for (int i = 0; i < 16; i++) begin
      logic [65:0] expected;
      if (i < all.size() && !late) begin
        expected = {OUT_CANDIDATE, candidate_payload(all[i].energy, all[i].sector, all[i].index, event_id)};
      end else begin
        expected = {OUT_EMPTY, 64'd0};
      end
      if (frame.slot[i] !== expected) begin
        fail($sformatf("event %0d slot %0d %h, expected %h", event_id, i, frame.slot[i], expected));
      end
    end
  endtask

  function automatic logic [63:0] response_word(input int responder, input logic write,
                                                input logic error, input int origin,
                                                input int addr, input int data);
    logic [63:0] word;
    word = '0;
    word[63:60] = 4'(responder);
    word[59] = write;
    word[58] = error;
    word[57:55] = 3'(origin);
    word[54:48] = 7'(addr);
    word[47:32] = 16'(data);
    return word;
  endfunction

  // Responses may come in any order; each expected word must appear once
  task automatic check_responses(input logic [63:0] expected [$]);
    logic [63:0] got [$];
    got = responses;
    responses.delete();
    foreach (expected[i]) begin
      int found;
      found = -1;
      foreach (got[j]) begin
        if (found < 0 && got[j] === expected[i]) begin
          found = j;
        end
      end
      if (found < 0) begin
        fail($sformatf("response %h missing", expected[i]));
      end else begin
        got.delete(found);
      end
    end
    foreach (got[j]) begin
      fail($sformatf("unexpected response %h", got[j]));
    end
  endtask

  int         lists [8][$];
  logic [5:0] flags [8];
  frame_t     frame;
  int         latency;
  int         worst_latency = 0;

  task automatic clear_lists();
    for (int s = 0; s < 8; s++) begin
      lists[s].delete();
      flags[s] = 6'd0;
    end
  endtask

  task automatic note_latency(input frame_t f, input int event_id);
    latency = int'(f.header_cycle - first_start[event_id]);
    if (latency > worst_latency) begin
      worst_latency = latency;
    end
  endtask

  // Each sector's start cycle of each event
  longint sector_start [8][1024];

  always @(posedge core_clk) begin
    for (int n = 0; n < 8; n++) begin
      if (dut.event_start[n] === 1'b1) begin
        sector_start[n][dut.event_id[n]] = cycle;
      end
    end
  end

  // Scripts timed in core cycles. A long pause ahead of them lets every word
  // arrive before the first command runs, so that every stand-in then runs
  // one command a cycle in step with the others, and a pause of N takes
  // N + 1 cycles. script_cycle counts from the first command after it.
  logic [127:0] script_words [8][$];
  int           script_cycle [8];

  task automatic script_clear();
    for (int n = 0; n < 8; n++) begin
      script_words[n].delete();
      script_cycle[n] = 0;
    end
  endtask

  task automatic script(input int n, input logic [127:0] word);
    script_words[n].push_back(word);
    script_cycle[n]++;
  endtask

  task automatic script_at(input int n, input int at);
    if (at < script_cycle[n]) begin
      fail($sformatf("script of sector %0d is at cycle %0d, past %0d", n, script_cycle[n], at));
    end else if (at > script_cycle[n]) begin
      script(n, command(4'd4, 76'(at - script_cycle[n] - 1)));
      script_cycle[n] = at;
    end
  endtask

  task automatic script_list(input int n, input int event_id, input logic [5:0] status_flags,
                             input int energies[$]);
    logic [63:0] status;
    logic [63:0] end_word;
    logic        parity;
    parity = event_id[0];
    status = '0;
    status[63:54] = 10'(event_id);
    status[53:48] = status_flags;
    status[39:35] = 5'(energies.size());
    end_word = '0;
    end_word[63:54] = 10'(event_id);
    script(n, command(4'd2, {9'd0, KIND_STATUS, parity, status}));
    foreach (energies[i]) begin
      script(n, command(4'd2, {9'd0, KIND_CANDIDATE, parity,
                               candidate_payload(energies[i], n, i, event_id)}));
    end
    script(n, command(4'd2, {9'd0, KIND_END, parity, end_word}));
  endtask

  task automatic script_send();
    int longest;
    longest = 0;
    for (int n = 0; n < 8; n++) begin
      if (script_words[n].size() > longest) begin
        longest = script_words[n].size();
      end
    end
    for (int n = 0; n < 8; n++) begin
      link_queue[n].push_back(command(4'd3, 76'd1));
      link_queue[n].push_back(command(4'd4, 76'(2 * longest + 20)));
      foreach (script_words[n][i]) begin
        link_queue[n].push_back(script_words[n][i]);
      end
      link_queue[n].push_back(command(4'd3, 76'd0));
    end
  endtask

  // Two events of one parity whose starts meet in one spine segment: C from
  // sectors 0 and 4, coming from the west, and E from the segment's own
  // sector, which starts C, D and E on consecutive link words and loses all
  // three. The other sectors complete C and start E and F about 360 cycles
  // later, and D just before E if with_d is set. C's frame must hold every
  // sector's list, and only the own sector may show a status in the frames
  // of D and E. Without D, no word of the other parity comes ahead of the
  // late E statuses.
  task automatic meeting_case(input int own, input int c_id, input logic with_d);
    int         column;
    int         d_id;
    int         e_id;
    int         f_id;
    int         c_lists [8][$];
    int         f_lists [8][$];
    int         no_candidates [8][$];
    logic [5:0] c_flags [8];
    logic [5:0] cut_flags [8];
    logic [5:0] no_flags [8];
    int         ids [4];
    logic       cut_everywhere [4];
    logic       framed [4];
    string      order;
    int         start;

    column = own % 4;
    d_id = c_id + 1;
    e_id = c_id + 2;
    f_id = c_id + 3;
    start = 10;
    script_clear();
    for (int s = 0; s < 8; s++) begin
      c_lists[s].delete();
      f_lists[s].delete();
      no_candidates[s].delete();
      c_flags[s] = 6'd0;
      cut_flags[s] = 6'h01;
      no_flags[s] = 6'd0;
      f_lists[s] = '{650 - 9 * s, 300 + s, 90};
      if (s == own) begin
        c_flags[s] = 6'h01;
        script_at(s, start + column - 2);
        script(s, command(4'd1, 76'(c_id)));
        script(s, command(4'd1, 76'(d_id)));
        script(s, command(4'd1, 76'(e_id)));
        script_at(s, start + 40);
        script_list(s, c_id, cut_flags[s], no_candidates[s]);
        script_list(s, d_id, cut_flags[s], no_candidates[s]);
        script_at(s, start + 362);
        script(s, command(4'd1, 76'(f_id)));
        script_at(s, start + 372);
        script_list(s, e_id, cut_flags[s], no_candidates[s]);
      end else begin
        c_lists[s] = '{900 - 20 * s, 500 - s, 120 + s};
        script_at(s, start);
        script(s, command(4'd1, 76'(c_id)));
        script_at(s, start + 250);
        script_list(s, c_id, 6'd0, c_lists[s]);
        script_at(s, start + 359);
        if (with_d) begin
          script(s, command(4'd1, 76'(d_id)));
        end
        script_at(s, start + 360);
        script(s, command(4'd1, 76'(e_id)));
        script_at(s, start + 362);
        script(s, command(4'd1, 76'(f_id)));
        script_at(s, start + 372);
        if (with_d) begin
          script_list(s, d_id, cut_flags[s], no_candidates[s]);
        end
        script_list(s, e_id, cut_flags[s], no_candidates[s]);
      end
      script_at(s, start + 600);
      script_list(s, f_id, 6'd0, f_lists[s]);
    end
    script_send();

    // C and F go in opening order. D and E are cut short by every sector that
    // started them, so their frames may go ahead of any older event.
    ids = '{c_id, d_id, e_id, f_id};
    cut_everywhere = '{1'b0, 1'b1, 1'b1, 1'b0};
    framed = '{1'b0, 1'b0, 1'b0, 1'b0};
    order = "";
    for (int n = 0; n < 4; n++) begin
      int which;
      int oldest;
      wait_frame(frame, 3000);
      order = {order, $sformatf(" %0d", frame.header[63:54])};
      which = -1;
      oldest = -1;
      foreach (ids[i]) begin
        if (!framed[i] && frame.header[63:54] == 10'(ids[i])) begin
          which = i;
        end
        if (!framed[i] && oldest < 0) begin
          oldest = i;
        end
      end
      if (which < 0) begin
        fail($sformatf("meeting in column %0d: frame of event %0d, expected one of C to F once",
                       column, frame.header[63:54]));
        continue;
      end
      if (which != oldest && !cut_everywhere[which]) begin
        fail($sformatf("meeting in column %0d: frame of event %0d ahead of event %0d",
                       column, ids[which], ids[oldest]));
      end
      framed[which] = 1'b1;
      case (which)
        0: check_frame(frame, c_id, c_lists, 8'hFF, 1'b0, c_flags);
        1, 2: check_frame(frame, ids[which], no_candidates, 8'd1 << own, 1'b0, cut_flags);
        default: check_frame(frame, f_id, f_lists, 8'hFF, 1'b0, no_flags);
      endcase
    end

    // The case tests nothing unless the two starts met
    if (sector_start[own][e_id] - sector_start[0][c_id] != column
        || sector_start[4][c_id] != sector_start[0][c_id]) begin
      fail($sformatf("meeting in column %0d: E started %0d cycles after C in sector 0, expected %0d",
                     column, sector_start[own][e_id] - sector_start[0][c_id], column));
    end
    $display("meeting in column %0d: sector %0d started E %0d cycles after sectors 0 and 4 started C, frames%s",
             column, own, sector_start[own][e_id] - sector_start[0][c_id], order);
    wait_cycles(400);
    if (frames.size() != 0) begin
      fail($sformatf("meeting in column %0d: %0d frames more than expected", column, frames.size()));
      frames.delete();
    end
  endtask

  task automatic meeting_starts();
    meeting_case(3, 400, 1'b0);
    meeting_case(5, 410, 1'b0);
    meeting_case(6, 420, 1'b0);
    meeting_case(3, 430, 1'b1);
    meeting_case(5, 440, 1'b1);
    meeting_case(6, 450, 1'b1);
  endtask

  // Watchdog
  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    logic [63:0] expected [$];

    for (int n = 0; n < 8; n++) begin
      link_valid[n] = 1'b0;
      link_data[n] = '0;
    end
    wait_cycles(20);
    if (dut.cand_ready !== 8'd0 || dut.cfg_up_ready !== 8'd0 || dut.cfg_dn_valid !== 8'd0) begin
      fail("a port is open in reset");
    end
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    wait_cycles(20);
    if ($isunknown(dut.cand_ready) || $isunknown(dut.cfg_up_ready) || $isunknown(dut.cfg_dn_valid)) begin
      fail("unknown control output after reset");
    end

    // Meeting starts run alone, on their own plusarg
    if ($test$plusargs("meeting_starts")) begin
      meeting_starts();
      $display("%s", (errors == 0) ? "BENCH PASS" : $sformatf("BENCH FAIL %0d errors", errors));
      $finish;
    end

    // Equal keys across sectors
    clear_lists();
    for (int s = 0; s < 8; s++) begin
      lists[s] = '{200, 100, 100, 30};
      flags[s] = 6'(s + 1);
      sector_event(s, 5, 250 + 7 * s, flags[s], lists[s]);
    end
    wait_frame(frame, 2000);
    check_frame(frame, 5, lists, 8'hFF, 1'b0, flags);
    note_latency(frame, 5);
    $display("equal keys: header %0d cycles after the first event start", latency);

    // Sector 0 hottest, then sector 7 hottest, both truncated to 16
    for (int hot = 0; hot < 8; hot += 7) begin
      int event_id;
      event_id = 6 + hot / 7;
      clear_lists();
      for (int s = 0; s < 8; s++) begin
        for (int i = 0; i < 16; i++) begin
          lists[s].push_back((s == hot) ? 5000 - 3 * i : 900 - 40 * i - s);
        end
        sector_event(s, event_id, 280 - 5 * s, flags[s], lists[s]);
      end
      wait_frame(frame, 2000);
      check_frame(frame, event_id, lists, 8'hFF, 1'b0, flags);
      note_latency(frame, event_id);
      $display("hottest sector %0d: header %0d cycles after the first event start", hot, latency);
    end

    // Missing sector: sector 5 loses the event, the frame goes at the deadline.
    // Sector 0 starts first, so the deadline runs over the longest start path.
    clear_lists();
    for (int s = 0; s < 8; s++) begin
      lists[s] = '{700 - s, 300};
      flags[s] = 6'h1F;
      if (s != 0) begin
        link_queue[s].push_back(command(4'd4, 76'd10));
      end
      if (s == 5) begin
        sector_silent(s, 8);
      end else begin
        sector_event(s, 8, 250, flags[s], lists[s]);
      end
    end
    wait_frame(frame, 2000);
    check_frame(frame, 8, lists, 8'b1101_1111, 1'b1, flags);
    latency = int'(frame.header_cycle - first_start[8]);
    $display("missing sector: header %0d cycles after the first event start", latency);
    if (latency != 569) begin
      fail($sformatf("deadline header at %0d cycles, expected 569", latency));
    end
    if (dut.u_router.late_frames_q != 16'd1) begin
      fail("LATE_FRAMES not counted");
    end

    // The next event is whole again
    clear_lists();
    for (int s = 0; s < 8; s++) begin
      lists[s] = '{40 + s, 20};
      sector_event(s, 9, 200, flags[s], lists[s]);
    end
    wait_frame(frame, 2000);
    check_frame(frame, 9, lists, 8'hFF, 1'b0, flags);

    // Reads of sector 0 from all eight links at once
    for (int n = 0; n < 8; n++) begin
      send_packet(n, 1'b0, 4'd0, 7'h00, 16'd0);
    end
    wait_responses(8, 1000);
    expected.delete();
    for (int n = 0; n < 8; n++) begin
      expected.push_back(response_word(0, 1'b0, 1'b0, n, 0, 16'h0180));
    end
    check_responses(expected);

    // Broadcast write, then broadcast read and a bad destination
    send_packet(3, 1'b1, 4'd15, 7'h02, 16'h1234);
    wait_responses(8, 1000);
    expected.delete();
    for (int s = 0; s < 8; s++) begin
      expected.push_back(response_word(s, 1'b1, 1'b0, 3, 2, 16'h1234));
    end
    check_responses(expected);
    send_packet(6, 1'b0, 4'd15, 7'h02, 16'd0);
    send_packet(2, 1'b1, 4'd9, 7'h01, 16'd7);
    send_packet(7, 1'b0, 4'd4, 7'h02, 16'd0);
    send_packet(1, 1'b1, 4'd5, 7'h00, 16'd3);
    wait_responses(4, 1000);
    expected.delete();
    expected.push_back(response_word(15, 1'b0, 1'b1, 6, 2, 0));
    expected.push_back(response_word(15, 1'b1, 1'b1, 2, 1, 0));
    expected.push_back(response_word(4, 1'b0, 1'b0, 7, 2, 16'h1234));
    expected.push_back(response_word(5, 1'b1, 1'b1, 1, 0, 16'h0185));
    check_responses(expected);

    // Top registers
    send_packet(0, 1'b0, 4'd8, 7'h00, 16'd0);
    send_packet(1, 1'b1, 4'd8, 7'h00, 16'd5);
    send_packet(2, 1'b1, 4'd8, 7'h01, 16'd24);
    send_packet(3, 1'b0, 4'd8, 7'h02, 16'd0);
    send_packet(4, 1'b0, 4'd8, 7'h03, 16'd0);
    send_packet(5, 1'b0, 4'd8, 7'h04, 16'd0);
    wait_responses(6, 1000);
    expected.delete();
    expected.push_back(response_word(8, 1'b0, 1'b0, 0, 0, 16'h0180));
    expected.push_back(response_word(8, 1'b1, 1'b1, 1, 0, 16'h0180));
    expected.push_back(response_word(8, 1'b1, 1'b0, 2, 1, 24));
    expected.push_back(response_word(8, 1'b0, 1'b0, 3, 2, 5));
    expected.push_back(response_word(8, 1'b0, 1'b0, 4, 3, 1));
    expected.push_back(response_word(8, 1'b0, 1'b1, 5, 4, 0));
    check_responses(expected);

    // Responses during frames: every sector cuts event 11 short and sends its
    // status while event 10 is framed, so the frame of event 11 is due as soon
    // as that frame ends. One waiting response must take the cycle after the
    // frame of event 10, and the frame of event 11 must start in the cycle
    // after that.
    begin
      int         cut_lists [8][$];
      logic [5:0] cut_flags [8];
      frame_t     cut_frame;
      longint     frame_end;
      int         held_before;
      int         read_addr [4];
      int         read_data [4];
      clear_lists();
      script_clear();
      for (int s = 0; s < 8; s++) begin
        lists[s] = '{90 + s, 60 + s, 30 + s};
        cut_lists[s].delete();
        cut_flags[s] = 6'h01;
        script(s, command(4'd1, 76'd10));
        script_at(s, 100);
        script(s, command(4'd1, 76'd11));
        script_at(s, 150 + 3 * s);
        script_list(s, 10, flags[s], lists[s]);
        script_at(s, 195);
        script_list(s, 11, cut_flags[s], cut_lists[s]);
      end
      script_send();

      // Four reads of top registers, timed from the first start of event 10.
      // The router serves them one at a time about 12 cycles apart, so one
      // response still lands inside the frame of event 10 if the latency moves.
      read_addr = '{0, 1, 3, 0};
      read_data = '{16'h0180, 24, 1, 16'h0180};
      expected.delete();
      held_before = responses_right_after_frame;
      while (first_start[10] == 0) begin
        @(posedge core_clk);
      end
      wait_cycles(180);
      for (int k = 0; k < 4; k++) begin
        send_packet(k, 1'b0, 4'd8, 7'(read_addr[k]), 16'd0);
        expected.push_back(response_word(8, 1'b0, 1'b0, k, read_addr[k], read_data[k]));
      end

      wait_frame(frame, 2000);
      check_frame(frame, 10, lists, 8'hFF, 1'b0, flags);
      wait_frame(cut_frame, 2000);
      check_frame(cut_frame, 11, cut_lists, 8'hFF, 1'b0, cut_flags);
      wait_responses(4, 1000);
      check_responses(expected);
      frame_end = frame.header_cycle + 16;
      $display("responses during frames: frames of events 10 and 11 at %0d and %0d cycles after the first start of event 10",
               frame.header_cycle - first_start[10], cut_frame.header_cycle - first_start[10]);
      if (!response_at.exists(frame_end + 1)) begin
        fail("no response in the cycle after the frame of event 10");
      end
      if (cut_frame.header_cycle != frame_end + 2) begin
        fail($sformatf("header of event 11 %0d cycles after the last slot of event 10, expected 2",
                       cut_frame.header_cycle - frame_end));
      end
      if (responses_right_after_frame == held_before) begin
        fail("no response was held back by a frame");
      end
    end

    // Back-to-back events: the early sectors start the next event while the
    // late ones still send the current list. The wait order flips every
    // event, so the starts of an event stay well inside the start mask window.
    begin
      int saved [4][8][$];
      for (int e = 0; e < 4; e++) begin
        for (int s = 0; s < 8; s++) begin
          for (int i = 0; i < 3 + (e + s) % 4; i++) begin
            saved[e][s].push_back(500 - 37 * i - 11 * s + 50 * e);
          end
          sector_event(s, 13 + e, 300 + 6 * ((e % 2 == 0) ? s : 7 - s), flags[s], saved[e][s]);
        end
      end
      for (int e = 0; e < 4; e++) begin
        for (int s = 0; s < 8; s++) begin
          lists[s] = saved[e][s];
        end
        wait_frame(frame, 3000);
        check_frame(frame, 13 + e, lists, 8'hFF, 1'b0, flags);
        note_latency(frame, 13 + e);
        $display("back to back: event %0d starts spread over %0d cycles", 13 + e,
                 last_start[13 + e] - first_start[13 + e]);
        if (last_start[13 + e] - first_start[13 + e] > 55) begin
          fail("back-to-back starts spread beyond the mask window");
        end
      end
    end

    // Idle with a frame in flight: every sector loses event 17, the top must
    // stay awake until the deadline frame is out, then sleep
    beam_sync = 1'b0;
    for (int s = 0; s < 8; s++) begin
      sector_silent(s, 17);
    end
    clear_lists();
    begin
      int awake_cycles;
      awake_cycles = 0;
      while (frames.size() == 0 && awake_cycles < 2000) begin
        @(posedge core_clk);
        awake_cycles++;
        if (dut.gate_enable !== 1'b1) begin
          fail("top asleep with a frame in flight");
          break;
        end
      end
    end
    wait_frame(frame, 10);
    check_frame(frame, 17, lists, 8'h00, 1'b1, flags);
    wait_cycles(40);
    if (dut.gate_enable !== 1'b0) begin
      fail("top not asleep after the gap");
    end

    // Wake by a packet
    send_packet(2, 1'b0, 4'd8, 7'h01, 16'd0);
    wait_responses(1, 500);
    expected.delete();
    expected.push_back(response_word(8, 1'b0, 1'b0, 2, 1, 24));
    check_responses(expected);
    wait_cycles(40);
    if (dut.gate_enable !== 1'b0) begin
      fail("top not asleep after the packet");
    end

    // Wake by a sector starting an event while the top sleeps
    clear_lists();
    for (int s = 0; s < 8; s++) begin
      lists[s] = '{10 * s + 5};
      flags[s] = 6'd0;
      sector_event(s, 18, 120, flags[s], lists[s]);
    end
    wait_frame(frame, 2000);
    check_frame(frame, 18, lists, 8'hFF, 1'b0, flags);
    wait_cycles(40);
    if (dut.gate_enable !== 1'b0) begin
      fail("top not asleep after event 18");
    end

    // Wake by beam_sync
    beam_sync = 1'b1;
    wait_cycles(3);
    if (dut.gate_enable !== 1'b1) begin
      fail("beam_sync did not wake the top");
    end

    // Silent links: sectors that never start the event. The frame holds the
    // best 16 of the others and starts on the merged end word, not at the
    // deadline. Every sector is tried alone, then all of column 0.
    begin
      logic [7:0] silent_sets [$];
      longint     late_frames;
      for (int s = 0; s < 8; s++) begin
        silent_sets.push_back(8'd1 << s);
      end
      silent_sets.push_back(8'h11);
      foreach (silent_sets[k]) begin
        int event_id;
        event_id = 100 + k;
        late_frames = dut.u_router.late_frames_q;
        clear_lists();
        for (int s = 0; s < 8; s++) begin
          flags[s] = 6'(s % 4);
          for (int i = 0; i < 5; i++) begin
            lists[s].push_back(800 - 45 * i - 13 * ((s + k) % 8));
          end
          if (!silent_sets[k][s]) begin
            sector_event(s, event_id, 220 + 5 * s, flags[s], lists[s]);
          end
        end
        wait_frame(frame, 2000);
        check_frame(frame, event_id, lists, ~silent_sets[k], 1'b0, flags);
        latency = int'(frame.header_cycle - first_start[event_id]);
        $display("silent sectors %b: header %0d cycles after the first event start, %0d after the last end word",
                 silent_sets[k], latency, frame.header_cycle - end_taken[event_id]);
        if (frame.header_cycle - end_taken[event_id] > 20) begin
          fail($sformatf("silent sectors %b: frame did not start on the merged end word", silent_sets[k]));
        end
        if (dut.u_router.late_frames_q != late_frames) begin
          fail($sformatf("silent sectors %b: frame counted as late", silent_sets[k]));
        end
      end
    end

    // Late start inside the window: sector 2 starts about 55 cycles after the
    // others, whose merged end word reaches the formatter before that. The
    // merge must still wait for sector 2, which holds the hottest candidates.
    clear_lists();
    for (int s = 0; s < 8; s++) begin
      flags[s] = 6'd0;
      if (s == 2) begin
        lists[s] = '{3000, 2990, 2980, 2970};
        link_queue[s].push_back(command(4'd4, 76'd54));
        sector_event(s, 21, 60, flags[s], lists[s]);
      end else begin
        lists[s] = '{600 - s, 550 - s};
        sector_event(s, 21, 20, flags[s], lists[s]);
      end
    end
    wait_frame(frame, 2000);
    check_frame(frame, 21, lists, 8'hFF, 1'b0, flags);
    begin
      longint others_end;
      others_end = 0;
      for (int s = 0; s < 8; s++) begin
        if (s != 2 && sector_end[s] > others_end) begin
          others_end = sector_end[s];
        end
      end
      $display("late start: sector 2 started %0d cycles after the first, the others' last end word left at %0d, header at %0d",
               last_start[21] - first_start[21], others_end - first_start[21],
               frame.header_cycle - first_start[21]);
    end
    if (last_start[21] - first_start[21] < 50 || last_start[21] - first_start[21] > 58) begin
      fail("late start: sector 2 did not start 50 to 58 cycles late");
    end

    // Late start outside the window: sector 5 starts about 120 cycles after
    // the others and sends its list while the event is still open. Its words
    // are dropped and the frame goes on the merged end word of the rest.
    clear_lists();
    for (int s = 0; s < 8; s++) begin
      flags[s] = 6'd0;
      for (int i = 0; i < 3; i++) begin
        lists[s].push_back((s == 5) ? 4000 - i : 500 - 20 * i - s);
      end
      if (s == 5) begin
        flags[s] = 6'h0F;
        link_queue[s].push_back(command(4'd4, 76'd120));
        sector_event(s, 22, 20, flags[s], lists[s]);
      end else begin
        sector_event(s, 22, 250, flags[s], lists[s]);
      end
    end
    wait_frame(frame, 2000);
    check_frame(frame, 22, lists, 8'b1101_1111, 1'b0, flags);
    $display("start outside the window: sector 5 started %0d cycles after the first",
             last_start[22] - first_start[22]);

    // The next event is whole again
    clear_lists();
    for (int s = 0; s < 8; s++) begin
      lists[s] = '{70 + s, 35 - s};
      flags[s] = 6'd0;
      sector_event(s, 23, 200, flags[s], lists[s]);
    end
    wait_frame(frame, 2000);
    check_frame(frame, 23, lists, 8'hFF, 1'b0, flags);

    // Start while the parity is open: event 41 is cut short, so event 42
    // starts before the frame of event 40 and must wait for it. The starts of
    // event 42 are spread over about 14 cycles, and every sector must be in
    // its frame.
    begin
      int         early [3][8][$];
      logic [5:0] cut_flags [8];
      frame_t     first_frame;
      for (int s = 0; s < 8; s++) begin
        early[0][s] = '{620 - 7 * s, 410 - s, 95};
        early[2][s] = '{330 + 9 * s, 120 - s};
        cut_flags[s] = 6'h01;
        link_queue[s].push_back(command(4'd3, 76'd1));
        link_queue[s].push_back(command(4'd1, 76'd40));
        link_queue[s].push_back(command(4'd4, 76'(200 + s)));
        link_queue[s].push_back(command(4'd1, 76'd41));
        link_queue[s].push_back(command(4'd4, 76'(180 + s)));
        link_queue[s].push_back(command(4'd1, 76'd42));
        link_queue[s].push_back(command(4'd4, 76'(60 - 2 * s)));
        sector_list(s, 40, 6'd0, early[0][s]);
        sector_list(s, 41, cut_flags[s], early[1][s]);
        link_queue[s].push_back(command(4'd4, 76'd100));
        sector_list(s, 42, 6'd0, early[2][s]);
        link_queue[s].push_back(command(4'd3, 76'd0));
      end
      for (int e = 0; e < 3; e++) begin
        for (int s = 0; s < 8; s++) begin
          lists[s] = early[e][s];
          flags[s] = (e == 1) ? cut_flags[s] : 6'd0;
        end
        wait_frame(frame, 2000);
        check_frame(frame, 40 + e, lists, 8'hFF, 1'b0, flags);
        if (e == 0) begin
          first_frame = frame;
        end
      end
      latency = int'(frame.header_cycle - first_start[42]);
      $display("start while open: event 42 started %0d cycles after event 40 and %0d before its frame, header %0d cycles after its first start",
               first_start[42] - first_start[40], first_frame.header_cycle - first_start[42], latency);
      if (first_frame.header_cycle - first_start[42] < 20) begin
        fail("start while open: event 42 did not start before the frame of event 40");
      end
      if (latency > 569) begin
        fail($sformatf("start while open: header of event 42 at %0d cycles", latency));
      end
    end

    // A pending event is older than an event of the other parity that opens
    // after it: with no start of event 45, the frames go 44, 46, 47
    begin
      int order [3];
      int skipped [3][8][$];
      order = '{44, 46, 47};
      for (int s = 0; s < 8; s++) begin
        for (int e = 0; e < 3; e++) begin
          skipped[e][s] = '{200 * e + 10 * s + 50, 25 + e};
        end
        link_queue[s].push_back(command(4'd3, 76'd1));
        link_queue[s].push_back(command(4'd1, 76'd44));
        link_queue[s].push_back(command(4'd4, 76'd150));
        link_queue[s].push_back(command(4'd1, 76'd46));
        link_queue[s].push_back(command(4'd4, 76'd60));
        link_queue[s].push_back(command(4'd1, 76'd47));
        link_queue[s].push_back(command(4'd4, 76'd80));
        for (int e = 0; e < 3; e++) begin
          sector_list(s, order[e], 6'd0, skipped[e][s]);
          link_queue[s].push_back(command(4'd4, 76'd30));
        end
        link_queue[s].push_back(command(4'd3, 76'd0));
      end
      for (int e = 0; e < 3; e++) begin
        for (int s = 0; s < 8; s++) begin
          lists[s] = skipped[e][s];
          flags[s] = 6'd0;
        end
        wait_frame(frame, 2000);
        check_frame(frame, order[e], lists, 8'hFF, 1'b0, flags);
      end
    end

    // The frame of event 50 goes at its deadline while event 52 is pending,
    // and sector 3 sends its list of event 50 only after that. Those late
    // words must not end up in the frame of event 51 or 52.
    begin
      int         overdue [3][8][$];
      logic [7:0] present [3];
      logic [5:0] no_flags [8];
      present = '{8'b1111_0111, 8'hFF, 8'hFF};
      for (int s = 0; s < 8; s++) begin
        no_flags[s] = 6'd0;
        overdue[0][s] = '{620 - 7 * s, 95};
        overdue[1][s] = '{200 + s};
        overdue[2][s] = '{330 + 9 * s, 120 - s};
        link_queue[s].push_back(command(4'd3, 76'd1));
        link_queue[s].push_back(command(4'd1, 76'd50));
        link_queue[s].push_back(command(4'd4, 76'd200));
        link_queue[s].push_back(command(4'd1, 76'd51));
        link_queue[s].push_back(command(4'd4, 76'd180));
        link_queue[s].push_back(command(4'd1, 76'd52));
        link_queue[s].push_back(command(4'd4, 76'((s == 3) ? 300 : 60)));
        for (int e = 0; e < 3; e++) begin
          sector_list(s, 50 + e, 6'd0, overdue[e][s]);
        end
        link_queue[s].push_back(command(4'd3, 76'd0));
      end
      for (int e = 0; e < 3; e++) begin
        for (int s = 0; s < 8; s++) begin
          lists[s] = overdue[e][s];
        end
        wait_frame(frame, 3000);
        check_frame(frame, 50 + e, lists, present[e], e == 0, no_flags);
        latency = int'(frame.header_cycle - first_start[50 + e]);
        $display("late frame before a pending event: header of event %0d %0d cycles after its first start",
                 50 + e, latency);
        if (latency > 569) begin
          fail($sformatf("late frame before a pending event: header of event %0d at %0d cycles", 50 + e, latency));
        end
      end
    end

    // Runs of cut events between complete ones, each cut event starting in
    // the link cycle after the last word of the one before. Event A is
    // complete, then come a number of events cut after a number of words,
    // then the complete events E and F. With keep 0 each sector sends A's
    // list after E has begun and then the oldest and the newest cut status,
    // as its pending queue keeps them. With keep 1 it sends every cut status.
    // With keep 2 A's list leaves during the run, while the sectors still send
    // only the oldest and newest cut status. A, E and F must be framed exactly
    // and in time, and cut frames come between A and E in event order.
    begin
      cut_run_t   cut_runs [$];
      int         first_id;
      first_id = 200;
      cut_runs.push_back('{3, 1, 0});
      cut_runs.push_back('{3, 3, 0});
      cut_runs.push_back('{3, 1, 1});
      cut_runs.push_back('{3, 3, 1});
      cut_runs.push_back('{5, 1, 0});
      cut_runs.push_back('{5, 3, 1});
      cut_runs.push_back('{10, 1, 0});
      cut_runs.push_back('{10, 3, 1});
      cut_runs.push_back('{20, 1, 0});
      cut_runs.push_back('{20, 3, 0});
      cut_runs.push_back('{20, 1, 1});
      cut_runs.push_back('{5, 40, 2});
      cut_runs.push_back('{6, 40, 2});
      foreach (cut_runs[r]) begin
        int         cuts;
        int         cut_words;
        int         keep;
        int         a_id;
        int         e_id;
        int         f_id;
        int         e_slot;
        int         f_slot;
        int         a_list_slot;
        int         full [3][8][$];
        int         no_candidates [8][$];
        logic [5:0] cut_flags [8];
        logic [5:0] no_flags [8];
        logic [7:0] cut_sent [32];
        logic       cut_framed [32];
        logic       cut_required [32];
        int         held_cuts;
        int         sent_cuts;
        int         framed_cuts;
        int         last_cut;
        longint     last_header;
        int         id;
        string      framed_list;
        cuts = cut_runs[r].cuts;
        cut_words = cut_runs[r].cut_words;
        keep = cut_runs[r].keep;
        a_id = first_id;
        e_id = first_id + cuts + 1;
        f_id = first_id + cuts + 2;
        e_slot = 256 + cuts * cut_words;
        f_slot = e_slot + 256;
        a_list_slot = (keep == 2) ? 256 + cut_words + 20 : e_slot + 20;
        for (int k = 0; k < 32; k++) begin
          cut_sent[k] = 8'd0;
          cut_framed[k] = 1'b0;
        end
        for (int s = 0; s < 8; s++) begin
          cut_flags[s] = 6'h01;
          no_flags[s] = 6'd0;
          no_candidates[s].delete();
          full[0][s] = '{900 - 11 * s - r, 400 + s, 120};
          full[1][s] = '{700 + 13 * s, 350 - s, 80 + s, 20};
          full[2][s] = '{500 - 7 * s, 260};
          plan_at(s, 0, command(4'd1, 76'(a_id)));
          for (int k = 1; k <= cuts; k++) begin
            plan_at(s, 256 + (k - 1) * cut_words, command(4'd1, 76'(a_id + k)));
          end
          plan_at(s, e_slot, command(4'd1, 76'(e_id)));
          plan_at(s, f_slot, command(4'd1, 76'(f_id)));
          plan_list(s, a_list_slot, a_id, 6'd0, full[0][s]);
          for (int k = 1; k <= cuts; k++) begin
            int at;
            // A cut status leaves once the next event has begun
            at = 256 + k * cut_words + 8;
            if (at < a_list_slot + 6) begin
              at = a_list_slot + 6;
            end
            if (keep == 1 || k == 1 || k == cuts) begin
              plan_list(s, at, a_id + k, cut_flags[s], no_candidates[s]);
              cut_sent[k][s] = 1'b1;
            end
          end
          plan_list(s, e_slot + 286, e_id, 6'd0, full[1][s]);
          plan_list(s, f_slot + 286, f_id, 6'd0, full[2][s]);
          plan_at(s, f_slot + 300, '0);
        end
        send_plans();

        // Expected cut frames (interface, Frame start). A cut event that no
        // sector sends must get no frame, because the status of the newest one
        // ends it long before its deadline. Beside A and E, six of the eight
        // places are left for cut events, so a run of up to 6 is held whole.
        // A longer run replaces cut events but keeps the oldest and the newest,
        // and A's list comes only after E has begun, so exactly 6 stay held.
        // A held event whose status is sent must be framed.
        held_cuts = (cuts < 6) ? cuts : 6;
        sent_cuts = 0;
        for (int k = 0; k < 32; k++) begin
          cut_required[k] = (cut_sent[k] != 8'd0) && (k == 1 || k == cuts || cuts <= 6);
          if (k >= 1 && k <= cuts && cut_sent[k] != 8'd0) begin
            sent_cuts++;
          end
        end

        // A, then cut frames in event order, then E and F
        last_cut = a_id;
        last_header = 0;
        for (int w = 0; w < 3; w++) begin
          id = (w == 0) ? a_id : ((w == 1) ? e_id : f_id);
          wait_frame(frame, 3000);

          // Cut frames, between A and E only
          while (w == 1 && frame.header_cycle > last_header
                 && int'(frame.header[63:54]) > a_id && int'(frame.header[63:54]) < e_id) begin
            int   cut_id;
            logic late;
            cut_id = int'(frame.header[63:54]);
            last_header = frame.header_cycle;
            if (cut_id <= last_cut) begin
              fail($sformatf("cut run %0d x %0d (keep %0d): frame of cut event %0d after that of %0d",
                             cuts, cut_words, keep, cut_id, last_cut));
            end
            last_cut = cut_id;
            cut_framed[cut_id - a_id] = 1'b1;
            if (cut_sent[cut_id - a_id] == 8'd0) begin
              fail($sformatf("cut run %0d x %0d (keep %0d): frame of cut event %0d, which no sector sent",
                             cuts, cut_words, keep, cut_id));
            end

            // LATE only from the deadline on. A start from column 3 reaches the
            // formatter 3 cycles sooner than one from column 0 (specification,
            // Top), so the deadline can come 565 cycles after the first start.
            late = frame.header[48] && (frame.header_cycle - first_start[cut_id] >= 565);
            check_frame(frame, cut_id, no_candidates, cut_sent[cut_id - a_id], late, cut_flags);
            wait_frame(frame, 3000);
          end

          if (int'(frame.header[63:54]) != id) begin
            fail($sformatf("cut run %0d x %0d (keep %0d): frame of event %0d, expected %0d",
                           cuts, cut_words, keep, frame.header[63:54], id));
          end
          check_frame(frame, id, full[w], 8'hFF, 1'b0, no_flags);
          last_header = frame.header_cycle;
          latency = int'(frame.header_cycle - first_start[id]);
          $display("cut run %0d x %0d (keep %0d): header of event %0d %0d cycles after its first start",
                   cuts, cut_words, keep, id, latency);
          if (latency > 569) begin
            fail($sformatf("cut run %0d x %0d (keep %0d): header of event %0d at %0d cycles",
                           cuts, cut_words, keep, id, latency));
          end
        end

        framed_list = "";
        framed_cuts = 0;
        for (int k = 1; k <= cuts; k++) begin
          if (cut_framed[k]) begin
            framed_list = {framed_list, $sformatf(" %0d", a_id + k)};
            framed_cuts++;
          end else if (cut_required[k]) begin
            fail($sformatf("cut run %0d x %0d (keep %0d): no frame of cut event %0d",
                           cuts, cut_words, keep, a_id + k));
          end
        end
        $display("cut run %0d x %0d (keep %0d): cut events %0d to %0d, framed:%s",
                 cuts, cut_words, keep, a_id + 1, a_id + cuts,
                 (framed_list == "") ? " none" : framed_list);
        if (sent_cuts == cuts && framed_cuts != held_cuts) begin
          fail($sformatf("cut run %0d x %0d (keep %0d): %0d cut frames, expected %0d",
                         cuts, cut_words, keep, framed_cuts, held_cuts));
        end
        wait_cycles(400);
        if (frames.size() != 0) begin
          fail($sformatf("cut run %0d x %0d (keep %0d): %0d frames more than expected, the first of event %0d",
                         cuts, cut_words, keep, frames.size(), frames[0].header[63:54]));
          frames.delete();
        end
        first_id += cuts + 4;
      end
    end

    // A bare event start from a sector that stays idle wakes the sleeping top,
    // which must stay awake while the start crosses the spine and until the
    // deadline frame is out
    beam_sync = 1'b0;
    wait_cycles(120);
    if (dut.gate_enable !== 1'b0) begin
      fail("top not asleep before the bare start");
    end
    link_queue[3].push_back(command(4'd1, 76'd24));
    clear_lists();
    wait_frame(frame, 2000);
    check_frame(frame, 24, lists, 8'h00, 1'b1, flags);
    wait_cycles(40);
    if (dut.gate_enable !== 1'b0) begin
      fail("top not asleep after the bare start");
    end
    beam_sync = 1'b1;

    $display("longest header delay after an event start: %0d cycles", worst_latency);
    $display("cycles asleep: %0d", asleep_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
