// Pipelined reciprocal floor((2^32 - 1) / max(divisor, 1)): restoring
// division of an all-ones dividend, three quotient bits a stage, one new
// divisor a cycle.
module topo_reciprocal (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [16:0] divisor,
  output logic        out_valid,
  output logic [31:0] quotient
);

  localparam int STAGES = 11;
  localparam int STEPS = 3;

  logic        valid [STAGES];
  logic [16:0] held_divisor [STAGES];
  logic [16:0] remainder [STAGES];
  logic [31:0] partial [STAGES];

  logic [16:0] next_remainder [STAGES];
  logic [31:0] next_partial [STAGES];

  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      logic [16:0] d;
      logic [16:0] r;
      logic [31:0] q;
      logic [17:0] trial;
      if (s == 0) begin
        d = (divisor == 17'd0) ? 17'd1 : divisor;
        r = 17'd0;
        q = 32'd0;
      end else begin
        d = held_divisor[s-1];
        r = remainder[s-1];
        q = partial[s-1];
      end
      // the first stage takes two steps, so that 32 quotient bits fill 11 stages
      for (int k = 0; k < STEPS; k++) begin
        if (s != 0 || k != 0) begin
          trial = {r, 1'b1};
          q = {q[30:0], trial >= {1'b0, d}};
          if (trial >= {1'b0, d}) begin
            r = 17'(trial - {1'b0, d});
          end else begin
            r = trial[16:0];
          end
        end
      end
      next_remainder[s] = r;
      next_partial[s] = q;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGES; s++) begin
      if (rst) begin
        valid[s] <= 1'b0;
      end else begin
        valid[s] <= (s == 0) ? in_valid : valid[(s + STAGES - 1) % STAGES];
      end
      held_divisor[s] <= (s == 0) ? ((divisor == 17'd0) ? 17'd1 : divisor) : held_divisor[(s + STAGES - 1) % STAGES];
      remainder[s] <= next_remainder[s];
      partial[s] <= next_partial[s];
    end
  end

  assign out_valid = valid[STAGES-1];
  assign quotient = partial[STAGES-1];

endmodule
