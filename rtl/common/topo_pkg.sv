package topo_pkg;

  // Cells labeled per core cycle; the architecture accepts 6 to 8
  localparam int CELLS_PER_CYCLE = 8;

  // Sector grid
  localparam int ROWS = 32;
  localparam int COLUMNS = 64;
  localparam int CELLS_PER_WORD = 8;
  localparam int WORDS_PER_EVENT = ROWS * COLUMNS / CELLS_PER_WORD;
  localparam int ENERGY_BITS = 10;

  // Labels and tables
  localparam int LABEL_BITS = 7;
  localparam int LABELS = 128;

  // Port word widths
  localparam int LINK_BITS = 128;
  localparam int CAND_BITS = 67;
  localparam int CFG_UP_BITS = 31;
  localparam int CFG_DN_BITS = 27;
  localparam int OUT_BITS = 66;
  localparam int EVENT_ID_BITS = 10;

  // Candidate-port word kinds
  localparam logic [1:0] KIND_CANDIDATE = 2'd0;
  localparam logic [1:0] KIND_STATUS = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_END = 2'd3;

  // Output word kinds
  localparam logic [1:0] OUT_HEADER = 2'd0;
  localparam logic [1:0] OUT_CANDIDATE = 2'd1;
  localparam logic [1:0] OUT_EMPTY = 2'd2;
  localparam logic [1:0] OUT_RESPONSE = 2'd3;

endpackage
