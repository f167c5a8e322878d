// Pipelined reciprocal ceil(2^32 / divisor) = floor((2^32 + divisor - 1) / divisor),
// 33 bits: restoring division, three quotient bits a stage, one new divisor a
// cycle. A divisor of 0 gives all ones and only comes with in_valid low.
module topo_reciprocal #(
  parameter int COPIES = 1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [16:0] divisor,
  output logic        out_valid,
  output logic [16:0] out_divisor,
  output logic [32:0] quotient [COPIES]
);

  localparam int STAGES = 11;
  localparam int STEPS = 3;

  // The unused dividend bits ride in the low end of the quotient register
  // and are shifted out as quotient bits come in.
  logic        valid [STAGES];
  logic [16:0] held_divisor [STAGES];
  logic [16:0] remainder [STAGES];
  logic [32:0] shifter [STAGES];

  logic [16:0] next_remainder [STAGES];
  logic [32:0] next_shifter [STAGES];

  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      logic [16:0] d;
      logic [16:0] r;
      logic [32:0] q;
      logic [17:0] trial;
      logic        take;
      if (s == 0) begin
        d = divisor;
        r = 17'd0;
        q = {1'b1, 15'd0, divisor - 17'd1};
      end else begin
        d = held_divisor[s-1];
        r = remainder[s-1];
        q = shifter[s-1];
      end
      for (int k = 0; k < STEPS; k++) begin
        trial = {r, q[32]};
        take = trial >= {1'b0, d};
        q = {q[31:0], take};
        r = take ? 17'(trial - {1'b0, d}) : trial[16:0];
      end
      next_remainder[s] = r;
      next_shifter[s] = q;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGES; s++) begin
      if (rst) begin
        valid[s] <= 1'b0;
      end else begin
        valid[s] <= (s == 0) ? in_valid : valid[(s + STAGES - 1) % STAGES];
      end
      held_divisor[s] <= (s == 0) ? divisor : held_divisor[(s + STAGES - 1) % STAGES];
      if (s < STAGES - 1) begin
        remainder[s] <= next_remainder[s];
        shifter[s] <= next_shifter[s];
      end
    end
  end

  assign out_valid = valid[STAGES-1];
  assign out_divisor = held_divisor[STAGES-1];

  // Each copy of the quotient feeds one set of multipliers, which would
  // otherwise load every bit with well over a hundred gates. The copies are
  // kept apart on purpose.
  (* keep *) logic [32:0] copy [COPIES];

  always_ff @(posedge clk) begin
    for (int c = 0; c < COPIES; c++) begin
      copy[c] <= next_shifter[STAGES-1];
    end
  end

  assign quotient = copy;

endmodule
