// Small first-in first-out queue whose head is always entry 0
module topo_shift_queue #(
  parameter int WIDTH = 70,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [WIDTH-1:0] head_next,
  output logic [DEPTH-1:0] valid_next,
  output logic [DEPTH-1:0] valid_now
);

  logic [DEPTH-1:0] valid_q;
  logic [WIDTH-1:0] entry_q [DEPTH];
  logic [DEPTH-1:0] valid_shifted;
  logic [DEPTH-1:0] write_here;

  // Pop shifts every entry one place toward the head
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop) begin
        valid_shifted[i] = (i + 1 < DEPTH) ? valid_q[(i + 1) % DEPTH] : 1'b0;
      end else begin
        valid_shifted[i] = valid_q[i];
      end
    end
  end

  // Push lands on the first free entry after the shift
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        write_here[i] = push && !valid_shifted[0];
      end else begin
        write_here[i] = push && !valid_shifted[i] && valid_shifted[i - 1];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      valid_next[i] = valid_shifted[i] || write_here[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_here[i]) begin
        entry_q[i] <= push_data;
      end else if (pop && i + 1 < DEPTH) begin
        entry_q[i] <= entry_q[(i + 1) % DEPTH];
      end
    end
  end

  // A push into a full queue would be lost
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push && !pop && valid_q[DEPTH-1]));

  // What entry 0 takes at the next edge, for copies of the head kept elsewhere
  always_comb begin
    if (write_here[0]) begin
      head_next = push_data;
    end else if (pop && DEPTH > 1) begin
      head_next = entry_q[1 % DEPTH];
    end else begin
      head_next = entry_q[0];
    end
  end

  assign head_valid = valid_q[0];
  assign head_data = entry_q[0];
  assign valid_now = valid_q;

endmodule
