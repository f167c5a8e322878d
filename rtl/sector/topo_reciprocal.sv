// Pipelined reciprocal ceil(2^32 / divisor) = floor((2^32 + divisor - 1) / divisor),
// 33 bits: restoring division, three quotient bits in the first stage, where
// the remainder is still narrow, and two in each later one, one new divisor a
// cycle. A later stage tries one, two and three times the divisor side by
// side, so a stage holds a single subtraction. A divisor of 0 gives all ones
// and only comes with in_valid low.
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

  localparam int FIRST_STEPS = 3;
  localparam int STEPS = 2;
  localparam int STAGES = 1 + (33 - FIRST_STEPS) / STEPS;

  function automatic int steps_before(int stage);
    return (stage == 0) ? 0 : FIRST_STEPS + STEPS * (stage - 1);
  endfunction

  // The unused dividend bits ride in the low end of the quotient register
  // and are shifted out as quotient bits come in.
  logic        valid [STAGES];
  logic [16:0] held_divisor [STAGES];
  logic [18:0] held_triple [STAGES];
  logic [16:0] remainder [STAGES];
  logic [32:0] shifter [STAGES];

  logic [16:0] next_remainder [STAGES];
  logic [32:0] next_shifter [STAGES];

  // After n steps the remainder is below 2^n, because it never exceeds the
  // dividend bits taken so far. Masking it lets the early stages shrink.
  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      logic [16:0] r;
      logic [32:0] q;
      int          done_steps;
      logic [17:0] first_trial;
      logic        take;
      logic [18:0] trial;
      logic [19:0] less_one;
      logic [19:0] less_two;
      logic [19:0] less_three;
      done_steps = steps_before(s);
      if (s == 0) begin
        r = 17'd0;
        q = {1'b1, 15'd0, divisor - 17'd1};
        for (int k = 0; k < FIRST_STEPS; k++) begin
          first_trial = {r, q[32]};
          take = first_trial >= {1'b0, divisor};
          q = {q[31:0], take};
          r = take ? 17'(first_trial - {1'b0, divisor}) : first_trial[16:0];
          done_steps++;
          r = r & 17'((1 << done_steps) - 1);
        end
      end else begin
        trial = {remainder[s-1], shifter[s-1][32:31]};
        less_one = {1'b0, trial} - {3'd0, held_divisor[s-1]};
        less_two = {1'b0, trial} - {2'd0, held_divisor[s-1], 1'b0};
        less_three = {1'b0, trial} - {1'b0, held_triple[s-1]};
        q = {shifter[s-1][30:0], 2'd0};
        if (!less_three[19]) begin
          q[1:0] = 2'd3;
          r = less_three[16:0];
        end else if (!less_two[19]) begin
          q[1:0] = 2'd2;
          r = less_two[16:0];
        end else if (!less_one[19]) begin
          q[1:0] = 2'd1;
          r = less_one[16:0];
        end else begin
          q[1:0] = 2'd0;
          r = trial[16:0];
        end
        done_steps += STEPS;
        if (done_steps < 17) begin
          r = r & 17'((1 << done_steps) - 1);
        end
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
      held_triple[s] <= (s == 0) ? 19'(divisor) + {1'b0, divisor, 1'b0} : held_triple[(s + STAGES - 1) % STAGES];
      if (s < STAGES - 1) begin
        remainder[s] <= next_remainder[s];
        shifter[s] <= next_shifter[s];
      end
    end
  end

  assign out_valid = valid[STAGES-1];
  assign out_divisor = held_divisor[STAGES-1];

  // Each copy of the quotient feeds one slice of the multipliers, which
  // would otherwise load every bit with well over a hundred gates. The copies
  // are kept apart on purpose.
  (* keep *) logic [32:0] copy [COPIES];

  always_ff @(posedge clk) begin
    for (int c = 0; c < COPIES; c++) begin
      copy[c] <= next_shifter[STAGES-1];
    end
  end

  assign quotient = copy;

endmodule
