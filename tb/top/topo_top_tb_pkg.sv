// Event patterns and frame expectations for the top-level testbench
package topo_top_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import topo_model_pkg::*;

  // per-sector header flag bits
  localparam int FLAG_FIFO_OVF = 0;
  localparam int FLAG_LABEL_OVF = 1;
  localparam int FLAG_RUN_DROP = 2;
  localparam int FLAG_CLUSTER_OVF = 3;
  localparam int FLAG_RESET_DISCARD = 4;
  localparam int FLAG_NO_STATUS = 5;

  // output kinds
  localparam bit [1:0] OUT_HEADER = 2'd0;
  localparam bit [1:0] OUT_CANDIDATE = 2'd1;
  localparam bit [1:0] OUT_EMPTY = 2'd2;
  localparam bit [1:0] OUT_RESPONSE = 2'd3;

  // top registers
  localparam bit [6:0] TOP_ID = 7'h00;
  localparam bit [6:0] TOP_GAP_CYCLES = 7'h01;
  localparam bit [6:0] TOP_FRAMES = 7'h02;
  localparam bit [6:0] TOP_LATE_FRAMES = 7'h03;

  // xorshift generator, so that a seed gives the same run in every simulator
  class topo_top_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'd1;
      repeat (8) void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    // uniform in low..high, both included
    function int range(int low, int high);
      bit [63:0] span = 64'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // one event on all eight links, with what its frame may show
  class topo_top_event;
    bit [9:0]          event_id;
    topo_grid_t        grid [8];
    topo_sector_result result [8];

    // word index left out on a link (-1: none), which aborts that sector's event
    int                drop_index [8];

    // word index from which a link sends another EVENT_ID (-1: none)
    int                id_change [8];

    // words a link sends of this event, from word 0
    int                length [8];

    // links that cut the event short, which their sectors must discard with FIFO_OVF
    bit [7:0]          cut = '0;

    // links that carry idle words in place of this event
    bit [7:0]          silent = '0;

    bit                frame_required = 1'b1;
    bit                frame_forbidden = 1'b0;
    bit                late_allowed = 1'b0;
    bit [5:0]          flags_allowed = '0;
    bit                link_discard = 1'b0;
    int                min_candidates = 0;
    int                first_sector = -1;

    // a cut event whose status a sector may replace with a newer one's
    bit                status_optional = 1'b0;

    function new();
      foreach (drop_index[k]) drop_index[k] = -1;
      foreach (id_change[k]) id_change[k] = -1;
      foreach (length[k]) length[k] = 256;
    endfunction

    // results under the given sector settings
    function void resolve(topo_sector_config settings [8]);
      for (int s = 0; s < 8; s++) result[s] = resolve_sector(settings[s], s);
    endfunction

    function topo_sector_result resolve_sector(topo_sector_config settings, int sector);
      topo_grid_t copy = grid[sector];
      return topo_model_sector_event(settings, copy, 3'(sector));
    endfunction

    // link words of one sector, without the left-out word
    function void words(int sector, ref bit [127:0] list [$]);
      topo_grid_t copy = grid[sector];
      list.delete();
      for (int index = 0; index < length[sector]; index++) begin
        if (silent[sector]) list.push_back(128'd0);
        else if (id_change[sector] >= 0 && index >= id_change[sector]) list.push_back(topo_model_link_word(1'b1, 8'(index), event_id + 10'd37, copy));
        else if (index != drop_index[sector]) list.push_back(topo_model_link_word(1'b1, 8'(index), event_id, copy));
      end
    endfunction

    // occupancy of one sector, for messages
    function string density(int sector, topo_sector_config settings);
      topo_sector_model model = new();
      int members = 0;
      int widest = 0;
      int total = 0;
      model.grid = grid[sector];
      model.classify(settings);
      for (int row = 0; row < ROWS; row++) begin
        int runs = 0;
        for (int column = 0; column < COLUMNS; column++) begin
          if (model.member[row][column]) begin
            members++;
            if (column == 0 || !model.member[row][column - 1]) runs++;
          end
        end
        total += runs;
        if (runs > widest) widest = runs;
      end
      return $sformatf("%0d member cells, %0d runs, at most %0d in a row, %0d labels, %0d clusters",
                       members, total, widest, result[sector].labels, result[sector].clusters);
    endfunction
  endclass

  // Grid patterns. They are class methods, so that each is built once
  // however often the testbench calls it.
  class topo_top_patterns;
    topo_top_random random;

    function new(topo_top_random source);
      random = source;
    endfunction

    function void clear(ref topo_grid_t grid);
      foreach (grid[row, column]) grid[row][column] = '0;
    endfunction

    function void add(ref topo_grid_t grid, input int row, int column, int energy);
      int sum;
      if (row < 0 || row >= ROWS || column < 0 || column >= COLUMNS) return;
      sum = int'(grid[row][column]) + energy;
      grid[row][column] = 10'((sum > 1023) ? 1023 : sum);
    endfunction

    // narrow shower: a seed and some of its eight neighbors
    function void tau(ref topo_grid_t grid, input int row, int column, int seed_energy);
      add(grid, row, column, seed_energy);
      for (int dr = -1; dr <= 1; dr++) begin
        for (int dc = -1; dc <= 1; dc++) begin
          if ((dr != 0 || dc != 0) && random.chance(55)) begin
            add(grid, row + dr, column + dc, seed_energy * random.range(8, 45) / 100 + 1);
          end
        end
      end
    endfunction

    // wide shower: a random walk of low cells around a modest core
    function void jet(ref topo_grid_t grid, input int row, int column, int cells);
      int r = row;
      int c = column;
      add(grid, r, c, random.range(40, 220));
      for (int k = 1; k < cells; k++) begin
        r += random.range(-1, 1);
        c += random.range(-1, 1);
        if (r < 0) r = 0;
        if (r >= ROWS) r = ROWS - 1;
        if (c < 0) c = 0;
        if (c >= COLUMNS) c = COLUMNS - 1;
        add(grid, r, c, random.range(5, 70));
      end
    endfunction

    // isolated low cells, mostly below the neighbor threshold
    function void noise(ref topo_grid_t grid, input int per_mille, int max_energy);
      for (int row = 0; row < ROWS; row++) begin
        for (int column = 0; column < COLUMNS; column++) begin
          if (grid[row][column] == 0 && random.range(0, 999) < per_mille) begin
            grid[row][column] = 10'(random.range(1, max_energy));
          end
        end
      end
    endfunction

    // a few narrow and wide showers over light noise, as in a filled crossing
    function void physics(ref topo_grid_t grid, input int showers, bit allow_huge);
      clear(grid);
      for (int k = 0; k < showers; k++) begin
        int row = random.range(0, ROWS - 1);
        int column = random.range(0, COLUMNS - 1);
        int kind = random.range(0, 9);
        if (kind < 6) tau(grid, row, column, random.range(60, 700));
        else if (kind < 9 || !allow_huge) jet(grid, row, column, random.range(8, 40));
        else jet(grid, row, column, random.range(150, 260));
      end
      noise(grid, 20, 5);
    endfunction

    // compact showers on a spaced lattice, so that each one is its own cluster
    function void crowded(ref topo_grid_t grid, input int showers, int hot_energy);
      bit used [8][13];
      clear(grid);
      foreach (used[i, j]) used[i][j] = 1'b0;
      for (int k = 0; k < showers; k++) begin
        int i;
        int j;
        do begin
          i = random.range(0, 7);
          j = random.range(0, 12);
        end while (used[i][j]);
        used[i][j] = 1'b1;
        if (k == 0 && hot_energy > 0) begin
          add(grid, 4 * i + 1, 5 * j + 1, hot_energy);
          add(grid, 4 * i + 1, 5 * j + 2, hot_energy / 2);
          add(grid, 4 * i + 2, 5 * j + 1, hot_energy / 2);
        end else begin
          add(grid, 4 * i + 1, 5 * j + 1, random.range(100, 500));
          add(grid, 4 * i + 1, 5 * j + 2, random.range(10, 90));
          add(grid, 4 * i + 2, 5 * j + 2, random.range(10, 90));
        end
      end
    endfunction

    // One shape in the 7 x 15 corner of a tile, so that shapes in
    // neighboring tiles never touch. Every shape joins runs that started
    // apart, some after a branch of the loser has already ended.
    function void shape(ref topo_grid_t grid, input int top, int left);
      int kind = random.range(0, 4);
      int height = random.range(3, 7);
      case (kind)
        // U: two arms and a bar along the bottom row
        0: begin
          int first = left + random.range(0, 4);
          int second = first + random.range(2, 14 - (first - left));
          int start = top + random.range(0, height - 2);
          for (int row = top; row < top + height; row++) begin
            add(grid, row, second, random.range(5, 300));
            if (row >= start) add(grid, row, first, random.range(5, 300));
          end
          for (int column = first + 1; column < second; column++) add(grid, top + height - 1, column, random.range(5, 300));
        end
        // V: two diagonals that meet
        1: begin
          int half = random.range(2, 7);
          int first = left + random.range(0, 14 - 2 * half);
          for (int k = 0; k <= half; k++) begin
            add(grid, top + k, first + k, random.range(5, 300));
            add(grid, top + k, first + 2 * half - k, random.range(5, 300));
          end
        end
        // comb: teeth four columns apart, some forked at the top, joined by a bar
        2: begin
          int teeth = random.range(2, 4);
          int bottom = top + 6;
          for (int j = 0; j < teeth; j++) begin
            int column = left + 4 * j;
            int start = top + random.range(0, 3);
            if (random.chance(60) && column + 2 < left + 15) begin
              add(grid, start, column + 1, random.range(5, 300));
              add(grid, start, column + 2, random.range(5, 300));
              add(grid, start + 1, column + 2, random.range(5, 300));
            end
            for (int row = start; row <= bottom; row++) add(grid, row, column, random.range(5, 300));
          end
          for (int column = left + 1; column < left + 4 * (teeth - 1); column++) add(grid, bottom, column, random.range(5, 300));
        end
        // U whose younger arm widens and goes on below the bar as a second run
        3: begin
          int first = left + random.range(0, 3);
          int second = first + random.range(2, 5);
          int meet = top + random.range(3, 5);
          for (int row = top + 1; row <= meet; row++) add(grid, row, first, random.range(5, 300));
          for (int row = top + 2; row < meet; row++) add(grid, row, second, random.range(5, 300));
          for (int column = second + 1; column <= second + 4; column++) add(grid, meet - 1, column, random.range(5, 300));
          for (int column = first + 1; column <= second + 1; column++) add(grid, meet, column, random.range(5, 300));
          for (int column = second + 3; column <= second + 4; column++) add(grid, meet, column, random.range(5, 300));
          for (int row = meet + 1; row <= top + 6; row++) begin
            add(grid, row, first, random.range(5, 300));
            add(grid, row, second + 4, random.range(5, 300));
          end
        end
        // maze: lattice points with random links to the right and down
        default: begin
          for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 8; j++) begin
              if (random.chance(75)) begin
                add(grid, top + 2 * i, left + 2 * j, random.range(5, 300));
                if (j < 7 && random.chance(45)) add(grid, top + 2 * i, left + 2 * j + 1, random.range(5, 300));
                if (i < 3 && random.chance(45)) add(grid, top + 2 * i + 1, left + 2 * j, random.range(5, 300));
              end
            end
          end
        end
      endcase
    endfunction

    // shapes in a random share of the sixteen 8 x 16 tiles
    function void shapes(ref topo_grid_t grid, input int percent);
      clear(grid);
      for (int tile_row = 0; tile_row < 4; tile_row++) begin
        for (int tile_column = 0; tile_column < 4; tile_column++) begin
          if (random.chance(percent)) shape(grid, 8 * tile_row, 16 * tile_column);
        end
      end
    endfunction

    // A bar from left to right with an arm down each end, and between the
    // arms a younger shape that forks into two legs. One leg ends, which
    // stores the younger label's record in the tables, and the other goes on
    // until a run from the left arm joins it, seven rows below the bar. The
    // right arm holds the older label at another column pair of the row
    // above the join.
    function void bridge(ref topo_grid_t grid, input int top, int left, int middle, int right, bit keep_right);
      int kept = keep_right ? middle + 1 : middle - 1;
      for (int column = left; column <= right; column++) add(grid, top, column, random.range(5, 300));
      for (int row = top + 1; row <= top + 5; row++) begin
        add(grid, row, left, random.range(5, 300));
        add(grid, row, right, random.range(5, 300));
      end
      add(grid, top + 2, middle, random.range(5, 300));
      for (int row = top + 3; row <= top + 4; row++) begin
        add(grid, row, middle - 1, random.range(5, 300));
        add(grid, row, middle + 1, random.range(5, 300));
      end
      add(grid, top + 5, kept, random.range(5, 300));
      for (int column = left; column <= kept; column++) add(grid, top + 6, column, random.range(5, 300));
    endfunction

    // Four pairs of arms joined by a bar, in rows 0 to 11 and again in rows
    // 16 to 27. The younger arm forks at its top and the short branch ends,
    // so each join folds a stored record into the older root. A lone cell
    // ahead of the second band moves the losers to the other bank.
    function void flushed_arms(ref topo_grid_t grid);
      clear(grid);
      add(grid, 16, 0, 33);
      for (int top = 0; top <= 16; top += 16) begin
        for (int arm = 0; arm < 4; arm++) begin
          int left = 2 + 16 * arm;
          int right = left + 5;
          for (int row = top; row <= top + 10; row++) add(grid, row, left, 30 + arm);
          for (int column = right; column <= right + 4; column++) add(grid, top, column, 40 + 2 * arm);
          for (int row = top + 1; row <= top + 10; row++) add(grid, row, right, 21 + arm);
          for (int row = top + 1; row <= top + 2; row++) add(grid, row, right + 4, 50 + arm);
          for (int column = left; column <= right; column++) add(grid, top + 11, column, 25);
        end
      end
    endfunction

    // Eight bridges in four bands of eight rows, the first of a band in
    // chunks 0 to 3 and the second further east. Offsets are from the first
    // column of the chunk, and put the join at each column pair of the chunk
    // with an arm at each pair that differs from it in one index bit.
    function void bridges(ref topo_grid_t grid);
      int left [8] = '{-4, 2, -3, 4, 0, 0, 0, 0};
      int middle [8] = '{-1, 7, 0, 7, 3, 3, 3, 3};
      int right [8] = '{2, 10, 4, 10, 6, 6, 6, 6};
      bit keep_right [8] = '{1, 0, 1, 0, 0, 1, 1, 0};
      clear(grid);
      for (int k = 0; k < 8; k++) begin
        int low = (k % 2 == 0) ? 0 : 4;
        int high = (k % 2 == 0) ? 3 : 7;
        int start;
        if (left[k] < 0) low = 1;
        if (right[k] > 7) high = 6;
        if (k % 2 == 1 && k >= 4) low = 5;
        start = 8 * random.range(low, high);
        bridge(grid, 8 * (k / 2), start + left[k], start + middle[k], start + right[k], keep_right[k]);
      end
    endfunction

    // Rows 22 to 29 of a light pattern of 37 cells in ten clusters (# is
    // 200, o is 10). Its rows end at most six chains and make at most four
    // unions.
    function void light(ref topo_grid_t grid);
      string rows [8] = '{
        "...............#.o...##.........................................",
        "................#...#.#.........#...............................",
        "....................#.o.........................................",
        "..............#...#.#.#.o.......#...............................",
        "................#...#.#.#.......................................",
        "..............o.#.#.o.#.#.......................................",
        "................................#.o.#.#.###.....................",
        ".................................o.o.#.#........................"};
      clear(grid);
      foreach (rows[r]) begin
        for (int column = 0; column < COLUMNS; column++) begin
          if (rows[r][column] == "#") add(grid, 22 + r, column, 200);
          else if (rows[r][column] == "o") add(grid, 22 + r, column, 10);
        end
      end
    endfunction

    // Rows 3 to 11 of a light pattern of 63 member cells (# is 200, o is 10,
    // and the comma is 1, below the neighbor threshold)
    function void light_upper(ref topo_grid_t grid);
      string rows [9] = '{
        ".........................#####o,##..............................",
        ".........................#.#.#.#.#..............................",
        ".................#....#..#.o.#.#.#..............................",
        ".................#....#..#.#.#.o.#..............................",
        "...........#.....o....o..#.#.o.#.#..............................",
        ".................o....#..#.#.o.#.#..............................",
        ".................#....o..#.o.#.#.#..............................",
        ".........#..#..#.o##oo#.........................................",
        ".........o..#..##.#............................................."};
      clear(grid);
      foreach (rows[r]) begin
        for (int column = 0; column < COLUMNS; column++) begin
          if (rows[r][column] == "#") add(grid, 3 + r, column, 200);
          else if (rows[r][column] == "o") add(grid, 3 + r, column, 10);
          else if (rows[r][column] == ",") add(grid, 3 + r, column, 1);
        end
      end
    endfunction

    // Single-cell roots on a checkered lattice (four columns apart, odd rows
    // shifted by two), so no two roots touch. Energies come from a narrow range
    // to give many equal keys within and across sectors.
    function void roots(ref topo_grid_t grid, input int count, int hot_energy);
      int places [$];
      clear(grid);
      for (int row = 0; row < ROWS; row++) begin
        for (int j = 0; j < 16; j++) places.push_back(row * COLUMNS + 4 * j + 2 * (row % 2));
      end
      for (int k = 0; k < count; k++) begin
        int pick = random.range(0, places.size() - 1);
        int place = places[pick];
        places.delete(pick);
        grid[place / COLUMNS][place % COLUMNS] = 10'((k == 0 && hot_energy > 0) ? hot_energy : random.range(100, 160));
      end
    endfunction
  endclass

  // candidate words

  function automatic bit [16:0] candidate_energy(bit [63:0] word);
    return word[63:47];
  endfunction

  function automatic bit [2:0] candidate_sector(bit [63:0] word);
    return word[44:42];
  endfunction

  // An overflowed cluster has unspecified centroid, widths and core fraction.
  function automatic bit candidate_match(bit [63:0] got, bit [63:0] want);
    if (want[45]) return got[63:42] == want[63:42] && got[0] == 1'b0;
    return got == want;
  endfunction

  // a goes at or before b in the top order
  function automatic bit candidate_not_after(bit [63:0] a, bit [63:0] b);
    if (candidate_energy(a) != candidate_energy(b)) return candidate_energy(a) > candidate_energy(b);
    return candidate_sector(a) <= candidate_sector(b);
  endfunction

  function automatic string candidate_text(bit [63:0] word);
    return $sformatf("E=%0d tau=%0b ovf=%0b sector=%0d cx=%0d cy=%0d wx=%0d wy=%0d cf=%0d",
                     word[63:47], word[46], word[45], word[44:42], word[41:32], word[31:23],
                     word[22:16], word[15:9], word[8:1]);
  endfunction

  function automatic string response_text(bit [63:0] word);
    return $sformatf("responder=%0d write=%0b error=%0b origin=%0d addr=0x%02h data=0x%04h",
                     word[63:60], word[59], word[58], word[57:55], word[54:48], word[47:32]);
  endfunction

endpackage
