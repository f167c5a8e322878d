// Reference model of the sector clustering function and the frame selection
package topo_model_pkg;

  // Grid loop bounds are variables so that Verilator keeps these loops as
  // loops; unrolled, the model alone grew to 100 MB of C++.
  int loop_rows = 32;
  int loop_columns = 64;

  localparam int ROWS = 32;
  localparam int COLUMNS = 64;
  localparam int MAX_CANDIDATES = 16;
  localparam int MAX_LABELS = 128;
  localparam int EXACT_CELLS = 128;

  // candidate port kinds
  localparam bit [1:0] KIND_CANDIDATE = 2'd0;
  localparam bit [1:0] KIND_STATUS = 2'd1;
  localparam bit [1:0] KIND_RESPONSE = 2'd2;
  localparam bit [1:0] KIND_END = 2'd3;

  // sector registers
  localparam bit [6:0] REG_ID = 7'h00;
  localparam bit [6:0] REG_CONTROL = 7'h01;
  localparam bit [6:0] REG_TAU_EMIN = 7'h02;
  localparam bit [6:0] REG_TAU_SEED_MIN = 7'h03;
  localparam bit [6:0] REG_TAU_CORE_MIN = 7'h04;
  localparam bit [6:0] REG_TAU_WIDTH_MAX = 7'h05;
  localparam bit [6:0] REG_TAU_BOX_MAX = 7'h06;
  localparam bit [6:0] REG_CODE_ADDR = 7'h07;
  localparam bit [6:0] REG_CODE_DATA = 7'h08;
  localparam bit [6:0] REG_EVENTS = 7'h09;
  localparam bit [6:0] REG_FIFO_OVFS = 7'h0A;
  localparam bit [6:0] REG_LABEL_OVFS = 7'h0B;
  localparam bit [6:0] REG_RUN_DROPS = 7'h0C;
  localparam bit [6:0] REG_CFG_DROPS = 7'h0D;
  localparam bit [6:0] REG_RESET_DISCARDS = 7'h0E;
  localparam bit [6:0] REG_MAX_EVENT_CYCLES = 7'h0F;
  localparam bit [6:0] REG_SEED_THR = 7'h10;
  localparam bit [6:0] REG_NBR_THR = 7'h20;

  // Packed, so that a grid passes and copies as one value.
  typedef bit [31:0][63:0][9:0] topo_grid_t;
  typedef bit [31:0][63:0] topo_mask_t;

  // one cluster with exact (unsaturated) sums
  typedef struct {
    int unsigned     position;
    int unsigned     cells;
    longint unsigned energy;
    longint unsigned sum_x;
    longint unsigned sum_y;
    longint unsigned sum_xx;
    longint unsigned sum_yy;
    longint unsigned core;
    int unsigned     seed_max;
    int unsigned     row_min;
    int unsigned     row_max;
    int unsigned     column_min;
    int unsigned     column_max;
    bit              has_seed;
  } topo_cluster_t;

  // resolver outputs of one cluster
  typedef struct {
    bit [16:0] energy;
    bit        tau;
    bit        overflow;
    bit [9:0]  cx;
    bit [8:0]  cy;
    bit [6:0]  wx;
    bit [6:0]  wy;
    bit [7:0]  cf;
    bit [32:0] reciprocal;
  } topo_resolved_t;

  function automatic longint unsigned saturate(longint unsigned value, int width);
    longint unsigned limit = (64'd1 << width) - 1;
    return (value > limit) ? limit : value;
  endfunction

  class topo_sector_config;
    bit [9:0]  seed_thr [16];
    bit [9:0]  nbr_thr [16];
    bit        code_enable;
    bit [63:0] code_table [256];
    bit [15:0] tau_emin;
    bit [9:0]  tau_seed_min;
    bit [7:0]  tau_core_min;
    bit [6:0]  tau_width_max;
    bit [6:0]  tau_box_max;

    // ID register inputs
    bit [2:0]  sector_id;
    int        cells_per_cycle = 8;

    // code table port
    bit [9:0]  code_addr;
    bit [15:0] code_stage [4];

    // counters, kept by the bench from the status words
    bit [15:0] events;
    bit [15:0] fifo_ovfs;
    bit [15:0] label_ovfs;
    bit [15:0] run_drops;
    bit [15:0] cfg_drops;
    bit [15:0] reset_discards;
    bit [9:0]  max_event_cycles;

    function new();
      reset();
    endfunction

    // The code table is a memory, so a core reset leaves its words alone.
    function void reset();
      foreach (seed_thr[i]) seed_thr[i] = 10'd16;
      foreach (nbr_thr[i]) nbr_thr[i] = 10'd4;
      code_enable = 1'b0;
      tau_emin = 16'd64;
      tau_seed_min = 10'd16;
      tau_core_min = 8'd128;
      tau_width_max = 7'd16;
      tau_box_max = 7'd8;
      code_addr = '0;
      foreach (code_stage[i]) code_stage[i] = '0;
      events = '0;
      fifo_ovfs = '0;
      label_ovfs = '0;
      run_drops = '0;
      cfg_drops = '0;
      reset_discards = '0;
      max_event_cycles = '0;
    endfunction

    function topo_sector_config copy();
      topo_sector_config other = new();
      other.seed_thr = seed_thr;
      other.nbr_thr = nbr_thr;
      other.code_enable = code_enable;
      other.code_table = code_table;
      other.tau_emin = tau_emin;
      other.tau_seed_min = tau_seed_min;
      other.tau_core_min = tau_core_min;
      other.tau_width_max = tau_width_max;
      other.tau_box_max = tau_box_max;
      other.sector_id = sector_id;
      other.cells_per_cycle = cells_per_cycle;
      other.code_addr = code_addr;
      other.code_stage = code_stage;
      other.events = events;
      other.fifo_ovfs = fifo_ovfs;
      other.label_ovfs = label_ovfs;
      other.run_drops = run_drops;
      other.cfg_drops = cfg_drops;
      other.reset_discards = reset_discards;
      other.max_event_cycles = max_event_cycles;
      return other;
    endfunction

    function bit mapped(bit [6:0] addr);
      return (addr <= REG_MAX_EVENT_CYCLES) || (addr >= REG_SEED_THR && addr <= 7'h2F);
    endfunction

    function bit writable(bit [6:0] addr);
      return (addr >= REG_CONTROL && addr <= REG_CODE_DATA) || (addr >= REG_SEED_THR && addr <= 7'h2F);
    endfunction

    // EVENT_CYCLES of every status word, aborted events included
    function void count_event_cycles(bit [9:0] cycles);
      if (cycles > max_event_cycles) max_event_cycles = cycles;
    endfunction

    // register value without the CODE_DATA side effect
    function bit [15:0] peek_register(bit [6:0] addr);
      bit [3:0] cells = 4'(cells_per_cycle);
      if (addr >= REG_SEED_THR && addr < REG_NBR_THR) return 16'(seed_thr[addr[3:0]]);
      if (addr >= REG_NBR_THR && addr <= 7'h2F) return 16'(nbr_thr[addr[3:0]]);
      case (addr)
        REG_ID: return {8'h01, cells, 1'b0, sector_id};
        REG_CONTROL: return 16'(code_enable);
        REG_TAU_EMIN: return tau_emin;
        REG_TAU_SEED_MIN: return 16'(tau_seed_min);
        REG_TAU_CORE_MIN: return 16'(tau_core_min);
        REG_TAU_WIDTH_MAX: return 16'(tau_width_max);
        REG_TAU_BOX_MAX: return 16'(tau_box_max);
        REG_CODE_ADDR: return 16'(code_addr);
        REG_CODE_DATA: return code_table[code_addr[9:2]][16*code_addr[1:0] +: 16];
        REG_EVENTS: return events;
        REG_FIFO_OVFS: return fifo_ovfs;
        REG_LABEL_OVFS: return label_ovfs;
        REG_RUN_DROPS: return run_drops;
        REG_CFG_DROPS: return cfg_drops;
        REG_RESET_DISCARDS: return reset_discards;
        REG_MAX_EVENT_CYCLES: return 16'(max_event_cycles);
        default: return '0;
      endcase
    endfunction

    function void write_register(bit [6:0] addr, bit [15:0] data);
      if (!writable(addr)) return;
      if (addr >= REG_SEED_THR && addr < REG_NBR_THR) begin
        seed_thr[addr[3:0]] = data[9:0];
        return;
      end
      if (addr >= REG_NBR_THR) begin
        nbr_thr[addr[3:0]] = data[9:0];
        return;
      end
      case (addr)
        REG_CONTROL: code_enable = data[0];
        REG_TAU_EMIN: tau_emin = data;
        REG_TAU_SEED_MIN: tau_seed_min = data[9:0];
        REG_TAU_CORE_MIN: tau_core_min = data[7:0];
        REG_TAU_WIDTH_MAX: tau_width_max = data[6:0];
        REG_TAU_BOX_MAX: tau_box_max = data[6:0];
        REG_CODE_ADDR: code_addr = data[9:0];
        REG_CODE_DATA: begin
          code_stage[code_addr[1:0]] = data;
          if (code_addr[1:0] == 2'd3) begin
            code_table[code_addr[9:2]] = {code_stage[3], code_stage[2], code_stage[1], code_stage[0]};
          end
          code_addr = code_addr + 10'd1;
        end
        default: ;
      endcase
    endfunction

    function bit [15:0] read_register(bit [6:0] addr);
      bit [15:0] value = peek_register(addr);
      if (addr == REG_CODE_DATA) code_addr = code_addr + 10'd1;
      return value;
    endfunction

    // One access as the sector performs it; returns the response DATA field.
    // A CODE_DATA write answers with the written data, and an unmapped address
    // with 0.
    function bit [15:0] access(bit write, bit [6:0] addr, bit [15:0] data, output bit error);
      error = !mapped(addr) || (write && !writable(addr));
      if (!mapped(addr)) return '0;
      if (!write) return read_register(addr);
      if (error) return peek_register(addr);
      write_register(addr, data);
      if (addr == REG_CODE_DATA) return data;
      return peek_register(addr);
    endfunction

    // codes of every cell from the table, as the classifier reads them
    function bit [7:0] cell_code(int row, int column);
      bit [63:0] word;
      if (!code_enable) return 8'h00;
      word = code_table[8 * row + column / 8];
      return word[8 * (column % 8) +: 8];
    endfunction
  endclass

  // one sector's result for one event
  class topo_sector_result;
    int unsigned   clusters;
    int unsigned   overflow_clusters;
    bit            cluster_ovf;
    bit [63:0]     candidates [$];
    bit [16:0]     all_energy [$];

    // extra detail for checks and debug
    int unsigned   labels;
    bit            label_ovf;
    topo_cluster_t records [$];
    topo_resolved_t resolved [$];
    bit [63:0]     all_candidates [$];
    int unsigned   label_positions [$];

    function bit [7:0] status_clusters();
      return 8'(clusters);
    endfunction

    function bit [4:0] status_candidates();
      return 5'(candidates.size());
    endfunction

    function bit [7:0] status_overflow_clusters();
      return 8'(saturate(overflow_clusters, 8));
    endfunction
  endclass

  function automatic topo_resolved_t topo_model_resolve(topo_sector_config cfg, topo_cluster_t cluster);
    topo_resolved_t out;
    longint unsigned energy = saturate(cluster.energy, 17);
    longint unsigned sum_x = saturate(cluster.sum_x, 23);
    longint unsigned sum_y = saturate(cluster.sum_y, 22);
    longint unsigned sum_xx = saturate(cluster.sum_xx, 29);
    longint unsigned sum_yy = saturate(cluster.sum_yy, 27);
    longint unsigned core = saturate(cluster.core, 17);
    longint unsigned divisor = (energy == 0) ? 64'd1 : energy;
    longint unsigned reciprocal;
    longint unsigned mean_x;
    longint unsigned mean_y;
    longint unsigned cx;
    longint unsigned cy;
    longint unsigned cf;
    longint wx;
    longint wy;
    bit overflow = cluster.cells > EXACT_CELLS;

    // R is rounded up and reaches 2^32 at E = 1, so it needs 33 bits. The
    // largest product, SXX * R, stays below 2^61 and fits in 64 bits.
    reciprocal = ((64'd1 << 32) + divisor - 1) / divisor;

    // means in 1/4096 cell
    mean_x = (sum_x * reciprocal) >> 20;
    mean_y = (sum_y * reciprocal) >> 20;
    cx = mean_x >> 8;
    if (cx > 1023) cx = 1023;
    cy = mean_y >> 8;
    if (cy > 511) cy = 511;

    // variances x8
    wx = longint'((sum_xx * reciprocal) >> 29) - longint'((mean_x * mean_x) >> 21);
    if (wx < 0) wx = 0;
    if (wx > 127) wx = 127;
    wy = longint'((sum_yy * reciprocal) >> 29) - longint'((mean_y * mean_y) >> 21);
    if (wy < 0) wy = 0;
    if (wy > 127) wy = 127;

    cf = (core * reciprocal) >> 24;
    if (cf > 255) cf = 255;

    out.energy = 17'(energy);
    out.overflow = overflow;
    out.cx = 10'(cx);
    out.cy = 9'(cy);
    out.wx = 7'(wx);
    out.wy = 7'(wy);
    out.cf = 8'(cf);
    out.reciprocal = 33'(reciprocal);
    out.tau = !overflow
              && energy >= 64'(cfg.tau_emin)
              && cluster.seed_max >= cfg.tau_seed_min
              && cf >= 64'(cfg.tau_core_min)
              && wx <= 64'(cfg.tau_width_max)
              && wy <= 64'(cfg.tau_width_max)
              && (cluster.row_max - cluster.row_min + 1) <= cfg.tau_box_max
              && (cluster.column_max - cluster.column_min + 1) <= cfg.tau_box_max;
    return out;
  endfunction

  function automatic bit [63:0] topo_model_candidate_word(topo_resolved_t resolved, bit [2:0] sector);
    return {resolved.energy, resolved.tau, resolved.overflow, sector, resolved.cx, resolved.cy,
            resolved.wx, resolved.wy, resolved.cf, 1'b0};
  endfunction

  // Loop bounds are members rather than constants, to keep the simulator
  // from unrolling the 2048-cell loops at every call.
  class topo_sector_model;
    topo_grid_t grid;
    topo_mask_t member;
    topo_mask_t seed;
    topo_mask_t visited;
    int         rows = ROWS;
    int         columns = COLUMNS;

    function void classify(topo_sector_config cfg);
      for (int row = 0; row < rows; row++) begin
        for (int column = 0; column < columns; column++) begin
          bit [7:0] code = cfg.cell_code(row, column);
          bit [9:0] energy = grid[row][column];
          member[row][column] = (energy != 0) && (energy >= cfg.nbr_thr[code[7:4]]);
          seed[row][column] = member[row][column] && (energy >= cfg.seed_thr[code[3:0]]);
          visited[row][column] = 1'b0;
        end
      end
    endfunction

    // First cells (raster positions) of the runs that open a label: a run of
    // member cells with no member cell of the row above within reach.
    function void label_runs(ref int unsigned positions [$]);
      positions.delete();
      for (int row = 0; row < rows; row++) begin
        int column = 0;
        while (column < columns) begin
          if (!member[row][column]) begin
            column++;
          end else begin
            int first = column;
            int last;
            bit touches = 1'b0;
            while (column < columns && member[row][column]) column++;
            last = column - 1;
            if (row > 0) begin
              for (int above = (first > 0 ? first - 1 : 0); above <= (last < columns - 1 ? last + 1 : last); above++) begin
                if (member[row - 1][above]) touches = 1'b1;
              end
            end
            if (!touches) positions.push_back(row * columns + first);
          end
        end
      end
    endfunction

    function topo_cluster_t fill(int row, int column);
      topo_cluster_t cluster;
      int pending [$];
      cluster = '{default: 0};
      cluster.position = row * columns + column;
      cluster.row_min = rows;
      cluster.column_min = columns;
      visited[row][column] = 1'b1;
      pending.push_back(row * columns + column);
      while (pending.size() > 0) begin
        int place = pending.pop_front();
        int r = place / columns;
        int c = place % columns;
        longint unsigned energy = 64'(grid[r][c]);
        cluster.cells++;
        cluster.energy += energy;
        cluster.sum_x += energy * c;
        cluster.sum_y += energy * r;
        cluster.sum_xx += energy * c * c;
        cluster.sum_yy += energy * r * r;
        if (seed[r][c]) begin
          cluster.core += energy;
          cluster.has_seed = 1'b1;
        end
        if (energy > 64'(cluster.seed_max)) cluster.seed_max = int'(energy);
        if (r < cluster.row_min) cluster.row_min = r;
        if (r > cluster.row_max) cluster.row_max = r;
        if (c < cluster.column_min) cluster.column_min = c;
        if (c > cluster.column_max) cluster.column_max = c;
        for (int nr = r - 1; nr <= r + 1; nr++) begin
          for (int nc = c - 1; nc <= c + 1; nc++) begin
            if (nr >= 0 && nr < rows && nc >= 0 && nc < columns) begin
              if (member[nr][nc] && !visited[nr][nc]) begin
                visited[nr][nc] = 1'b1;
                pending.push_back(nr * columns + nc);
              end
            end
          end
        end
      end
      return cluster;
    endfunction

    function topo_sector_result run(topo_sector_config cfg, bit [2:0] sector);
      topo_sector_result result = new();
      int order [$];

      classify(cfg);

      // flood fill from each first cell in raster order
      for (int row = 0; row < rows; row++) begin
        for (int column = 0; column < columns; column++) begin
          if (member[row][column] && !visited[row][column]) begin
            topo_cluster_t cluster = fill(row, column);
            if (cluster.has_seed) result.records.push_back(cluster);
          end
        end
      end

      // resolve in sector order
      result.clusters = result.records.size();
      foreach (result.records[i]) begin
        topo_resolved_t resolved = topo_model_resolve(cfg, result.records[i]);
        result.resolved.push_back(resolved);
        result.all_energy.push_back(resolved.energy);
        if (resolved.overflow) result.overflow_clusters++;
      end
      result.cluster_ovf = result.overflow_clusters > 0;

      // stable order by descending E
      foreach (result.resolved[i]) begin
        int slot = order.size();
        while (slot > 0 && result.resolved[order[slot - 1]].energy < result.resolved[i].energy) slot--;
        order.insert(slot, i);
      end
      foreach (order[k]) begin
        bit [63:0] word = topo_model_candidate_word(result.resolved[order[k]], sector);
        result.all_candidates.push_back(word);
        if (k < MAX_CANDIDATES) result.candidates.push_back(word);
      end

      label_runs(result.label_positions);
      result.labels = result.label_positions.size();
      result.label_ovf = result.labels > MAX_LABELS;
      return result;
    endfunction
  endclass

  function automatic topo_sector_result topo_model_sector_event(topo_sector_config cfg, input topo_grid_t grid,
                                                               input bit [2:0] sector);
    topo_sector_model model = new();
    model.grid = grid;
    return model.run(cfg, sector);
  endfunction

  // top order: E descending, then sector, then the sector's own order
  function automatic int topo_model_frame(topo_sector_result results [8], output bit [63:0] slots [16]);
    int head [8];
    int count = 0;
    foreach (head[s]) head[s] = 0;
    foreach (slots[k]) slots[k] = '0;
    for (int k = 0; k < MAX_CANDIDATES; k++) begin
      int best = -1;
      for (int s = 0; s < 8; s++) begin
        if (results[s] != null && head[s] < results[s].candidates.size()) begin
          if (best < 0 || results[s].candidates[head[s]][63:47] > results[best].candidates[head[best]][63:47]) best = s;
        end
      end
      if (best < 0) break;
      slots[k] = results[best].candidates[head[best]];
      head[best]++;
      count++;
    end
    return count;
  endfunction

  function automatic bit [127:0] topo_model_link_word(bit data, bit [7:0] index, bit [9:0] event_id, input topo_grid_t grid,
                                                      input bit pkt_valid = 0, input bit pkt_write = 0,
                                                      input bit [3:0] pkt_dest = 0, input bit [6:0] pkt_addr = 0,
                                                      input bit [15:0] pkt_data = 0);
    bit [79:0] energy = '0;
    if (data) begin
      for (int k = 0; k < 8; k++) energy[10 * k +: 10] = grid[index[7:3]][8 * index[2:0] + k];
    end
    return {pkt_data, pkt_addr, pkt_dest, pkt_write, pkt_valid, event_id, index, data, energy};
  endfunction

  // configuration response payload
  function automatic bit [63:0] topo_model_response(bit [3:0] responder, bit write, bit error, bit [2:0] origin,
                                                    bit [6:0] addr, bit [15:0] data);
    return {responder, write, error, origin, addr, data, 32'd0};
  endfunction

endpackage
