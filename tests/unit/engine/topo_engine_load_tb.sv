// Cluster engine load testbench with the review cases of the area changes
`timescale 1ns/1ps

package topo_engine_load_pkg;

  import topo_model_pkg::*;

  localparam int EVENT_PERIOD = 360;
  localparam int STALL_BUDGET = 3;
  // the next event's first word waits for the last row's 8 flush steps and its stalls
  localparam int FLUSH_WAIT = 8 + STALL_BUDGET;

  typedef enum int {CHECK_REFERENCE, CHECK_CLUSTER_COUNT, CHECK_COMBS} check_t;

  // comb: a bar row of BAR_ENERGY, then 32 legs on the even columns, one
  // row of FIRST_LEG_ENERGY and one of LEG_ENERGY (127 cells, one label)
  localparam int BAR_ENERGY = 5;
  localparam int FIRST_LEG_ENERGY = 4;
  localparam int LEG_ENERGY = 64;
  localparam int COMB_LEGS = 32;

  class load_event;
    string             name;
    int                group;
    int                id;
    check_t            check;
    bit                must_be_clean;
    topo_sector_result expected;
    int                flushes;
    int                unions;
    int                comb_rows [$];
    bit                status_seen;
    bit [63:0]         status;
    bit [63:0]         words [$];
  endclass

  // one directed case, or one size step of a pattern
  class load_group;
    string name;
    string pattern;
    int    size;
    int    checked;
    int    flushes;
    int    unions;
    int    runs_dropped;
    int    drop_events;
    int    label_overflows;
    int    unflagged;
    int    failures;
    int    worst_stall;
    int    worst_cycles;
    bit    covered;
    string notes [$];

    function new(string name, string pattern, int size);
      this.name = name;
      this.pattern = pattern;
      this.size = size;
    endfunction

    function void fail(string text);
      failures += 1;
      if (notes.size() < 6) notes.push_back(text);
    endfunction
  endclass

  // number lists such as 1-32 or 1,13,31
  function automatic void parse_list(string text, ref int values [$]);
    int start;
    values.delete();
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        string item;
        int dash;
        item = text.substr(start, i - 1);
        dash = -1;
        for (int k = 0; k < item.len(); k++) begin
          if (item[k] == "-") dash = k;
        end
        if (dash > 0) begin
          int low;
          int high;
          low = item.substr(0, dash - 1).atoi();
          high = item.substr(dash + 1, item.len() - 1).atoi();
          for (int v = low; v <= high; v++) values.push_back(v);
        end else if (item.len() > 0) begin
          values.push_back(item.atoi());
        end
        start = i + 1;
      end
    end
  endfunction

  function automatic bit listed(string text, string name);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (text.substr(start, i - 1) == name || text.substr(start, i - 1) == "all") return 1'b1;
        start = i + 1;
      end
    end
    return 1'b0;
  endfunction

  // Chain ends and unions the grid asks of the labeler: a run without a
  // member below ends its chain, and a run that meets runs of different
  // clusters above needs one union for each further cluster
  function automatic void count_work(topo_mask_t member, output int flushes, output int unions);
    int parent [1024];
    int above_first [$];
    int above_last [$];
    int above_node [$];
    int nodes;
    flushes = 0;
    unions = 0;
    nodes = 0;
    for (int row = 0; row < 32; row++) begin
      int first [$];
      int last [$];
      int node [$];
      bit continued [$];
      int column;
      first.delete();
      last.delete();
      node.delete();
      continued.delete();
      column = 0;
      while (column < 64) begin
        if (!member[row][column]) begin
          column++;
        end else begin
          first.push_back(column);
          while (column < 64 && member[row][column]) column++;
          last.push_back(column - 1);
        end
      end
      foreach (above_first[a]) continued.push_back(1'b0);
      foreach (first[k]) begin
        int roots [$];
        roots.delete();
        parent[nodes] = nodes;
        node.push_back(nodes);
        foreach (above_first[a]) begin
          if (above_first[a] <= last[k] + 1 && above_last[a] >= first[k] - 1) begin
            int root;
            bit known;
            continued[a] = 1'b1;
            root = above_node[a];
            while (parent[root] != root) root = parent[root];
            known = 1'b0;
            foreach (roots[i]) if (roots[i] == root) known = 1'b1;
            if (!known) roots.push_back(root);
          end
        end
        if (roots.size() > 0) begin
          parent[nodes] = roots[0];
          for (int i = 1; i < roots.size(); i++) begin
            parent[roots[i]] = roots[0];
            unions++;
          end
        end
        nodes++;
      end
      foreach (continued[a]) if (!continued[a]) flushes++;
      above_first = first;
      above_last = last;
      above_node = node;
    end
    flushes += above_first.size();
  endfunction

  function automatic int energy_field(bit [63:0] word);
    return int'(word[63:47]);
  endfunction

  function automatic int row_of(bit [63:0] word);
    return int'(word[31:23]) / 16;
  endfunction

  // Numbers of lost records that explain a comb's energy deficit. Every
  // leg record holds the same sum and one record holds the rest. The legs
  // may carry their last row only (the bar's record goes with one leg or
  // on its own) or both rows, as a split at the first leg row would give.
  function automatic void comb_losses(int deficit, int total, ref bit counts [$]);
    int leg_sum [3];
    int leg_records [3];
    leg_sum[0] = LEG_ENERGY;
    leg_records[0] = COMB_LEGS - 1;
    leg_sum[1] = LEG_ENERGY + FIRST_LEG_ENERGY;
    leg_records[1] = COMB_LEGS - 1;
    leg_sum[2] = LEG_ENERGY;
    leg_records[2] = COMB_LEGS;
    counts.delete();
    for (int i = 0; i <= COMB_LEGS + 1; i++) counts.push_back(1'b0);
    for (int reading = 0; reading < 3; reading++) begin
      for (int rest_lost = 0; rest_lost < 2; rest_lost++) begin
        int legs_lost;
        legs_lost = deficit - rest_lost * (total - leg_records[reading] * leg_sum[reading]);
        if (legs_lost >= 0 && legs_lost % leg_sum[reading] == 0 && legs_lost / leg_sum[reading] <= leg_records[reading]) begin
          counts[rest_lost + legs_lost / leg_sum[reading]] = 1'b1;
        end
      end
    end
  endfunction

endpackage

module topo_engine_load_tb;

  import topo_model_pkg::*;
  import topo_engine_load_pkg::*;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [2:0]  sector_id = 3'd3;
  logic [15:0] tau_emin;
  logic [9:0]  tau_seed_min;
  logic [7:0]  tau_core_min;
  logic [6:0]  tau_width_max;
  logic [6:0]  tau_box_max;
  logic        cell_valid = 1'b0;
  logic        cell_ready;
  logic [7:0]  cell_index = '0;
  logic [9:0]  cell_event_id = '0;
  logic [79:0] cell_energy = '0;
  logic [7:0]  cell_member = '0;
  logic [7:0]  cell_seed = '0;
  logic        result_valid;
  logic [1:0]  result_kind;
  logic        result_parity;
  logic [63:0] result_data;
  logic        busy;

  always #0.5 clk = !clk;

  topo_cluster_engine dut (
    .clk(clk),
    .rst(rst),
    .sector_id(sector_id),
    .tau_emin(tau_emin),
    .tau_seed_min(tau_seed_min),
    .tau_core_min(tau_core_min),
    .tau_width_max(tau_width_max),
    .tau_box_max(tau_box_max),
    .cell_valid(cell_valid),
    .cell_ready(cell_ready),
    .cell_index(cell_index),
    .cell_event_id(cell_event_id),
    .cell_energy(cell_energy),
    .cell_member(cell_member),
    .cell_seed(cell_seed),
    .event_abort(1'b0),
    .abort_by_reset(1'b0),
    .result_valid(result_valid),
    .result_ready(1'b1),
    .result_kind(result_kind),
    .result_parity(result_parity),
    .result_data(result_data),
    .busy(busy)
  );

  topo_sector_config config_model;
  topo_sector_model  sector_model;
  topo_grid_t        grid;
  load_group         groups [$];
  load_event         pending [$];
  int                next_id = 0;
  int                sent_events = 0;
  int                checked_events = 0;
  int                bench_errors = 0;
  longint            cycle = 0;
  longint            last_start = -100000;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  // port values as the clock edge sees them
  bit        ready_seen;
  bit        valid_seen;
  int        index_seen;
  load_event event_shown;
  load_event event_driven;

  always @(negedge clk) begin
    ready_seen = cell_ready;
    valid_seen = cell_valid;
    index_seen = cell_index;
    event_shown = event_driven;
  end

  // Stall cycles of each row, counted as the labeler counts them: from the
  // take of one row's first chunk to the take of the next. At 8 cells a
  // cycle the engine holds one word, so a cycle in which it holds a word and
  // shows no ready is a stall. The bench keeps cell_index at 0 while idle,
  // which keeps ready tied to the word register between events. An event's
  // first word that comes right after the event before may wait for the
  // last row's flush, and that wait is held to FLUSH_WAIT instead.
  bit        word_held = 1'b0;
  int        held_index;
  load_event held_event;
  load_event row_event;
  int        row_number;
  int        row_stalls = 0;
  int        worst_row_stalls = 0;
  int        flush_waits = 0;

  always @(posedge clk) begin
    if (rst) begin
      word_held = 1'b0;
    end else begin
      if (word_held && !ready_seen && valid_seen && index_seen == 0) begin
        flush_waits += 1;
        if (flush_waits == FLUSH_WAIT + 1 && held_event != null) begin
          groups[held_event.group].fail($sformatf("%s: first word waits more than %0d cycles", held_event.name, FLUSH_WAIT));
        end
      end else if (word_held && !ready_seen) begin
        row_stalls += 1;
        if (row_stalls > worst_row_stalls) worst_row_stalls = row_stalls;
        if (row_event != null) begin
          load_group group;
          group = groups[row_event.group];
          if (row_stalls > group.worst_stall) group.worst_stall = row_stalls;
          if (row_stalls == STALL_BUDGET + 1) begin
            group.fail($sformatf("%s: row %0d stalls more than %0d cycles", row_event.name, row_number, STALL_BUDGET));
          end
        end
      end
      if (word_held && ready_seen && held_index % 8 == 0) begin
        row_stalls = 0;
        row_event = held_event;
        row_number = held_index / 8;
      end
      if (valid_seen && ready_seen) begin
        word_held = 1'b1;
        held_index = index_seen;
        held_event = event_shown;
        flush_waits = 0;
      end else if (ready_seen) begin
        word_held = 1'b0;
      end
    end
  end

  // review hazards seen inside the engine, for coverage only
  bit c1_window_hit = 1'b0;
  bit c2_window_hit = 1'b0;

  always @(posedge clk) begin
    if (!rst && dut.link_valid) begin
      for (int i = 0; i < topo_chain_pkg::LINE_PAIRS; i++) begin
        if (dut.u_labeler.label_line[i].valid && dut.u_labeler.label_line[i].parity != dut.link_parity
            && dut.u_labeler.label_line[i].label == dut.link_loser) begin
          c1_window_hit = 1'b1;
        end
      end
      for (int i = 0; i < topo_chain_pkg::FLUSH_SLOTS; i++) begin
        if (dut.u_labeler.window[i].valid && !dut.u_labeler.taken[i] && dut.u_labeler.window[i].parity == dut.link_parity
            && dut.u_labeler.window[i].label == dut.link_loser) begin
          c2_window_hit = 1'b1;
        end
      end
    end
  end

  // event grids
  // Draws go through a variable, because Verilator filled a grid with about
  // 7% of cells instead of 25% when the draw was compared in place.
  function automatic int random_energy(int low);
    int draw;
    draw = $urandom % (1024 - low);
    return low + draw;
  endfunction

  function automatic void clear_grid();
    for (int row = 0; row < 32; row++) grid[row] = '0;
  endfunction

  function automatic void put(int row, int column, int energy);
    if (row >= 0 && row < 32 && column >= 0 && column < 64) grid[row][column] = 10'(energy);
  endfunction

  function automatic void stripe(int column, int first_row, int last_row);
    for (int row = first_row; row <= last_row; row++) put(row, column, random_energy(16));
  endfunction

  function automatic void comb(int top);
    for (int column = 0; column < 63; column++) put(top, column, BAR_ENERGY);
    for (int leg = 0; leg < COMB_LEGS; leg++) begin
      put(top + 1, 2 * leg, FIRST_LEG_ENERGY);
      put(top + 2, 2 * leg, LEG_ENERGY);
    end
  endfunction

  // chains that end in row 15, spread evenly over the row
  function automatic void chain_grid(int chains);
    clear_grid();
    for (int k = 0; k < chains; k++) stripe(2 * ((k * 32) / chains), 0, 15);
  endfunction

  // 32 stripes joined at evenly spread gaps of row 15
  function automatic void union_grid(int joins);
    clear_grid();
    for (int k = 0; k < 32; k++) stripe(2 * k, 0, 31);
    for (int k = 0; k < joins; k++) put(15, 2 * ((k * 31) / joins) + 1, random_energy(4));
  endfunction

  function automatic void random_grid(int percent);
    clear_grid();
    for (int row = 0; row < 32; row++) begin
      for (int column = 0; column < 64; column++) begin
        int draw;
        draw = $urandom % 100;
        if (draw < percent) put(row, column, random_energy(4));
      end
    end
  endfunction

  // sending
  function automatic load_event new_event(string name, int group, check_t check = CHECK_REFERENCE, bit must_be_clean = 1'b0);
    load_event entry;
    entry = new();
    entry.name = name;
    entry.group = group;
    entry.check = check;
    entry.must_be_clean = must_be_clean;
    entry.id = next_id;
    next_id = (next_id + 1) % 1024;
    return entry;
  endfunction

  // A link phase of 0 to 31 sends the words at link rate, 32 words in 45
  // cycles, with word w due (45 w + link_phase) / 32 cycles after word 0.
  task automatic send_event(load_event entry, bit at_once = 1'b0, int link_phase = -1);
    topo_mask_t member;
    topo_mask_t seed;
    sector_model.grid = grid;
    entry.expected = sector_model.run(config_model, sector_id);
    member = sector_model.member;
    seed = sector_model.seed;
    count_work(member, entry.flushes, entry.unions);
    groups[entry.group].flushes += entry.flushes;
    groups[entry.group].unions += entry.unions;

    while (!at_once && cycle < last_start + EVENT_PERIOD) step();
    last_start = cycle;
    pending.push_back(entry);
    sent_events += 1;
    event_driven = entry;
    for (int w = 0; w < 256; w++) begin
      int row;
      int part;
      row = w / 8;
      part = w % 8;
      if (link_phase >= 0 && w > 0) begin
        cell_valid <= 1'b0;
        while (cycle < last_start + (45 * w + link_phase) / 32) step();
      end
      cell_valid <= 1'b1;
      cell_index <= 8'(w);
      cell_event_id <= 10'(entry.id);
      for (int k = 0; k < 8; k++) begin
        cell_energy[10*k +: 10] <= grid[row][8*part+k];
        cell_member[k] <= member[row][8*part+k];
        cell_seed[k] <= seed[row][8*part+k];
      end
      do begin
        step();
      end while (!ready_seen);
    end
    cell_valid <= 1'b0;
    cell_index <= '0;
  endtask

  task automatic drain();
    longint limit;
    limit = cycle + 4000;
    while (checked_events < sent_events && cycle < limit) step();
    repeat (EVENT_PERIOD) step();
  endtask

  // result checks
  function automatic bit same_candidate(bit [63:0] word, bit [63:0] wanted);
    bit [63:0] mask;
    // an overflowed cluster has only E specified
    mask = wanted[45] ? 64'hffff_e000_0000_0000 : '1;
    return ((word ^ wanted) & mask) == 0;
  endfunction

  function automatic bit matches_reference(load_event entry, output string why);
    bit [63:0] status;
    topo_sector_result expected;
    status = entry.status;
    expected = entry.expected;
    why = "";
    if (status[47:40] != expected.status_clusters() || status[39:35] != expected.status_candidates()
        || status[51] != expected.cluster_ovf || status[16:9] != expected.status_overflow_clusters()) begin
      why = $sformatf("status %h, reference %0d clusters, %0d candidates, %0d overflowed", status,
                      expected.clusters, expected.candidates.size(), expected.overflow_clusters);
      return 1'b0;
    end
    foreach (expected.candidates[i]) begin
      if (!same_candidate(entry.words[i], expected.candidates[i])) begin
        why = $sformatf("candidate %0d is %h, reference %h", i, entry.words[i], expected.candidates[i]);
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // every dropped flush takes one whole single-chain cluster
  function automatic void check_cluster_count(load_event entry, load_group group);
    bit [63:0] unmatched [$];
    int missing;
    unmatched = entry.expected.all_candidates;
    missing = int'(entry.expected.clusters) - int'(entry.status[47:40]);
    if (missing != int'(entry.status[24:17])) begin
      group.fail($sformatf("%s: %0d clusters missing, RUNS_DROPPED %0d", entry.name, missing, entry.status[24:17]));
    end
    foreach (entry.words[i]) begin
      int found;
      found = -1;
      foreach (unmatched[k]) if (found < 0 && unmatched[k] == entry.words[i]) found = k;
      if (found < 0) begin
        group.fail($sformatf("%s: candidate %h is no cluster of the reference", entry.name, entry.words[i]));
      end else begin
        unmatched.delete(found);
      end
      if (i > 0 && energy_field(entry.words[i]) > energy_field(entry.words[i-1])) begin
        group.fail($sformatf("%s: candidates out of order", entry.name));
      end
    end
  endfunction

  // each comb's energy deficit must be made of lost leg records, and the
  // losses of all combs must add up to RUNS_DROPPED
  function automatic void check_combs(load_event entry, load_group group);
    int energy [$];
    bit totals [$];
    int present;
    foreach (entry.comb_rows[c]) energy.push_back(-1);
    foreach (entry.words[i]) begin
      int row;
      int comb_index;
      row = row_of(entry.words[i]);
      comb_index = -1;
      foreach (entry.comb_rows[c]) if (row >= entry.comb_rows[c] && row <= entry.comb_rows[c] + 2) comb_index = c;
      if (comb_index < 0 || energy[comb_index] >= 0) begin
        group.fail($sformatf("%s: candidate %h belongs to no comb", entry.name, entry.words[i]));
        return;
      end
      energy[comb_index] = energy_field(entry.words[i]);
    end
    present = 0;
    foreach (energy[c]) if (energy[c] >= 0) present++;
    if (present != int'(entry.status[47:40])) begin
      group.fail($sformatf("%s: CLUSTERS %0d with %0d combs left", entry.name, entry.status[47:40], present));
    end
    totals.push_back(1'b1);
    foreach (entry.comb_rows[c]) begin
      int total;
      bit counts [$];
      bit sums [$];
      bit explained;
      sums.delete();
      total = 0;
      foreach (entry.expected.records[r]) begin
        if (entry.expected.records[r].row_min == entry.comb_rows[c]) total = int'(entry.expected.records[r].energy);
      end
      comb_losses(total - ((energy[c] < 0) ? 0 : energy[c]), total, counts);
      for (int s = 0; s < totals.size() + counts.size(); s++) sums.push_back(1'b0);
      foreach (totals[a]) foreach (counts[b]) if (totals[a] && counts[b]) sums[a+b] = 1'b1;
      totals = sums;
      explained = 1'b0;
      foreach (counts[k]) explained |= counts[k];
      if (!explained) begin
        group.fail($sformatf("%s: comb at row %0d has E %0d of %0d, which no set of lost records explains",
                             entry.name, entry.comb_rows[c], energy[c], total));
      end
    end
    if (entry.status[24:17] >= totals.size() || !totals[entry.status[24:17]]) begin
      group.fail($sformatf("%s: RUNS_DROPPED %0d does not match the combs' lost energy", entry.name, entry.status[24:17]));
    end
  endfunction

  function automatic void check_event(load_event entry);
    load_group group;
    bit [63:0] status;
    bit        run_drop;
    bit        label_overflow;
    int        dropped;
    string     why;
    group = groups[entry.group];
    status = entry.status;
    run_drop = status[50];
    label_overflow = status[49];
    dropped = int'(status[24:17]);
    group.checked += 1;
    group.runs_dropped += dropped;
    if (run_drop) group.drop_events += 1;
    if (label_overflow) group.label_overflows += 1;
    if (int'(status[34:25]) > group.worst_cycles) group.worst_cycles = int'(status[34:25]);

    if (status[63:54] != 10'(entry.id) || status[48] || status[52] || status[8:0] != 0) begin
      group.fail($sformatf("%s: status %h for event %0d", entry.name, status, entry.id));
    end
    if (run_drop != (dropped != 0)) begin
      group.fail($sformatf("%s: RUN_DROP %0d with RUNS_DROPPED %0d", entry.name, run_drop, dropped));
    end
    if (label_overflow != entry.expected.label_ovf) begin
      group.fail($sformatf("%s: LABEL_OVF %0d, reference needs %0d labels", entry.name, label_overflow, entry.expected.labels));
    end
    if (entry.words.size() != int'(status[39:35])) begin
      group.fail($sformatf("%s: %0d candidate words for CANDIDATES %0d", entry.name, entry.words.size(), status[39:35]));
    end
    if (!run_drop && !label_overflow) begin
      if (!matches_reference(entry, why)) begin
        group.unflagged += 1;
        group.fail($sformatf("%s: unflagged difference, %s", entry.name, why));
      end
    end else if (entry.must_be_clean) begin
      group.fail($sformatf("%s: flagged (status %h) where the reference needs no drop", entry.name, status));
    end
    if (run_drop && entry.check == CHECK_CLUSTER_COUNT) check_cluster_count(entry, group);
    if (run_drop && entry.check == CHECK_COMBS) check_combs(entry, group);
  endfunction

  always @(posedge clk) begin
    if (!rst && result_valid) begin
      load_event entry;
      if (pending.size() == 0) begin
        $display("BENCH ERROR result word %h with no event in flight", result_data);
        bench_errors += 1;
      end else begin
        entry = pending[0];
        case (result_kind)
          KIND_STATUS: begin
            entry.status = result_data;
            entry.status_seen = 1'b1;
            if (result_parity != entry.id[0]) groups[entry.group].fail($sformatf("%s: status parity %0d", entry.name, result_parity));
          end
          KIND_CANDIDATE: entry.words.push_back(result_data);
          KIND_END: begin
            if (!entry.status_seen || result_data != {10'(entry.id), 54'd0}) begin
              groups[entry.group].fail($sformatf("%s: end word %h", entry.name, result_data));
            end
            check_event(entry);
            void'(pending.pop_front());
            checked_events += 1;
          end
          default: begin
            $display("BENCH ERROR response kind from the engine");
            bench_errors += 1;
          end
        endcase
      end
    end
  end

  // directed cases
  function automatic int add_group(string name, string pattern = "", int size = 0);
    load_group group;
    group = new(name, pattern, size);
    groups.push_back(group);
    return groups.size() - 1;
  endfunction

  // Event n joins its first two labels (0x00 and 0x40) late in its last
  // row, behind eleven other unions, so that the link comes while event
  // n+1 already holds its own 0x00 and 0x40 in the label line.
  task automatic case_c1(int group);
    load_event entry;
    clear_grid();
    stripe(40, 0, 31);
    stripe(50, 0, 31);
    for (int k = 0; k < 12; k++) stripe(2 * k, 1, 31);
    for (int column = 0; column <= 22; column++) put(31, column, random_energy(16));
    for (int column = 40; column <= 50; column++) put(31, column, random_energy(16));
    entry = new_event("C1 event n", group, CHECK_REFERENCE, 1'b1);
    send_event(entry);
    clear_grid();
    stripe(0, 0, 3);
    stripe(4, 0, 3);
    entry = new_event("C1 event n+1", group, CHECK_REFERENCE, 1'b1);
    send_event(entry, 1'b1);
  endtask

  // Label 0x40 splits into two legs. The left leg joins 0x00 in the bridge
  // row behind 7 to 10 unions of the same row, and the right leg ends one
  // row earlier, so its record reaches the flush window before the union is
  // linked. Seven more unions after it keep the union unit issuing, which
  // holds the flush back until the link has passed.
  task automatic case_c2(int group);
    load_event entry;
    for (int variant = 0; variant < 4; variant++) begin
      int bridge_row;
      int preload;
      bridge_row = 10 + 5 * variant;
      preload = 8 + variant;
      clear_grid();
      stripe(30, 0, bridge_row);
      for (int row = 0; row <= 2; row++) for (int column = 40; column <= 42 + variant; column++) put(row, column, random_energy(16));
      stripe(40, 3, bridge_row);
      stripe(42 + variant, 3, bridge_row - 1);
      for (int k = 0; k < preload; k++) stripe(2 * k, 1, bridge_row);
      for (int k = 0; k < 8; k++) stripe(48 + 2 * k, 1, bridge_row);
      for (int column = 0; column <= 2 * preload - 2; column++) put(bridge_row, column, random_energy(16));
      for (int column = 30; column <= 40; column++) put(bridge_row, column, random_energy(16));
      for (int column = 48; column <= 62; column++) put(bridge_row, column, random_energy(16));
      entry = new_event($sformatf("C2 join in row %0d behind %0d unions", bridge_row, preload - 1), group, CHECK_REFERENCE, 1'b1);
      send_event(entry);
    end
  endtask

  task automatic case_c4a(int group);
    load_event entry;
    clear_grid();
    for (int k = 0; k < 32; k++) stripe(2 * k, 0, 31);
    entry = new_event("C4a 32 stripes to the last row", group, CHECK_CLUSTER_COUNT);
    send_event(entry);
    clear_grid();
    for (int k = 0; k < 32; k++) put(0, 2 * k, random_energy(16));
    entry = new_event("C4a 32 chains end in row 0, at once", group, CHECK_CLUSTER_COUNT);
    send_event(entry, 1'b1);
  endtask

  task automatic case_c4b(int group);
    load_event entry;
    clear_grid();
    comb(8);
    entry = new_event("C4b 32 legs of one label end in row 10", group, CHECK_COMBS);
    entry.comb_rows.push_back(8);
    send_event(entry);
  endtask

  // five combs, each of whose flush rows asks for far more than 3 stall
  // cycles after its first chunk
  task automatic case_stall(int group);
    load_event entry;
    clear_grid();
    for (int c = 0; c < 5; c++) comb(1 + 6 * c);
    entry = new_event("stall, five combs", group, CHECK_COMBS);
    for (int c = 0; c < 5; c++) entry.comb_rows.push_back(1 + 6 * c);
    send_event(entry);
  endtask

  // Rows 22 to 29 of a light pattern of 37 cells in ten clusters (# is 200,
  // o is 10). No row ends more than six chains or makes more than four
  // unions, and nothing may drop, where it stands or moved 8 columns left.
  // Then rows 3 to 11 of a pattern of 63 cells (the comma is 1, below the
  // neighbor threshold), at full rate and at eight link phases.
  task automatic case_light(int group);
    string upper [9] = '{
      ".........................#####o,##..............................",
      ".........................#.#.#.#.#..............................",
      ".................#....#..#.o.#.#.#..............................",
      ".................#....#..#.#.#.o.#..............................",
      "...........#.....o....o..#.#.o.#.#..............................",
      ".................o....#..#.#.o.#.#..............................",
      ".................#....o..#.o.#.#.#..............................",
      ".........#..#..#.o##oo#.........................................",
      ".........o..#..##.#............................................."};
    string rows [8] = '{
      "...............#.o...##.........................................",
      "................#...#.#.........#...............................",
      "....................#.o.........................................",
      "..............#...#.#.#.o.......#...............................",
      "................#...#.#.#.......................................",
      "..............o.#.#.o.#.#.......................................",
      "................................#.o.#.#.###.....................",
      ".................................o.o.#.#........................"};
    int shifts [2] = '{0, -8};
    load_event entry;
    foreach (shifts[k]) begin
      clear_grid();
      foreach (rows[r]) begin
        for (int column = 0; column < 64; column++) begin
          if (rows[r][column] == "#") put(22 + r, column + shifts[k], 200);
          else if (rows[r][column] == "o") put(22 + r, column + shifts[k], 10);
        end
      end
      entry = new_event($sformatf("light pattern moved %0d columns", shifts[k]), group, CHECK_REFERENCE, 1'b1);
      send_event(entry);
    end
    clear_grid();
    foreach (upper[r]) begin
      for (int column = 0; column < 64; column++) begin
        if (upper[r][column] == "#") put(3 + r, column, 200);
        else if (upper[r][column] == "o") put(3 + r, column, 10);
        else if (upper[r][column] == ",") put(3 + r, column, 1);
      end
    end
    entry = new_event("upper light pattern at full rate", group, CHECK_REFERENCE, 1'b1);
    send_event(entry);
    for (int phase = 0; phase < 32; phase += 4) begin
      entry = new_event($sformatf("upper light pattern, link phase %0d", phase), group, CHECK_REFERENCE, 1'b1);
      send_event(entry, 1'b0, phase);
    end
  endtask

  // Arrangements of chain ends and unions. Each pair of columns holds at
  // most one of two things: a leg down to the row in which its chain ends,
  // or a stripe down to the last row. Legs hang from a comb bar in row 1, so
  // that their chain ends share one label and so one bank, or start alone in
  // row 3 with labels of their own. Stripes start in row 3, in column order,
  // and a bridge over the columns between two stripes makes one union at the
  // right one, which is younger and loses. A forked stripe has an arm on the
  // next pair that ends two rows above the bridge or earlier and stores a
  // record in its label, so the union it loses queues a fold.
  int    arrangement_leg [32];
  bit    arrangement_shared [32];
  bit    arrangement_stripe [32];
  int    arrangement_fork [32];
  bit    arrangement_gap [32];
  int    arrangement_bridge_left [$];
  int    arrangement_bridge_right [$];
  int    arrangement_bridge_row [$];

  // chain ends and unions of each row, as the grid asks them
  int    grid_ends [32];
  int    grid_unions [32];

  function automatic void arrangement_clear();
    for (int pair = 0; pair < 32; pair++) begin
      arrangement_leg[pair] = -1;
      arrangement_shared[pair] = 1'b0;
      arrangement_stripe[pair] = 1'b0;
      arrangement_fork[pair] = -1;
      arrangement_gap[pair] = 1'b0;
    end
    arrangement_bridge_left.delete();
    arrangement_bridge_right.delete();
    arrangement_bridge_row.delete();
  endfunction

  function automatic void arrangement_grid();
    int first_leg;
    int last_leg;
    clear_grid();
    first_leg = 32;
    last_leg = -1;
    for (int pair = 0; pair < 32; pair++) begin
      if (arrangement_leg[pair] >= 0) begin
        stripe(2 * pair, arrangement_shared[pair] ? 2 : 3, arrangement_leg[pair]);
        if (arrangement_shared[pair]) begin
          if (pair < first_leg) first_leg = pair;
          last_leg = pair;
        end
      end
      if (arrangement_stripe[pair]) stripe(2 * pair, 3, 31);
      if (arrangement_fork[pair] >= 0) begin
        put(arrangement_fork[pair] - 1, 2 * pair + 1, random_energy(16));
        put(arrangement_fork[pair] - 1, 2 * pair + 2, random_energy(16));
        put(arrangement_fork[pair], 2 * pair + 2, random_energy(16));
      end
    end
    for (int column = 2 * first_leg; column <= 2 * last_leg; column++) put(1, column, random_energy(16));
    foreach (arrangement_bridge_row[b]) begin
      for (int column = 2 * arrangement_bridge_left[b] + 1; column < 2 * arrangement_bridge_right[b]; column++) begin
        put(arrangement_bridge_row[b], column, random_energy(16));
      end
    end
  endfunction

  // Same counting as count_work, kept by row
  function automatic void arrangement_work(topo_mask_t member);
    int parent [1024];
    int above_first [$];
    int above_last [$];
    int above_node [$];
    int nodes;
    nodes = 0;
    for (int row = 0; row < 32; row++) begin
      grid_ends[row] = 0;
      grid_unions[row] = 0;
    end
    for (int row = 0; row < 32; row++) begin
      int first [$];
      int last [$];
      int node [$];
      bit continued [$];
      int column;
      column = 0;
      while (column < 64) begin
        if (!member[row][column]) begin
          column++;
        end else begin
          first.push_back(column);
          while (column < 64 && member[row][column]) column++;
          last.push_back(column - 1);
        end
      end
      foreach (above_first[a]) continued.push_back(1'b0);
      foreach (first[k]) begin
        int roots [$];
        parent[nodes] = nodes;
        node.push_back(nodes);
        foreach (above_first[a]) begin
          if (above_first[a] <= last[k] + 1 && above_last[a] >= first[k] - 1) begin
            int root;
            bit known;
            continued[a] = 1'b1;
            root = above_node[a];
            while (parent[root] != root) root = parent[root];
            known = 1'b0;
            foreach (roots[i]) if (roots[i] == root) known = 1'b1;
            if (!known) roots.push_back(root);
          end
        end
        if (roots.size() > 0) begin
          parent[nodes] = roots[0];
          for (int i = 1; i < roots.size(); i++) begin
            parent[roots[i]] = roots[0];
            grid_unions[row]++;
          end
        end
        nodes++;
      end
      foreach (continued[a]) if (!continued[a]) grid_ends[row - 1]++;
      above_first = first;
      above_last = last;
      above_node = node;
    end
    grid_ends[31] += above_first.size();
  endfunction

  // Random events of about a given number of cells, built of combs (a bar
  // with teeth on every second column), U shapes and vertical lines at
  // random places, and kept where the event needs at most 128 labels and no
  // row makes more than 3 unions or ends more than 8 chains
  function automatic bit sparse_grid(int cells, output int placed);
    topo_sector_result result;
    placed = 0;
    clear_grid();
    while (placed < cells) begin
      int top;
      int left;
      int kind;
      int width;
      int height;
      top = $urandom % 32;
      left = $urandom % 64;
      kind = $urandom % 3;
      width = 4 + $urandom % 9;
      height = 2 + $urandom % 6;
      case (kind)
        0: begin
          for (int k = 0; k < width; k++) placed += sparse_put(top, left + k);
          for (int k = 0; k < width; k += 2) for (int r = 1; r <= height; r++) placed += sparse_put(top + r, left + k);
        end
        1: begin
          for (int r = 0; r < height; r++) begin
            placed += sparse_put(top + r, left);
            placed += sparse_put(top + r, left + width - 1);
          end
          for (int k = 0; k < width; k++) placed += sparse_put(top + height, left + k);
        end
        default: for (int r = 0; r < height; r++) placed += sparse_put(top + r, left);
      endcase
    end
    sector_model.grid = grid;
    result = sector_model.run(config_model, sector_id);
    if (result.label_ovf) return 1'b0;
    arrangement_work(sector_model.member);
    for (int row = 0; row < 32; row++) begin
      if (grid_unions[row] > 3 || grid_ends[row] > 8) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int sparse_put(int row, int column);
    if (row < 0 || row >= 32 || column < 0 || column >= 64 || grid[row][column] != 0) return 0;
    put(row, column, random_energy(4));
    return 1;
  endfunction

  // Half of the events go at full rate and half at link rate, at varied
  // phases. Drops in these events are rare, so a search runs many of them
  // with +sparse_events.
  task automatic case_sparse(int group);
    int sizes [2] = '{169, 254};
    int count;
    load_event entry;
    if (!$value$plusargs("sparse_events=%d", count)) count = 16;
    foreach (sizes[k]) begin
      for (int e = 0; e < count; e++) begin
        int placed;
        while (!sparse_grid(sizes[k], placed)) ;
        entry = new_event($sformatf("%0d random cells, event %0d", placed, e), group, CHECK_REFERENCE, 1'b1);
        send_event(entry, 1'b0, (e % 2 == 0) ? -1 : 4 * ((e / 2) % 8));
      end
    end
  endtask

  // pairs by distance from a focus, shuffled within the spread
  function automatic void pick_pairs(int focus, int spread, ref int order [$]);
    int key [32];
    order.delete();
    for (int pair = 0; pair < 32; pair++) begin
      int distance;
      distance = pair > focus ? pair - focus : focus - pair;
      key[pair] = distance * 64 + (spread > 0 ? int'($urandom % (64 * spread)) : 0);
    end
    for (int pair = 0; pair < 32; pair++) order.push_back(pair);
    order.sort() with (key[item]);
  endfunction

  // legs that end in one row near a focus pair
  function automatic bit place_ends(int row, int chains, int focus, int spread, bit shared);
    int order [$];
    int placed;
    pick_pairs(focus, spread, order);
    placed = 0;
    foreach (order[i]) begin
      int pair;
      pair = order[i];
      if (placed < chains && arrangement_leg[pair] < 0 && !arrangement_stripe[pair] && !arrangement_gap[pair]) begin
        arrangement_leg[pair] = row;
        arrangement_shared[pair] = shared;
        placed++;
      end
    end
    return placed == chains;
  endfunction

  // A bridge row with `unions` unions near a focus pair: stripes to the
  // right of the focus, or to the left, taking free pairs and passing legs
  // that end at least two rows above the bridge. Gaps and passed legs lie
  // under the bridge. With `fold`, a stripe that loses and has a free pair on
  // its right gets a fork, one arm in each of rows 4, 6, 8, 10 and 12.
  int arrangement_arm_row;

  function automatic bit place_unions(int row, int unions, int focus, int spread, bit leftward, bit fold);
    int chosen [$];
    int pair;
    int step;
    step = leftward ? -1 : 1;
    pair = focus;
    while (chosen.size() < unions + 1 && pair >= 0 && pair < 32) begin
      bit free;
      bit passable;
      free = arrangement_leg[pair] < 0 && !arrangement_stripe[pair] && !arrangement_gap[pair];
      passable = (arrangement_leg[pair] >= 0 && arrangement_leg[pair] <= row - 2) || free;
      if (chosen.size() > 0 && !passable) return 1'b0;
      if (free && (chosen.size() == 0 || spread == 0 || $urandom % (spread + 1) == 0)) begin
        chosen.push_back(pair);
      end else if (chosen.size() > 0) begin
        if (free) arrangement_gap[pair] = 1'b1;
      end
      pair += step;
    end
    if (chosen.size() < unions + 1) return 1'b0;
    if (leftward) chosen.reverse();
    foreach (chosen[i]) arrangement_stripe[chosen[i]] = 1'b1;
    for (int i = 1; i < chosen.size(); i++) begin
      arrangement_bridge_left.push_back(chosen[i-1]);
      arrangement_bridge_right.push_back(chosen[i]);
      arrangement_bridge_row.push_back(row);
      if (fold && chosen[i] < 31 && arrangement_arm_row <= 12) begin
        int next;
        next = chosen[i] + 1;
        if (arrangement_leg[next] < 0 && !arrangement_stripe[next]) begin
          arrangement_fork[chosen[i]] = arrangement_arm_row;
          arrangement_gap[next] = 1'b1;
          arrangement_arm_row += 2;
        end
      end
    end
    return 1'b1;
  endfunction

  // A staircase: stripes on free neighboring pairs, the rightmost forked,
  // and one bridge a row from the right, each between the next stripe to
  // the left and the cluster so far. The cluster so far is the younger and
  // holds a record, so every union of the staircase queues a fold.
  function automatic bit place_staircase(int row, int rows, int focus);
    int first;
    first = -1;
    for (int start = focus; start + rows + 1 < 32 && first < 0; start++) begin
      bit free;
      free = 1'b1;
      for (int pair = start; pair <= start + rows + 1; pair++) begin
        if (arrangement_leg[pair] >= 0 || arrangement_stripe[pair] || arrangement_gap[pair]) free = 1'b0;
      end
      if (free) first = start;
    end
    if (first < 0 || arrangement_arm_row > 12) return 1'b0;
    for (int pair = first; pair <= first + rows; pair++) arrangement_stripe[pair] = 1'b1;
    arrangement_fork[first + rows] = arrangement_arm_row;
    arrangement_gap[first + rows + 1] = 1'b1;
    arrangement_arm_row += 2;
    for (int k = 0; k < rows; k++) begin
      arrangement_bridge_left.push_back(first + rows - k - 1);
      arrangement_bridge_right.push_back(first + rows - k);
      arrangement_bridge_row.push_back(row + k);
    end
    return 1'b1;
  endfunction

  // One placement for `unions` unions and `chains` chain ends in each loaded
  // row. Variants 0 to 4 put the heaviest load at a row boundary: chain ends
  // in the last chunks of one row and the first chunks of the next, and
  // unions likewise two rows lower (one or three rows lower in variants 2
  // and 3, own labels in variant 1, folds in variant 4). Variant 5 places
  // one chain end a row in order of their chunks, so that no 8 consecutive
  // chunks hold two, and a folding union in each of five rows around them.
  // Later variants draw the rows, chunks, spreads, banks and folds at
  // random, half of them at a row boundary, with one chain end a row also
  // in chunk order, and with staircases for up to three unions a row.
  function automatic bit arrangement_place(int unions, int chains, int variant);
    int  end_row;
    int  end_rows;
    bit  shared;
    int  union_row;
    int  union_rows;
    int  spread;
    bit  fold;
    bit  boundary;
    bit  ordered;
    bit  staircase;
    bit  placed;
    arrangement_clear();
    arrangement_arm_row = 4;
    end_row = 15;
    end_rows = 2;
    shared = variant != 1;
    union_row = end_row + (variant == 2 ? 1 : variant == 3 ? 3 : 2);
    union_rows = 2;
    spread = variant == 4 ? 1 : 0;
    fold = variant == 4;
    boundary = 1'b1;
    ordered = 1'b0;
    staircase = 1'b0;
    if (variant == 5) begin
      end_row = 16;
      end_rows = 8;
      union_row = 15 + $urandom % 5;
      union_rows = 5;
      spread = 1;
      fold = 1'b1;
      boundary = 1'b0;
      ordered = chains == 1;
    end else if (variant > 5) begin
      end_row = 15 + $urandom % 8;
      end_rows = 1 + $urandom % 3;
      shared = $urandom % 3 != 0;
      union_row = end_row + $urandom % 4;
      union_rows = 1 + $urandom % 3;
      spread = $urandom % 4;
      fold = $urandom % 2;
      boundary = $urandom % 2;
      if (boundary) begin
        end_rows = 2;
        union_rows = 2;
      end
      ordered = chains == 1 && $urandom % 3 == 0;
      staircase = unions <= 3 && $urandom % 3 == 0;
    end
    if (ordered) begin
      end_rows = 2 + $urandom % 7;
      if (end_row + end_rows > 30) end_rows = 30 - end_row;
    end
    if (unions == 0) union_rows = 0;
    if (chains == 0) end_rows = 0;

    // chain ends first, then bridges that may pass over ended legs
    placed = 1'b1;
    if (ordered) begin
      int chunk;
      chunk = 0;
      for (int k = 0; k < end_rows; k++) begin
        chunk += $urandom % 2;
        if (chunk > 7) chunk = 7;
        placed &= place_ends(end_row + k, 1, 4 * chunk + $urandom % 4, 1, shared);
      end
    end else begin
      for (int k = 0; k < end_rows; k++) begin
        int focus;
        if (boundary) focus = k == 0 ? (variant < 5 ? 31 : 24 + $urandom % 8) : (variant < 5 ? 0 : $urandom % 8);
        else focus = $urandom % 32;
        placed &= place_ends(end_row + k, chains, focus, spread, shared);
      end
    end
    if (staircase && union_rows > 0) begin
      int steps;
      steps = 2 + $urandom % 7;
      if (union_row + steps > 30) steps = 30 - union_row;
      for (int k = 0; k < unions; k++) placed &= place_staircase(union_row, steps, $urandom % 32);
      union_rows = 0;
    end
    for (int k = 0; k < union_rows; k++) begin
      int focus;
      bit leftward;
      if (boundary) begin
        focus = k == 0 ? (variant < 5 ? 31 : 24 + $urandom % 8) : (variant < 5 ? 0 : $urandom % 8);
        leftward = k == 0;
      end else begin
        focus = $urandom % 32;
        leftward = $urandom % 2;
      end
      placed &= place_unions(union_row + k, unions, focus, spread, leftward, fold);
    end
    return placed;
  endfunction

  // most unions and chain ends of one row in the grid
  function automatic void arrangement_load(output int unions, output int chains);
    unions = 0;
    chains = 0;
    for (int row = 0; row < 30; row++) begin
      if (grid_unions[row] > unions) unions = grid_unions[row];
      if (grid_ends[row] > chains) chains = grid_ends[row];
    end
  endfunction

  class arrangement_run;
    load_event entry;
    int        unions;
    int        chains;
    int        spaced;
    int        excess;
    string     text;
    int        requests_seen;
    int        entries_seen;
    int        folds_seen;
    int        flush_drops;
    int        union_drops;
    int        requests_at [256];
    int        entries_at [256];
  endclass

  // What the engine was asked, from its own signals, in the event being
  // labeled: union requests by the chunk in the labeler's second stage, and
  // records that enter the flush window by the chunk two rows above its first
  // stage, which is where their chains ended. The signals are read between
  // clock edges, as the port values are. The counts stay in module variables
  // and go to the event's run between events, because Verilator dropped the
  // counting when this block wrote to the run itself.
  bit monitor_on = 1'b0;
  int monitor_requests;
  int monitor_entries;
  int monitor_folds;
  int monitor_flush_drops;
  int monitor_union_drops;
  int monitor_requests_at [256];
  int monitor_entries_at [256];
  int stage_first = -1;
  int stage_second = -1;

  always @(negedge clk) begin
    if (!rst && monitor_on) begin
      monitor_requests += $countones(dut.union_request);
      if (dut.fold_push) monitor_folds += 1;
      monitor_flush_drops += dut.flush_drops[0] + dut.flush_drops[1];
      monitor_union_drops += dut.union_drops[0] + dut.union_drops[1];
      if (dut.u_labeler.advance) begin
        monitor_entries += $countones(dut.u_labeler.to_window);
        if (stage_second >= 0 && stage_second < 256) monitor_requests_at[stage_second] += $countones(dut.union_request);
        if (stage_first >= 16 && stage_first < 272) monitor_entries_at[stage_first - 16] += $countones(dut.u_labeler.to_window);
        stage_second = stage_first;
        stage_first = dut.u_labeler.chunk_take ? 8 * int'(dut.u_labeler.chunk_row) + int'(dut.u_labeler.chunk_number)
                                               : stage_first + 1;
      end
    end
  end

  function automatic void monitor_take(arrangement_run run);
    run.requests_seen = monitor_requests;
    run.entries_seen = monitor_entries;
    run.folds_seen = monitor_folds;
    run.flush_drops = monitor_flush_drops;
    run.union_drops = monitor_union_drops;
    run.requests_at = monitor_requests_at;
    run.entries_at = monitor_entries_at;
    monitor_requests = 0;
    monitor_entries = 0;
    monitor_folds = 0;
    monitor_flush_drops = 0;
    monitor_union_drops = 0;
    foreach (monitor_requests_at[i]) begin
      monitor_requests_at[i] = 0;
      monitor_entries_at[i] = 0;
    end
  endfunction

  // Loads over rows 0 to 29, since the chains that end in the last two rows
  // leave in the drain between events: the most unions and chain ends of one
  // row, the most chain ends in any 8 consecutive chunks, and the largest
  // excess of chain ends in n consecutive chunks over n.
  function automatic void engine_load(arrangement_run run);
    run.unions = 0;
    run.chains = 0;
    run.spaced = 0;
    run.excess = 0;
    for (int row = 0; row < 30; row++) begin
      int unions;
      int chains;
      unions = 0;
      chains = 0;
      for (int chunk = 0; chunk < 8; chunk++) begin
        unions += run.requests_at[8 * row + chunk];
        chains += run.entries_at[8 * row + chunk];
      end
      if (unions > run.unions) run.unions = unions;
      if (chains > run.chains) run.chains = chains;
    end
    for (int first = 0; first < 240; first++) begin
      int total;
      total = 0;
      for (int n = 1; n <= 24 && first + n <= 240; n++) begin
        total += run.entries_at[first + n - 1];
        if (n <= 8 && total > run.spaced) run.spaced = total;
        if (total - n > run.excess) run.excess = total - n;
      end
    end
    run.text = "";
    for (int row = 0; row < 30; row++) begin
      string ends;
      string unions;
      bit any;
      ends = "";
      unions = "";
      any = 1'b0;
      for (int chunk = 0; chunk < 8; chunk++) begin
        int count;
        count = run.entries_at[8 * row + chunk];
        ends = {ends, count == 0 ? "." : $sformatf("%0d", count)};
        if (count != 0) any = 1'b1;
        count = run.requests_at[8 * row + chunk];
        unions = {unions, count == 0 ? "." : $sformatf("%0d", count)};
        if (count != 0) any = 1'b1;
      end
      if (any) run.text = {run.text, $sformatf(" r%0d %s %s", row, ends, unions)};
    end
  endfunction

  function automatic bit asked(string text, string name);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (text.substr(start, i - 1) == name) return 1'b1;
        start = i + 1;
      end
    end
    return 1'b0;
  endfunction

  arrangement_run arrangement_runs [$];
  int             arrangement_skipped = 0;

  // Loads inside the argued bound: (0) no union and at most n + 3 chain ends
  // in any n consecutive chunks, (1) at most one chain end and seven unions
  // a row with no fold, (2) at most one chain end in any 8 consecutive
  // chunks and one union a row.
  function automatic int bound_case(arrangement_run run);
    if (run.unions == 0 && run.excess <= 3) return 0;
    if (run.chains <= 1 && run.unions <= 7 && run.folds_seen == 0) return 1;
    if (run.spaced <= 1 && run.unions <= 1) return 2;
    return -1;
  endfunction

  task automatic case_arrangements(int group, int union_loads [$], int chain_loads [$], int per_load);
    foreach (union_loads[u]) begin
      foreach (chain_loads[c]) begin
        for (int variant = 0; variant < per_load; variant++) begin
          arrangement_run run;
          load_event      entry;
          bit             placed;
          int             unions;
          int             chains;
          placed = 1'b0;
          for (int attempt = 0; attempt < 100 && !placed; attempt++) begin
            placed = arrangement_place(union_loads[u], chain_loads[c], variant);
            if (placed) begin
              arrangement_grid();
              sector_model.grid = grid;
              void'(sector_model.run(config_model, sector_id));
              arrangement_work(sector_model.member);
              arrangement_load(unions, chains);
              placed = unions == union_loads[u] && chains == chain_loads[c];
            end
            if (variant < 5) break;
          end
          if (!placed) begin
            arrangement_skipped++;
            continue;
          end

          while (cycle < last_start + EVENT_PERIOD) step();
          if (arrangement_runs.size() != 0) monitor_take(arrangement_runs[$]);
          monitor_on = 1'b1;
          run = new();
          entry = new_event($sformatf("%0d unions, %0d chain ends, variant %0d", unions, chains, variant), group);
          run.entry = entry;
          send_event(entry);
          arrangement_runs.push_back(run);
        end
      end
    end
  endtask

  function automatic string run_text(arrangement_run run);
    return $sformatf("%s: %0d chain ends in 8 chunks, excess %0d, %0d folds, %0d flushes and %0d unions dropped;%s",
                     run.entry.name, run.spaced, run.excess, run.folds_seen, run.flush_drops, run.union_drops, run.text);
  endfunction

  function automatic int count_runs(int spaced, int unions, output int folding, output int flushes, output int queued);
    int total;
    total = 0;
    folding = 0;
    flushes = 0;
    queued = 0;
    foreach (arrangement_runs[i]) begin
      if (arrangement_runs[i].entry.status_seen && arrangement_runs[i].spaced == spaced && arrangement_runs[i].unions == unions) begin
        total++;
        if (arrangement_runs[i].folds_seen != 0) folding++;
        if (arrangement_runs[i].flush_drops != 0) flushes++;
        if (arrangement_runs[i].union_drops != 0) queued++;
      end
    end
    return total;
  endfunction

  // Events that dropped runs by load, the first drop of each load, and the
  // events inside each case of the bound, which must not drop.
  function automatic int arrangement_report(int group);
    int    events [int];
    int    dropped [int];
    int    runs [int];
    int    first [int];
    int    case_events [3];
    int    case_drops [3];
    int    most_unions;
    int    most_chains;
    int    asked_more;
    int    lost;
    string line;
    string case_names [3];
    case_names = '{"no unions, at most n + 3 chain ends in n chunks",
                   "at most 7 unions and one chain end a row, no fold",
                   "at most one union a row and one chain end in 8 chunks"};
    case_events = '{0, 0, 0};
    case_drops = '{0, 0, 0};
    most_unions = 0;
    most_chains = 0;
    asked_more = 0;
    lost = 0;
    foreach (arrangement_runs[i]) begin
      arrangement_run run;
      int key;
      int bound;
      run = arrangement_runs[i];
      if (!run.entry.status_seen) begin
        lost++;
        continue;
      end
      engine_load(run);
      if (run.unions > most_unions) most_unions = run.unions;
      if (run.chains > most_chains) most_chains = run.chains;
      if (run.requests_seen != run.entry.unions || run.entries_seen != run.entry.flushes) asked_more++;
      key = run.unions * 100 + run.chains;
      if (!events.exists(key)) begin
        events[key] = 0;
        dropped[key] = 0;
        runs[key] = 0;
      end
      events[key]++;
      bound = bound_case(run);
      if (bound >= 0) case_events[bound]++;
      if (run.entry.status[50]) begin
        dropped[key]++;
        runs[key] += int'(run.entry.status[24:17]);
        if (!first.exists(key)) first[key] = i;
        if (bound >= 0) begin
          case_drops[bound]++;
          groups[group].fail($sformatf("dropped inside the bound, %s", run_text(run)));
        end
      end
    end

    // loads as the engine saw them
    $display("");
    $display("Arrangements: events that dropped runs, of events run, by the most unions and chain ends of one row");
    $display("in rows 0 to 29, as the engine asked them");
    line = "unions \\ chain ends";
    for (int c = 0; c <= most_chains; c++) line = {line, right(c, 9)};
    $display("%s", line);
    for (int u = 0; u <= most_unions; u++) begin
      line = left($sformatf("%0d", u), 19);
      for (int c = 0; c <= most_chains; c++) begin
        int key;
        key = u * 100 + c;
        if (!events.exists(key)) line = {line, "        -"};
        else line = {line, right(dropped[key], 4), "/", left($sformatf("%0d", events[key]), 4)};
      end
      $display("%s", line);
    end

    // First drops of the smallest dropping loads, those with no smaller
    // dropping load in both counts, with chain ends and unions by chunk of
    // each loaded row.
    $display("");
    for (int u = 0; u <= most_unions; u++) begin
      for (int c = 0; c <= most_chains; c++) begin
        int key;
        bit smallest;
        key = u * 100 + c;
        smallest = first.exists(key);
        for (int below = 0; below <= u; below++) begin
          for (int fewer = 0; fewer <= c; fewer++) begin
            if ((below != u || fewer != c) && first.exists(below * 100 + fewer)) smallest = 1'b0;
          end
        end
        if (smallest) begin
          $display("first drop at %0d unions, %0d chain ends a row (%0d runs in %0d events), %s", u, c, runs[key],
                   dropped[key], run_text(arrangement_runs[first[key]]));
        end
      end
    end

    // unions against chain ends spaced one or two in 8 chunks
    for (int spaced = 1; spaced <= 2; spaced++) begin
      $display("");
      $display("at most %0d chain end%s in any 8 chunks, by unions a row: events with folds, dropping flushes,", spaced,
               spaced == 1 ? "" : "s");
      $display("dropping unions, of events run");
      for (int u = 0; u <= most_unions; u++) begin
        int total;
        int folding;
        int flushes;
        int queued;
        total = count_runs(spaced, u, folding, flushes, queued);
        if (total != 0) $display("  %2d: %0d, %0d, %0d of %0d", u, folding, flushes, queued, total);
      end
    end

    // chain ends alone
    $display("");
    $display("no unions, by the most chain ends in n consecutive chunks less n: events that dropped, of events run");
    for (int excess = 0; excess <= 28; excess++) begin
      int total;
      int drops;
      total = 0;
      drops = 0;
      foreach (arrangement_runs[i]) begin
        if (arrangement_runs[i].entry.status_seen && arrangement_runs[i].unions == 0 && arrangement_runs[i].excess == excess) begin
          total++;
          if (arrangement_runs[i].entry.status[50]) drops++;
        end
      end
      if (total != 0) $display("  %2d: %0d of %0d", excess, drops, total);
    end

    $display("");
    foreach (case_names[k]) $display("bound %0d, %s: %0d of %0d events dropped", k, case_names[k], case_drops[k], case_events[k]);
    $display("%0d events, %0d placements not made, %0d events in which the engine asked more than the grid's count",
             arrangement_runs.size(), arrangement_skipped, asked_more);
    $display("CASE arrangements %s: %0d events, %0d inside the bound, %0d of them dropping",
             groups[group].failures == 0 && lost == 0 ? "PASS" : "FAIL", arrangement_runs.size() - lost,
             case_events[0] + case_events[1] + case_events[2], case_drops[0] + case_drops[1] + case_drops[2]);
    foreach (groups[group].notes[n]) $display("  %s", groups[group].notes[n]);
    if (lost != 0) $display("  %0d events returned no status", lost);
    return groups[group].failures + lost;
  endfunction

  // +cases=arrangements
  task automatic run_arrangements(output int errors);
    int    group;
    int    union_loads [$];
    int    chain_loads [$];
    int    per_load;
    string text;
    if (!$value$plusargs("arrangement_unions=%s", text)) text = "0-8";
    parse_list(text, union_loads);
    if (!$value$plusargs("arrangement_chains=%s", text)) text = "0-6";
    parse_list(text, chain_loads);
    if (!$value$plusargs("arrangement_events=%d", per_load)) per_load = 50;
    group = add_group("arrangements");
    case_arrangements(group, union_loads, chain_loads, per_load);
    drain();
    if (arrangement_runs.size() != 0) monitor_take(arrangement_runs[$]);
    monitor_on = 1'b0;
    errors = arrangement_report(group);
  endtask

  // result lines
  int table_file = 0;

  function automatic void table_line(string line);
    $display("%s", line);
    if (table_file != 0) $fdisplay(table_file, "%s", line);
  endfunction

  function automatic string left(string text, int width);
    string result;
    result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  function automatic string right(int value, int width);
    string result;
    result = $sformatf("%0d", value);
    while (result.len() < width) result = {" ", result};
    return result;
  endfunction

  function automatic string group_line(load_group group);
    return {left(group.pattern, 24), right(group.size, 5), right(group.checked, 8), right(group.flushes, 9),
            right(group.unions, 8), right(group.runs_dropped, 9), right(group.drop_events, 9),
            right(group.label_overflows, 10), right(group.unflagged, 10), right(group.worst_stall, 7),
            right(group.worst_cycles, 8)};
  endfunction

  // absorbed up to the last step before the first drop, dropped from there
  function automatic string pattern_summary(string pattern, string unit);
    int clean;
    int first_drop;
    string text;
    clean = -1;
    first_drop = -1;
    foreach (groups[g]) begin
      if (groups[g].pattern == pattern) begin
        if (groups[g].drop_events == 0 && first_drop < 0) clean = groups[g].size;
        if (groups[g].drop_events != 0 && first_drop < 0) first_drop = g;
      end
    end
    if (clean < 0 && first_drop < 0) return "";
    if (clean < 0) begin
      text = {left(pattern, 24), " absorbed at no step"};
    end else begin
      text = $sformatf("%s absorbed up to %0d%s", left(pattern, 24), clean, unit);
    end
    if (first_drop < 0) return {text, ", none seen dropped"};
    return {text, $sformatf(", dropped from %0d%s (%0d of %0d events, %0d runs dropped)", groups[first_drop].size, unit,
                            groups[first_drop].drop_events, groups[first_drop].checked, groups[first_drop].runs_dropped)};
  endfunction

  initial begin
    string cases;
    string chain_text;
    string union_text;
    string random_text;
    string table_name;
    int    seed_value;
    int    step_events;
    int    random_events;
    int    chain_steps [$];
    int    union_steps [$];
    int    random_steps [$];
    int    directed [$];
    string directed_names [$];
    string directed_labels [$];
    string coverage [int];
    string hazard;
    bit    load_failed;
    bit    all_passed;
    string verdict;
    string reached;

    directed_names = '{"c1", "c2", "c4a", "c4b", "stall", "light", "sparse"};
    directed_labels = '{"C1", "C2", "C4a", "C4b", "stall", "light", "sparse"};
    if (!$value$plusargs("cases=%s", cases)) cases = "all";
    if (!$value$plusargs("chains=%s", chain_text)) chain_text = "1-32";
    if (!$value$plusargs("unions=%s", union_text)) union_text = "1-31";
    if (!$value$plusargs("random=%s", random_text)) random_text = "1-25";
    if (!$value$plusargs("events=%d", step_events)) step_events = 20;
    if (!$value$plusargs("random_events=%d", random_events)) random_events = 1000;
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    void'($urandom(seed_value));
    parse_list(chain_text, chain_steps);
    parse_list(union_text, union_steps);
    parse_list(random_text, random_steps);
    if ($value$plusargs("table=%s", table_name)) begin
      table_file = $fopen(table_name, "w");
      if (table_file == 0) begin
        $display("BENCH FAIL cannot write %s", table_name);
        $finish;
      end
    end

    config_model = new();
    config_model.sector_id = sector_id;
    sector_model = new();
    tau_emin = config_model.tau_emin;
    tau_seed_min = config_model.tau_seed_min;
    tau_core_min = config_model.tau_core_min;
    tau_width_max = config_model.tau_width_max;
    tau_box_max = config_model.tau_box_max;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (3) step();

    foreach (directed_names[k]) begin
      if (listed(cases, directed_names[k])) begin
        int group;
        group = add_group(directed_labels[k]);
        directed.push_back(group);
        c1_window_hit = 1'b0;
        c2_window_hit = 1'b0;
        case (directed_names[k])
          "c1": case_c1(group);
          "c2": case_c2(group);
          "c4a": case_c4a(group);
          "c4b": case_c4b(group);
          "light": case_light(group);
          "sparse": case_sparse(group);
          default: case_stall(group);
        endcase
        drain();
        // a drop shows that a row wanted more stall cycles than it got
        hazard = "";
        groups[group].covered = 1'b1;
        case (directed_names[k])
          "c1": begin
            hazard = "the link met the next event's label";
            groups[group].covered = c1_window_hit;
          end
          "c2": begin
            hazard = "the link met the loser's chain in the window";
            groups[group].covered = c2_window_hit;
          end
          "stall": begin
            hazard = "rows asked for more than the budget";
            groups[group].covered = groups[group].drop_events != 0;
          end
          default: ;
        endcase
        if (hazard != "") coverage[group] = groups[group].covered ? {", ", hazard} : {", NOT REACHED: ", hazard};
      end
    end

    if (listed(cases, "chains")) begin
      foreach (chain_steps[s]) begin
        int group;
        group = add_group("chains", "chain ends in one row", chain_steps[s]);
        for (int e = 0; e < step_events; e++) begin
          chain_grid(chain_steps[s]);
          send_event(new_event($sformatf("%0d chain ends", chain_steps[s]), group));
        end
      end
      drain();
    end
    if (listed(cases, "unions")) begin
      foreach (union_steps[s]) begin
        int group;
        group = add_group("unions", "unions in one row", union_steps[s]);
        for (int e = 0; e < step_events; e++) begin
          union_grid(union_steps[s]);
          send_event(new_event($sformatf("%0d unions", union_steps[s]), group));
        end
      end
      drain();
    end
    if (listed(cases, "random")) begin
      foreach (random_steps[s]) begin
        int group;
        group = add_group("random", "random cells, percent", random_steps[s]);
        for (int e = 0; e < random_events; e++) begin
          random_grid(random_steps[s]);
          send_event(new_event($sformatf("random %0d%%", random_steps[s]), group));
        end
      end
      drain();
    end

    if (asked(cases, "arrangements")) begin
      int errors;
      run_arrangements(errors);
      bench_errors += errors;
    end
    if (sent_events == 0) begin
      $display("BENCH ERROR no case selected by +cases=%s", cases);
      bench_errors += 1;
    end
    if (checked_events != sent_events) begin
      $display("BENCH ERROR %0d of %0d events returned", checked_events, sent_events);
      bench_errors += 1;
    end

    all_passed = bench_errors == 0;
    foreach (directed[d]) begin
      load_group group;
      group = groups[directed[d]];
      if (!group.covered) group.fail("case did not reach its hazard");
      verdict = group.failures == 0 ? "PASS" : "FAIL";
      reached = coverage.exists(directed[d]) ? coverage[directed[d]] : "";
      $display("CASE %s %s: %0d events, RUNS_DROPPED %0d in %0d events, worst row stall %0d%s", left(group.name, 5),
               verdict, group.checked, group.runs_dropped, group.drop_events, group.worst_stall, reached);
      foreach (group.notes[n]) $display("  %s", group.notes[n]);
      if (group.failures != 0) all_passed = 1'b0;
    end

    if (listed(cases, "chains") || listed(cases, "unions") || listed(cases, "random")) begin
      table_line($sformatf("Overload of the cluster engine at 8 cells a cycle, an event every %0d cycles, seed %0d", EVENT_PERIOD, seed_value));
      table_line("");
      table_line("size: chain ends or unions in the row, or percent of the grid's cells occupied");
      table_line("flushes, unions: chain ends and unions the grids ask of the labeler, counted from the grid");
      table_line("dropped: sum of RUNS_DROPPED; flagged: events with RUN_DROP; LABEL_OVF: events with LABEL_OVF,");
      table_line("which are not compared with the reference; unflagged: events that differ from the reference");
      table_line("without a flag; stall: most stall cycles of a row; cycles: largest EVENT_CYCLES");
      table_line("");
      table_line({left("pattern", 24), "  size  events  flushes  unions  dropped  flagged  LABEL_OVF  unflagged  stall  cycles"});
      load_failed = 1'b0;
      foreach (groups[g]) begin
        if (groups[g].pattern != "") begin
          table_line(group_line(groups[g]));
          if (groups[g].failures != 0) load_failed = 1'b1;
        end
      end
      table_line("");
      foreach (groups[g]) begin
        if (groups[g].pattern != "") foreach (groups[g].notes[n]) table_line({"  ", groups[g].notes[n]});
      end
      if (listed(cases, "chains")) table_line(pattern_summary("chain ends in one row", ""));
      if (listed(cases, "unions")) table_line(pattern_summary("unions in one row", ""));
      if (listed(cases, "random")) table_line(pattern_summary("random cells, percent", "%"));
      $display("CASE load  %s: %0d steps, worst row stall %0d", load_failed ? "FAIL" : "PASS",
               groups.size() - directed.size(), worst_row_stalls);
      if (load_failed) all_passed = 1'b0;
    end
    if (table_file != 0) $fclose(table_file);

    $display("events %0d checked %0d", sent_events, checked_events);
    if (all_passed) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
