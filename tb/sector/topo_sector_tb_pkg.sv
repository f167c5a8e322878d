// Stimulus patterns and records for the sector testbench
package topo_sector_tb_pkg;
  import topo_model_pkg::*;

  // Own generator, so that every simulator draws the same sequence.
  class topo_random;
    bit [63:0] state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h5bd1_e995, seed};
      if (state == 0) state = 64'd1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // one event as sent on the link
  class topo_tb_event;
    int               number;
    bit [9:0]         event_id;
    topo_grid_t       grid;
    string            name;
    bit               intact = 1'b1;
    bit               expect_abort;
    bit               may_vanish;
    bit               may_abort;
    bit               may_reset_discard;
    bit               must_reset_discard;
    bit               expect_no_drop;
    bit               status_may_vanish;
    realtime          first_word_time;
    realtime          last_word_time;
    bit               first_sent;
    bit               last_sent;
    longint           start_cycle;
    topo_sector_result result;
    topo_sector_result alternate;
  endclass

  // configuration access as the router performs it
  typedef struct {
    bit        write;
    bit [6:0]  addr;
    bit [15:0] data;
    bit [2:0]  origin;
  } topo_tb_access_t;

  // packet as sent in a link word header
  typedef struct {
    bit        write;
    bit [3:0]  dest;
    bit [6:0]  addr;
    bit [15:0] data;
    bit        may_lose;
    realtime   sent_time;
  } topo_tb_packet_t;

  // One grid and the patterns drawn on it. Loop bounds are members so that
  // the simulator does not unroll them.
  class topo_pattern;
    topo_grid_t grid;
    int         rows = ROWS;
    int         columns = COLUMNS;

    function void clear();
      grid = '0;
    endfunction

    function void block(int row_first, int row_last, int column_first, int column_last, int energy);
      for (int row = row_first; row <= row_last; row++) begin
        for (int column = column_first; column <= column_last; column++) grid[row][column] = 10'(energy);
      end
    endfunction

    // realistic occupancy: showers with a falling profile, noise below the
    // member threshold and a few lone members without a seed
    function void realistic(topo_random source, int showers);
      clear();
      for (int row = 0; row < rows; row++) begin
        for (int column = 0; column < columns; column++) begin
          if (source.chance(12)) grid[row][column] = 10'(source.range(1, 3));
          else if (source.chance(2)) grid[row][column] = 10'(source.range(4, 15));
        end
      end
      for (int shower = 0; shower < showers; shower++) begin
        int center_row = source.range(0, 31);
        int center_column = source.range(0, 63);
        int peak = source.range(20, 900);
        int radius = source.range(0, 2);
        for (int dr = -radius; dr <= radius; dr++) begin
          for (int dc = -radius; dc <= radius; dc++) begin
            int row = center_row + dr;
            int column = center_column + dc;
            int distance = (dr < 0 ? -dr : dr) + (dc < 0 ? -dc : dc);
            int energy = peak >> (2 * distance);
            if (row >= 0 && row < rows && column >= 0 && column < columns && energy > 0) begin
              energy = energy + source.range(0, 3);
              if (energy > 1023) energy = 1023;
              if (energy > grid[row][column]) grid[row][column] = 10'(energy);
            end
          end
        end
      end
    endfunction

    function void scatter(topo_random source, int percent, int low, int high);
      clear();
      for (int row = 0; row < rows; row++) begin
        for (int column = 0; column < columns; column++) begin
          if (source.chance(percent)) grid[row][column] = 10'(source.range(low, high));
        end
      end
    endfunction

    // twelve 2-cell wide vertical bars over all rows
    function void bars();
      clear();
      for (int bar = 0; bar < 12; bar++) block(0, 31, 5 * bar, 5 * bar + 1, 20 + 7 * bar);
    endfunction

    // 32 one-cell vertical stripes
    function void stripes();
      clear();
      for (int stripe = 0; stripe < 32; stripe++) block(0, 31, 2 * stripe, 2 * stripe, 17 + stripe);
    endfunction

    function void checkerboard(int energy);
      clear();
      for (int row = 0; row < rows; row++) begin
        for (int column = 0; column < columns; column++) begin
          if (((row + column) % 2) == 0) grid[row][column] = 10'(energy);
        end
      end
    endfunction

    // A tau cluster in rows 0-3 takes label 0. Four combs follow, each with
    // teeth of two rows joined by a bar, every tooth opening a label.
    function void tau_combs(int teeth);
      clear();
      block(0, 2, 1, 3, 60);
      grid[1][2] = 10'd400;
      for (int comb = 0; comb < 4; comb++) begin
        int top = 5 + 7 * comb;
        for (int tooth = 0; tooth < teeth; tooth++) begin
          grid[top][2 * tooth] = 10'(18 + comb);
          grid[top + 1][2 * tooth] = 10'(18 + comb);
        end
        block(top + 2, top + 2, 0, 2 * (teeth - 1), 18 + comb);
      end
    endfunction

    // The tau cluster as label 0 and 120 lone seed cells after it, so that the
    // resolver walks 121 roots with no union. Nine cells a row keep the chain
    // ends of a row boundary within what the queues take.
    function void tau_and_singles();
      clear();
      block(0, 2, 1, 3, 60);
      grid[1][2] = 10'd400;
      for (int single = 0; single < 120; single++) grid[4 + 2 * (single / 9)][7 * (single % 9)] = 10'(20 + single);
    endfunction

    // Runs that open labels 0..count-1 as single cells in row 0, three columns apart.
    function void label_row(int count, int energy);
      for (int label = 0; label < count; label++) grid[0][3 * label] = 10'(energy);
    endfunction

    // Labels opened in row 0 (columns 3k) joined pairwise at row 5 through two
    // vertical legs, so that allocation "later" is linked under "earlier".
    function void union_pair(int earlier, int later, int energy);
      clear();
      label_row(12, energy);
      block(0, 5, 3 * earlier, 3 * earlier, energy);
      block(0, 5, 3 * later, 3 * later, energy);
      block(5, 5, 3 * earlier, 3 * later, energy);
    endfunction

    // Teeth hanging below one bar join it in consecutive cycles (folds into
    // one parent), and teeth of one label ending on one row (flushes of one label).
    function void folds_flushes();
      clear();
      for (int tooth = 0; tooth < 8; tooth++) block(0, 3, 8 * tooth, 8 * tooth, 30 + tooth);
      block(4, 4, 0, 56, 25);
      block(10, 10, 0, 56, 40);
      for (int tooth = 0; tooth < 8; tooth++) block(11, 14, 8 * tooth, 8 * tooth, 50 + 3 * tooth);
      block(20, 20, 2, 5, 300);
      block(21, 23, 2, 2, 70);
      block(21, 23, 5, 5, 71);
    endfunction

    // Allocations 3, 4, 5, 7 are labels 0x41, 0x02, 0x42, 0x43. Row 4 joins 0x41,
    // 0x42 and 0x43 while the chains of 0x02 and 0x03 end on the same row.
    function void shared_address();
      clear();
      grid[0][0] = 10'd40;
      grid[0][3] = 10'd41;
      grid[0][6] = 10'd42;
      block(0, 3, 30, 30, 50);
      block(1, 3, 12, 12, 60);
      block(1, 3, 33, 33, 70);
      block(2, 3, 20, 20, 80);
      block(2, 3, 36, 36, 90);
      block(4, 4, 29, 37, 35);
    endfunction

    // a 16 x 16 block of 1023 in the far corner, a 72-cell seed block, and the
    // largest exact cluster (128 cells of 1023)
    function void saturation(int variant);
      clear();
      case (variant)
        0: begin
          block(16, 31, 48, 63, 1023);
          block(0, 7, 0, 8, 1023);
        end
        1: block(16, 31, 56, 63, 1023);
        default: begin
          block(16, 31, 56, 63, 1023);
          grid[15][63] = 10'd1023;
          block(0, 5, 0, 20, 5);
          grid[3][10] = 10'd16;
        end
      endcase
    endfunction

    // A cluster at the top and lone cells in the last row, where the last
    // link word of the event opens a label.
    function void last_row(int variant);
      clear();
      grid[0][28] = 10'd627;
      case (variant)
        0: grid[31][56] = 10'd4;
        1: grid[31][42] = 10'd6;
        2: grid[31][63] = 10'd5;
        3: grid[31][60] = 10'd50;
        4: begin
          grid[30][60] = 10'd50;
          grid[31][61] = 10'd8;
        end
        default: begin
          grid[31][42] = 10'd6;
          grid[31][56] = 10'd4;
        end
      endcase
    endfunction

    // hand-worked grids with figures typed into the bench
    function void hand(int number);
      clear();
      case (number)
        0: grid[5][10] = 10'd100;
        1, 2: begin
          block(2, 4, 20, 22, 10);
          block(2, 4, 21, 21, 50);
          block(3, 3, 20, 22, 50);
          grid[3][21] = 10'd200;
          if (number == 2) begin
            grid[10][5] = 10'd10;
            grid[10][6] = 10'd10;
            grid[11][7] = 10'd10;
            grid[25][60] = 10'd16;
            grid[28][10] = 10'd15;
            grid[3][23] = 10'd3;
            grid[20][41] = 10'd4;
          end
        end
        3: begin
          grid[0][0] = 10'd30;
          grid[1][1] = 10'd30;
          grid[2][2] = 10'd30;
          grid[0][5] = 10'd30;
          grid[2][5] = 10'd30;
          grid[31][63] = 10'd90;
        end
        4: begin
          grid[7][10] = 10'd450;
          grid[7][11] = 10'd30;
          grid[7][13] = 10'd35;
          grid[12][40] = 10'd520;
          grid[12][44] = 10'd499;
        end
        5: begin
          grid[31][63] = 10'd100;
          grid[12][0] = 10'd37;
          grid[20][30] = 10'd40;
          grid[20][31] = 10'd40;
        end
        default: begin
          grid[0][0] = 10'd1023;
          grid[31][63] = 10'd1;
        end
      endcase
    endfunction

    // Seeds in cell 6 of link words, each with a cell-7 neighbor just below
    // the neighbor threshold, and one at it a row lower.
    function void threshold_edge(int threshold);
      clear();
      for (int row = 0; row < rows - 1; row += 4) begin
        for (int group = 0; group < 8; group++) begin
          int column = 8 * group + 6;
          grid[row][column] = 10'(200 + group);
          grid[row][column + 1] = 10'(threshold - 1 - ((2 * row + group) % 24));
          grid[row + 1][column + 1] = 10'(threshold);
        end
      end
    endfunction

    // Two arms joined by a bar at the bottom. The younger arm splits at its
    // top and the short branch ends, so its record is stored before the union
    // and must be folded into the older root. A lone cell ahead of the arms
    // moves the loser to the other bank.
    function void flushed_arms(int row_first, bit shift_bank, int first_arm = 0);
      if (shift_bank) grid[row_first][0] = 10'd33;
      for (int arm = first_arm; arm < 4; arm++) begin
        int left = 2 + 16 * arm;
        int right = left + 5;
        block(row_first, row_first + 10, left, left, 30 + arm);
        block(row_first, row_first, right, right + 4, 40 + 2 * arm);
        block(row_first + 1, row_first + 10, right, right, 21 + arm);
        block(row_first + 1, row_first + 2, right + 4, right + 4, 50 + arm);
        block(row_first + 11, row_first + 11, left, right, 25);
      end
    endfunction

    // Two pairs of arms with a stored loser, and on the row of their bars a
    // zigzag of single cells whose unions keep the union unit reading while
    // the folds of the arms wait.
    function void folds_under_unions(int row_first, bit shift_bank);
      if (shift_bank) grid[row_first][0] = 10'd33;
      for (int arm = 0; arm < 2; arm++) begin
        int left = 2 + 16 * arm;
        int right = left + 5;
        block(row_first, row_first + 10, left, left, 30 + arm);
        block(row_first, row_first, right, right + 4, 40 + 2 * arm);
        block(row_first + 1, row_first + 10, right, right, 21 + arm);
        block(row_first + 1, row_first + 2, right + 4, right + 4, 50 + arm);
        block(row_first + 11, row_first + 11, left, right, 25);
      end
      for (int column = 30; column <= 62; column += 2) grid[row_first + 10][column] = 10'(column);
      for (int column = 31; column <= 61; column += 2) grid[row_first + 11][column] = 10'(column - 10);
    endfunction

    // Row row_first + 4 makes a burst of unions. U (a bar with two legs) first
    // loses to X at its left leg, while the unions of the cells between its
    // legs keep that union waiting, and its right leg then meets V. The union
    // with V reads U's stored parent. Lone cells ahead of X move U to each
    // bank and address parity.
    function void union_burst(int row_first, int lone_cells);
      for (int lone = 0; lone < lone_cells; lone++) grid[row_first][2 * lone] = 10'd24;
      block(row_first, row_first + 3, 26, 26, 30);
      block(row_first, row_first, 28, 50, 22);
      block(row_first + 1, row_first + 3, 28, 28, 23);
      block(row_first + 1, row_first + 3, 50, 50, 24);
      for (int column = 16; column <= 24; column += 2) grid[row_first + 3][column] = 10'(40 + column);
      for (int column = 30; column <= 48; column += 2) grid[row_first + 3][column] = 10'(40 + column);
      grid[row_first + 3][52] = 10'd97;
      for (int column = 17; column <= 51; column += 2) grid[row_first + 4][column] = 10'(20 + column);
    endfunction

    // lone cells in every other column of every other row: each row boundary
    // ends 32 chains, so the labeler stalls there
    function void dot_rows();
      clear();
      for (int row = 0; row < rows; row += 2) begin
        for (int column = 0; column < columns; column += 2) grid[row][column] = 10'(20 + column);
      end
    endfunction

    // A bar with an arm down each end, and between the arms a younger shape
    // that forks into two legs. One leg ends, which stores the younger
    // label's record in the tables, and the other goes on until a run from
    // the left arm joins it, seven rows below the bar. The right arm holds
    // the older label at another column pair of the row above the join.
    function void bridge(topo_random source, int top, int left, int middle, int right, bit keep_right);
      int kept = keep_right ? middle + 1 : middle - 1;
      for (int column = left; column <= right; column++) grid[top][column] = 10'(source.range(5, 300));
      for (int row = top + 1; row <= top + 5; row++) begin
        grid[row][left] = 10'(source.range(5, 300));
        grid[row][right] = 10'(source.range(5, 300));
      end
      grid[top + 2][middle] = 10'(source.range(5, 300));
      for (int row = top + 3; row <= top + 4; row++) begin
        grid[row][middle - 1] = 10'(source.range(5, 300));
        grid[row][middle + 1] = 10'(source.range(5, 300));
      end
      grid[top + 5][kept] = 10'(source.range(5, 300));
      for (int column = left; column <= kept; column++) grid[top + 6][column] = 10'(source.range(5, 300));
    endfunction

    // Eight bridges in four bands of eight rows, the first of a band in
    // chunks 0 to 3 and the second further east. Offsets are from the first
    // column of the chunk, and put the join at each column pair of the chunk
    // with an arm at each pair that differs from it in one index bit.
    function void bridges(topo_random source);
      int left [8] = '{-4, 2, -3, 4, 0, 0, 0, 0};
      int middle [8] = '{-1, 7, 0, 7, 3, 3, 3, 3};
      int right [8] = '{2, 10, 4, 10, 6, 6, 6, 6};
      bit keep_right [8] = '{1, 0, 1, 0, 0, 1, 1, 0};
      clear();
      for (int k = 0; k < 8; k++) begin
        int low = (k % 2 == 0) ? 0 : 4;
        int high = (k % 2 == 0) ? 3 : 7;
        int start;
        if (left[k] < 0) low = 1;
        if (right[k] > 7) high = 6;
        if (k % 2 == 1 && k >= 4) low = 5;
        start = 8 * source.range(low, high);
        bridge(source, 8 * (k / 2), start + left[k], start + middle[k], start + right[k], keep_right[k]);
      end
    endfunction

    function void clear_rows(int row_first, int row_last);
      for (int row = row_first; row <= row_last; row++) grid[row] = '0;
    endfunction
  endclass

endpackage
