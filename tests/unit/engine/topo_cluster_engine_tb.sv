// Unit testbench of the cluster engine: directed and random grids, checked
// against a flood fill of the same grid
`timescale 1ns/1ps

// grid of one event and its reference result
class event_grid;
  localparam int ROWS = 32;
  localparam int COLUMNS = 64;
  int          energy [ROWS][COLUMNS];
  bit          seed [ROWS][COLUMNS];
  logic [2:0]  sector_id;
  logic [15:0] tau_emin;
  logic [9:0]  tau_seed_min;
  logic [7:0]  tau_core_min;
  logic [6:0]  tau_width_max;
  logic [6:0]  tau_box_max;
  int          clusters;
  int          overflows;
  int          count_out;
  logic [63:0] word_out [16];

  function void clear_grid();
    for (int r = 0; r < ROWS; r++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        energy[r][c] = 0;
        seed[r][c] = 1'b0;
      end
    end
  endfunction

  function void put(int r, int c, int e, bit s);
    if (r >= 0 && r < ROWS && c >= 0 && c < COLUMNS) begin
      energy[r][c] = e;
      seed[r][c] = s && e != 0;
    end
  endfunction

  // reference: 8-connected components in raster order of their first cell
  function void model();
    int label [ROWS][COLUMNS];
    int stack_r [ROWS*COLUMNS];
    int stack_c [ROWS*COLUMNS];
    int count;
    longint unsigned cl_e [ROWS*COLUMNS];
    longint unsigned cl_n [ROWS*COLUMNS];
    longint unsigned cl_sx [ROWS*COLUMNS];
    longint unsigned cl_sy [ROWS*COLUMNS];
    longint unsigned cl_sxx [ROWS*COLUMNS];
    longint unsigned cl_syy [ROWS*COLUMNS];
    longint unsigned cl_core [ROWS*COLUMNS];
    int cl_seed [ROWS*COLUMNS];
    int rmin [ROWS*COLUMNS];
    int rmax [ROWS*COLUMNS];
    int cmin [ROWS*COLUMNS];
    int cmax [ROWS*COLUMNS];
    logic [63:0] words [$];
    int keys [$];
    count = 0;
    for (int r = 0; r < ROWS; r++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        label[r][c] = -1;
      end
    end
    for (int r0 = 0; r0 < ROWS; r0++) begin
      for (int c0 = 0; c0 < COLUMNS; c0++) begin
        if (energy[r0][c0] != 0 && label[r0][c0] < 0) begin
          int top;
          cl_e[count] = 0;
          cl_n[count] = 0;
          cl_sx[count] = 0;
          cl_sy[count] = 0;
          cl_sxx[count] = 0;
          cl_syy[count] = 0;
          cl_core[count] = 0;
          cl_seed[count] = 0;
          rmin[count] = 31;
          rmax[count] = 0;
          cmin[count] = 63;
          cmax[count] = 0;
          top = 0;
          stack_r[0] = r0;
          stack_c[0] = c0;
          label[r0][c0] = count;
          top = 1;
          while (top > 0) begin
            int r;
            int c;
            longint unsigned e;
            top = top - 1;
            r = stack_r[top];
            c = stack_c[top];
            e = energy[r][c];
            cl_e[count] += e;
            cl_n[count] += 1;
            cl_sx[count] += e * c;
            cl_sy[count] += e * r;
            cl_sxx[count] += e * c * c;
            cl_syy[count] += e * r * r;
            if (seed[r][c]) cl_core[count] += e;
            if (energy[r][c] > cl_seed[count]) cl_seed[count] = energy[r][c];
            if (r < rmin[count]) rmin[count] = r;
            if (r > rmax[count]) rmax[count] = r;
            if (c < cmin[count]) cmin[count] = c;
            if (c > cmax[count]) cmax[count] = c;
            for (int dr = -1; dr <= 1; dr++) begin
              for (int dc = -1; dc <= 1; dc++) begin
                int nr;
                int nc;
                nr = r + dr;
                nc = c + dc;
                if (nr >= 0 && nr < ROWS && nc >= 0 && nc < COLUMNS) begin
                  if (energy[nr][nc] != 0 && label[nr][nc] < 0) begin
                    label[nr][nc] = count;
                    stack_r[top] = nr;
                    stack_c[top] = nc;
                    top = top + 1;
                  end
                end
              end
            end
          end
          count = count + 1;
        end
      end
    end

    clusters = 0;
    overflows = 0;
    for (int k = 0; k < count; k++) begin
      longint unsigned e;
      longint unsigned rcp;
      longint unsigned core;
      longint unsigned mx;
      longint unsigned my;
      longint cx;
      longint cy;
      longint wx;
      longint wy;
      longint cf;
      bit ovf;
      bit tau;
      logic [63:0] word;
      int position;
      if (cl_core[k] == 0) continue;
      clusters += 1;
      ovf = cl_n[k] > 128;
      if (ovf) overflows += 1;
      e = (cl_e[k] > 131071) ? 131071 : cl_e[k];
      core = (cl_core[k] > 131071) ? 131071 : cl_core[k];
      rcp = (64'h1_0000_0000 + e - 1) / ((e == 0) ? 1 : e);
      mx = ((cl_sx[k] & 64'h7f_ffff) * rcp) >> 20;
      my = ((cl_sy[k] & 64'h3f_ffff) * rcp) >> 20;
      cx = mx >> 8;
      if (cx > 1023) cx = 1023;
      cy = my >> 8;
      if (cy > 511) cy = 511;
      cf = (core * rcp) >> 24;
      if (cf > 255) cf = 255;
      wx = longint'(((cl_sxx[k] & 64'h1fff_ffff) * rcp) >> 29) - longint'((mx * mx) >> 21);
      if (wx < 0) wx = 0;
      if (wx > 127) wx = 127;
      wy = longint'(((cl_syy[k] & 64'h7ff_ffff) * rcp) >> 29) - longint'((my * my) >> 21);
      if (wy < 0) wy = 0;
      if (wy > 127) wy = 127;
      tau = !ovf && e >= tau_emin && cl_seed[k] >= tau_seed_min && cf >= tau_core_min && wx <= tau_width_max && wy <= tau_width_max && (rmax[k] - rmin[k] + 1) <= tau_box_max && (cmax[k] - cmin[k] + 1) <= tau_box_max;
      word = {e[16:0], tau, ovf, sector_id, cx[9:0], cy[8:0], wx[6:0], wy[6:0], cf[7:0], 1'b0};
      // insert behind every entry of equal energy
      position = words.size();
      for (int i = 0; i < words.size(); i++) begin
        if (words[i][63:47] < e[16:0]) begin
          position = i;
          break;
        end
      end
      words.insert(position, word);
    end
    count_out = (words.size() > 16) ? 16 : words.size();
    for (int i = 0; i < count_out; i++) begin
      word_out[i] = words[i];
    end
  endfunction

  function void random_grid(int percent, int seed_percent);
    clear_grid();
    for (int r = 0; r < ROWS; r++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (($urandom % 100) < percent) begin
          put(r, c, 1 + $urandom % 1023, ($urandom % 100) < seed_percent);
        end
      end
    end
  endfunction

  function void blob_grid(int blobs);
    clear_grid();
    for (int b = 0; b < blobs; b++) begin
      int r0;
      int c0;
      int radius;
      r0 = $urandom % ROWS;
      c0 = $urandom % COLUMNS;
      radius = 1 + $urandom % 4;
      for (int r = r0 - radius; r <= r0 + radius; r++) begin
        for (int c = c0 - radius; c <= c0 + radius; c++) begin
          if ((r - r0) * (r - r0) + (c - c0) * (c - c0) <= radius * radius && ($urandom % 100) < 85) begin
            put(r, c, 1 + $urandom % 300, ($urandom % 100) < 30);
          end
        end
      end
    end
  endfunction

  function void single_cells();
    clear_grid();
    for (int k = 0; k < 60; k++) begin
      put(($urandom % 16) * 2, ($urandom % 32) * 2, 1 + $urandom % 1023, 1'b1);
    end
  endfunction

  // isolated cells on even rows and columns, about one label each
  function void scattered(int cells);
    clear_grid();
    for (int k = 0; k < cells; k++) begin
      put(($urandom % 16) * 2, ($urandom % 32) * 2, 1 + $urandom % 1023, ($urandom % 100) < 80);
    end
  endfunction

  function void u_shapes();
    clear_grid();
    for (int u = 0; u < 6; u++) begin
      int c0;
      int r0;
      c0 = 2 + u * 10;
      r0 = (u % 2) * 10;
      for (int r = r0; r < r0 + 12; r++) begin
        put(r, c0, 100 + r, 1'b1);
        put(r, c0 + 6, 50 + u, 1'b0);
      end
      for (int c = c0; c <= c0 + 6; c++) begin
        put(r0 + 12, c, 70, u == 3);
      end
    end
  endfunction

  function void spiral();
    int r0;
    int r1;
    int c0;
    int c1;
    clear_grid();
    r0 = 0;
    r1 = 31;
    c0 = 0;
    c1 = 63;
    while (r0 <= r1 && c0 <= c1) begin
      for (int c = c0; c <= c1; c++) put(r0, c, 7, 1'b1);
      for (int r = r0; r <= r1; r++) put(r, c1, 9, 1'b0);
      for (int c = c0; c <= c1; c++) put(r1, c, 11, 1'b0);
      for (int r = r0 + 2; r <= r1; r++) put(r, c0, 13, 1'b0);
      put(r0 + 2, c0 + 1, 5, 1'b0);
      r0 += 2;
      r1 -= 2;
      c0 += 2;
      c1 -= 2;
      if (r0 <= r1) put(r0 - 2 + 2, c0 - 1, 5, 1'b0);
    end
  endfunction

  function void comb(int teeth_gap);
    clear_grid();
    for (int c = 0; c < COLUMNS; c += teeth_gap) begin
      for (int r = 0; r < 31; r++) put(r, c, 20 + c, r == 5);
    end
    for (int c = 0; c < COLUMNS; c++) put(31, c, 3, 1'b0);
  endfunction

  function void bars_twelve();
    clear_grid();
    for (int b = 0; b < 12; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        put(r, b * 5, 40, 1'b1);
        put(r, b * 5 + 1, 41, 1'b0);
      end
    end
  endfunction

  function void stripes();
    clear_grid();
    for (int c = 0; c < COLUMNS; c += 2) begin
      for (int r = 0; r < ROWS; r++) put(r, c, 1 + (r * 7 + c) % 200, r == 3);
    end
  endfunction

  function void checkerboard();
    clear_grid();
    for (int r = 0; r < ROWS; r++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        if ((r + c) % 2 == 0) put(r, c, 1 + (r + c) % 50, 1'b1);
      end
    end
  endfunction

  function void block_full();
    clear_grid();
    for (int r = 16; r < 32; r++) begin
      for (int c = 48; c < 64; c++) put(r, c, 1023, 1'b1);
    end
    put(2, 2, 500, 1'b1);
  endfunction

  // labels 0x02 and 0x42 (allocation 4 and 5) are linked in one event and
  // stay apart two events later on the same tables
  function void label_pair(bit joined);
    clear_grid();
    for (int k = 0; k < 4; k++) put(0, 4 * k, 30, 1'b1);
    put(2, 20, 60, 1'b1);
    put(2, 30, 61, 1'b1);
    if (joined) begin
      for (int c = 20; c <= 30; c++) put(4, c, 62, 1'b0);
      put(3, 20, 63, 1'b0);
      put(3, 30, 64, 1'b0);
    end
  endfunction

  // one seed cell in row 0 and one cell in the last row
  function void first_and_last(int c0, int e0, int c1, int e1, bit s1);
    clear_grid();
    put(0, c0, e0, 1'b1);
    put(31, c1, e1, s1);
  endfunction

  // showers with a falling profile over lone members without a seed
  function void showers(int count, int lone_percent);
    clear_grid();
    for (int r = 0; r < ROWS; r++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (($urandom % 100) < lone_percent) put(r, c, 4 + $urandom % 12, 1'b0);
      end
    end
    for (int k = 0; k < count; k++) begin
      int r0;
      int c0;
      int peak;
      int radius;
      r0 = $urandom % ROWS;
      c0 = $urandom % COLUMNS;
      peak = 20 + $urandom % 880;
      radius = $urandom % 3;
      for (int dr = -radius; dr <= radius; dr++) begin
        for (int dc = -radius; dc <= radius; dc++) begin
          int e;
          e = (peak >> (2 * ((dr < 0 ? -dr : dr) + (dc < 0 ? -dc : dc)))) + $urandom % 4;
          if (e >= 4 && r0 + dr >= 0 && r0 + dr < ROWS && c0 + dc >= 0 && c0 + dc < COLUMNS && e > energy[r0+dr][c0+dc]) begin
            put(r0 + dr, c0 + dc, (e > 1023) ? 1023 : e, e >= 16);
          end
        end
      end
    end
  endfunction

endclass

module topo_cluster_engine_tb;

  localparam int ROWS = 32;
  localparam int COLUMNS = 64;
  localparam int SLOTS = 64;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [2:0]  sector_id = 3'd5;
  logic [15:0] tau_emin = 16'd64;
  logic [9:0]  tau_seed_min = 10'd16;
  logic [7:0]  tau_core_min = 8'd128;
  logic [6:0]  tau_width_max = 7'd16;
  logic [6:0]  tau_box_max = 7'd8;
  logic        cell_valid = 1'b0;
  logic        cell_ready;
  logic [7:0]  cell_index = '0;
  logic [9:0]  cell_event_id = '0;
  logic [79:0] cell_energy = '0;
  logic [7:0]  cell_member = '0;
  logic [7:0]  cell_seed = '0;
  logic        event_abort = 1'b0;
  logic        abort_by_reset = 1'b0;
  logic        result_valid;
  logic        result_ready = 1'b1;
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
    .event_abort(event_abort),
    .abort_by_reset(abort_by_reset),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_kind(result_kind),
    .result_parity(result_parity),
    .result_data(result_data),
    .busy(busy)
  );

  event_grid   grid;

  // expected results, by event slot
  int          expect_id [SLOTS];
  string       expect_name [SLOTS];
  bit          expect_aborted [SLOTS];
  bit          expect_by_reset [SLOTS];
  bit          expect_no_drop [SLOTS];
  int          expect_clusters [SLOTS];
  int          expect_overflows [SLOTS];
  int          expect_count [SLOTS];
  logic [63:0] expect_word [SLOTS][16];
  int          sent_events = 0;
  int          checked_events = 0;
  int          dropped_events = 0;
  int          errors = 0;
  int          largest_cycles = 0;
  int          next_id = 0;

  // send one event, back to back or with idle cycles
  // cell_ready as the clock edge sees it
  bit          ready_before_edge;

  always @(negedge clk) ready_before_edge = cell_ready;

  // events start no faster than the link delivers them (360 cycles)
  longint      last_start = -1000;
  longint      cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Inputs change a little after the clock edge. Verilator can otherwise
  // let the next word reach the engine in the same edge that took this one.
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  task automatic send_event(string name, bit no_drop, int gap_percent, int abort_at, bit back_to_back = 1'b0);
    int slot;
    int id;
    while (!back_to_back && cycle < last_start + 360) step();
    last_start = cycle;
    slot = sent_events % SLOTS;
    id = next_id;
    next_id = (next_id + 1) % 1024;
    expect_id[slot] = id;
    expect_name[slot] = name;
    expect_no_drop[slot] = no_drop;
    expect_aborted[slot] = abort_at >= 0;
    expect_by_reset[slot] = 1'b0;
    grid.model();
    expect_clusters[slot] = grid.clusters;
    expect_overflows[slot] = grid.overflows;
    expect_count[slot] = grid.count_out;
    for (int i = 0; i < 16; i++) expect_word[slot][i] = grid.word_out[i];
    sent_events += 1;
    for (int w = 0; w < 256; w++) begin
      int r;
      int g;
      if (w == abort_at) begin
        cell_valid <= 1'b0;
        event_abort <= 1'b1;
        abort_by_reset <= w[0];
        expect_by_reset[slot] = w[0];
        step();
        event_abort <= 1'b0;
        return;
      end
      while (gap_percent > 0 && ($urandom % 100) < gap_percent) begin
        cell_valid <= 1'b0;
        step();
      end
      r = w / 8;
      g = w % 8;
      cell_valid <= 1'b1;
      cell_index <= 8'(w);
      cell_event_id <= 10'(id);
      for (int k = 0; k < 8; k++) begin
        cell_energy[10*k +: 10] <= 10'(grid.energy[r][8*g+k]);
        cell_member[k] <= grid.energy[r][8*g+k] != 0;
        cell_seed[k] <= grid.seed[r][8*g+k];
      end
      do begin
        step();
      end while (!ready_before_edge);
    end
    cell_valid <= 1'b0;
  endtask

  // result monitor
  int          read_slot = 0;
  int          word_number = 0;
  bit          skip_candidates = 1'b0;

  always @(posedge clk) begin
    if (!rst && result_valid && result_ready) begin
      int slot;
      slot = read_slot % SLOTS;
      if (read_slot >= sent_events) begin
        $display("BENCH FAIL unexpected result word %h", result_data);
        errors += 1;
      end else if (result_kind == 2'd1) begin
        int cycles;
        bit dropped;
        cycles = result_data[34:25];
        if (cycles > largest_cycles && !expect_aborted[slot]) largest_cycles = cycles;
        dropped = result_data[50] || result_data[49];
        skip_candidates = dropped;
        if (dropped) dropped_events += 1;
        if (result_data[63:54] != 10'(expect_id[slot]) || result_parity != expect_id[slot] % 2) begin
          $display("BENCH FAIL %s: status event id %0d, expected %0d", expect_name[slot], result_data[63:54], expect_id[slot]);
          errors += 1;
        end
        if (expect_aborted[slot]) begin
          if (result_data[48] != !expect_by_reset[slot] || result_data[52] != expect_by_reset[slot] || result_data[47:35] != 0) begin
            $display("BENCH FAIL %s: aborted event status %h", expect_name[slot], result_data);
            errors += 1;
          end
        end else if (dropped) begin
          if (expect_no_drop[slot]) begin
            $display("BENCH FAIL %s: drops in an event that must have none (status %h, %0d dropped)", expect_name[slot], result_data, result_data[24:17]);
            errors += 1;
          end
        end else begin
          if (result_data[47:40] != 8'(expect_clusters[slot]) || result_data[39:35] != 5'(expect_count[slot])
              || result_data[51] != (expect_overflows[slot] != 0) || result_data[16:9] != 8'(expect_overflows[slot])
              || result_data[48] || result_data[52] || result_data[24:17] != 0) begin
            $display("BENCH FAIL %s: status %h, expected %0d clusters, %0d candidates, %0d overflowed", expect_name[slot], result_data,
                     expect_clusters[slot], expect_count[slot], expect_overflows[slot]);
            errors += 1;
          end
        end
        word_number = 0;
      end else if (result_kind == 2'd0) begin
        if (!skip_candidates) begin
          logic [63:0] mask;
          logic [63:0] wanted;
          wanted = expect_word[slot][word_number % 16];
          // fields of an overflowed cluster other than E are unspecified
          mask = wanted[45] ? 64'hffff_e000_0000_0000 : 64'hffff_ffff_ffff_ffff;
          if (word_number >= expect_count[slot] || ((result_data ^ wanted) & mask) != 0) begin
            $display("BENCH FAIL %s: candidate %0d is %h, expected %h", expect_name[slot], word_number, result_data, wanted);
            errors += 1;
          end
        end
        word_number += 1;
      end else if (result_kind == 2'd3) begin
        if (result_data != {10'(expect_id[slot]), 54'd0}) begin
          $display("BENCH FAIL %s: end word %h", expect_name[slot], result_data);
          errors += 1;
        end
        checked_events += 1;
        read_slot += 1;
      end else begin
        $display("BENCH FAIL response kind from the engine");
        errors += 1;
      end
    end
  end

  // result port: always ready, ready three cycles in four, or held off
  int          ready_mode = 0;

  always @(posedge clk) begin
    case (ready_mode)
      0: result_ready <= 1'b1;
      1: result_ready <= ($urandom % 4) != 0;
      default: result_ready <= 1'b0;
    endcase
  end

  task automatic idle(int cycles);
    repeat (cycles) step();
  endtask

  // a blocked input must end the run too
  localparam int DIRECTED = 47;

  initial begin
    int events;
    if (!$value$plusargs("events=%d", events)) events = 40;
    repeat ((DIRECTED + events) * 2000) @(posedge clk);
    $display("BENCH FAIL watchdog: %0d of %0d events sent, %0d checked", sent_events, DIRECTED + events, checked_events);
    $finish;
  end

  initial begin
    int events;
    int seed_value;
    grid = new();
    grid.sector_id = sector_id;
    grid.tau_emin = tau_emin;
    grid.tau_seed_min = tau_seed_min;
    grid.tau_core_min = tau_core_min;
    grid.tau_width_max = tau_width_max;
    grid.tau_box_max = tau_box_max;
    if (!$value$plusargs("events=%d", events)) events = 40;
    if ($value$plusargs("seed=%d", seed_value)) void'($urandom(seed_value));
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (3) step();

    for (int t = 0; t < DIRECTED + events; t++) begin
      string name;
      bit no_drop;
      int gap;
      int abort_at;
      int next_after;
      bit at_once;
      no_drop = 1'b1;
      at_once = t == 17 || t == 18;
      gap = 0;
      abort_at = -1;
      next_after = 1;
      case (t)
        0: begin grid.single_cells(); name = "single cells"; end
        1: begin grid.u_shapes(); name = "u shapes"; end
        2: begin grid.spiral(); name = "spiral"; end
        3: begin grid.comb(4); name = "comb of 16 teeth"; end
        4: begin grid.comb(2); name = "comb of 32 teeth"; no_drop = 1'b0; end
        5: begin grid.block_full(); name = "16x16 block of 1023"; end
        6: begin grid.bars_twelve(); name = "twelve 2-cell bars"; end
        7: begin grid.stripes(); name = "32 one-cell stripes"; end
        8: begin grid.checkerboard(); name = "checkerboard"; no_drop = 1'b0; end
        9: begin grid.label_pair(1'b1); name = "labels 0x02/0x42 joined"; end
        10: begin grid.label_pair(1'b0); name = "labels 0x02/0x42 other parity"; end
        11: begin grid.label_pair(1'b0); name = "labels 0x02/0x42 apart"; end
        12: begin grid.blob_grid(6); name = "aborted"; no_drop = 1'b0; abort_at = 100; end
        13: begin grid.blob_grid(6); name = "after abort"; end
        14: begin grid.blob_grid(8); name = "aborted by reset"; no_drop = 1'b0; gap = 10; abort_at = 37; end
        15: begin grid.bars_twelve(); name = "twelve 2-cell bars again"; end
        // an event completes, the next one opens at once and is aborted
        // soon after, and the one after that has the aborted one's parity
        16: begin grid.scattered(120); name = "many roots before a quick abort"; end
        17: begin grid.random_grid(50, 30); name = "opened at once and aborted"; no_drop = 1'b0; gap = 30; abort_at = 20; next_after = 2; end
        18: begin grid.random_grid(50, 30); name = "after the quick abort"; no_drop = 1'b0; gap = 30; end
        19: begin grid.blob_grid(6); name = "blobs after the quick abort"; end
        // results held off for two events, so that openings wait
        20: begin grid.blob_grid(10); name = "results held off"; end
        21: begin grid.blob_grid(10); name = "results still held off"; end
        22: begin grid.blob_grid(10); name = "opened once results leave"; end
        // a label opened in the last chunk or two of the event
        23: begin grid.first_and_last(28, 627, 56, 4, 1'b0); name = "lone member at (31,56)"; end
        24: begin grid.first_and_last(28, 627, 60, 50, 1'b1); name = "seed at (31,60)"; end
        25: begin grid.first_and_last(44, 101, 50, 111, 1'b1); name = "seed at (31,50)"; end
        26: begin grid.first_and_last(28, 627, 63, 50, 1'b1); name = "seed at (31,63)"; end
        27: begin grid.first_and_last(28, 627, 42, 50, 1'b1); name = "seed at (31,42)"; end
        28: begin grid.first_and_last(28, 627, 57, 50, 1'b1); name = "seed at (31,57), next at once"; end
        29: begin grid.first_and_last(3, 200, 52, 90, 1'b1); name = "seed at (31,52), next at once"; at_once = 1'b1; end
        30: begin grid.first_and_last(9, 300, 61, 70, 1'b1); name = "seed at (31,61) at once"; at_once = 1'b1; end
        // last-row flushes overlap the next event
        31: begin grid.stripes(); name = "32 one-cell stripes before a dense event"; end
        32: begin grid.random_grid(25, 30); name = "random 25% at once after stripes"; no_drop = 1'b0; at_once = 1'b1; gap = 29; end
        33: begin grid.stripes(); name = "32 one-cell stripes before stripes"; end
        34: begin grid.stripes(); name = "32 one-cell stripes at once"; at_once = 1'b1; gap = 29; end
        35: begin grid.checkerboard(); name = "checkerboard at once after stripes"; no_drop = 1'b0; at_once = 1'b1; gap = 29; end
        36: begin grid.bars_twelve(); name = "twelve 2-cell bars after a checkerboard"; end
        // sustained sparse events back to back, at the link rate and faster
        37, 38, 39, 40, 41, 42, 43, 44, 45, 46: begin
          grid.showers(6 + $urandom % 19, 2 + $urandom % 4);
          name = $sformatf("showers at once %0d", t);
          at_once = 1'b1;
          gap = (t % 2 == 0) ? 29 : 0;
        end
        default: begin
          no_drop = 1'b0;
          case (t % 4)
            0: begin grid.blob_grid(4 + $urandom % 10); name = "random blobs"; end
            1: begin grid.random_grid(10, 30); name = "random 10%"; end
            2: begin grid.random_grid(25, 30); name = "random 25%"; gap = (t % 8 == 2) ? 20 : 0; end
            default: begin grid.blob_grid(12); name = "blobs with gaps"; gap = 15; end
          endcase
        end
      endcase
      if (t == 20) begin
        ready_mode = 2;
        fork
          begin
            idle(1200);
            ready_mode = 1;
          end
        join_none
      end
      send_event(name, no_drop, gap, abort_at, at_once);
      // an event that never opens skips one id, so the next keeps the parity
      next_id = (next_id + next_after - 1) % 1024;
    end

    fork
      begin
        while (checked_events < sent_events) @(posedge clk);
      end
      begin
        repeat (20000) @(posedge clk);
        $display("BENCH FAIL watchdog: %0d of %0d events checked", checked_events, sent_events);
        errors += 1;
      end
    join_any
    idle(10);
    $display("events %0d checked %0d with drops %0d", sent_events, checked_events, dropped_events);
    $display("FIGURE event_cycles %0d", largest_cycles);
    if (errors == 0 && checked_events == sent_events) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
