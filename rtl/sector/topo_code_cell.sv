// Member and seed flags of one cell from its code and the threshold tables
module topo_code_cell (
  input  logic [9:0]       energy,
  input  logic [7:0]       code,
  input  logic [15:0][9:0] seed_threshold,
  input  logic [15:0][9:0] neighbor_threshold,
  output logic             member,
  output logic             seed
);

  logic [9:0] seed_level;
  logic [9:0] neighbor_level;

  assign seed_level = seed_threshold[code[3:0]];
  assign neighbor_level = neighbor_threshold[code[7:4]];

  assign member = (energy != 10'd0) & (energy >= neighbor_level);
  assign seed = member & (energy >= seed_level);

endmodule
