// Receive side of a word link along the spine. The sender moves a word when
// its valid meets our ready. Ready comes from a flop, so we drop it while the
// queue still has room for the words that can land before the sender sees it.
// With PIN_REGISTER the incoming word is first caught in a flop at the pin.
module topo_spine_queue #(
  parameter int WIDTH = 67,
  parameter int DEPTH = 3,
  parameter bit PIN_REGISTER = 1'b1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [WIDTH-1:0] head_next,
  input  logic             pop,
  output logic             empty
);

  logic             ready_q;
  logic             push;
  logic [WIDTH-1:0] push_data;
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] valid_now;
  logic             room;

  if (PIN_REGISTER) begin : g_pin
    logic             pin_valid_q;
    logic             pin_ready_q;
    logic [WIDTH-1:0] pin_data_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        pin_valid_q <= 1'b0;
        pin_ready_q <= 1'b0;
      end else begin
        pin_valid_q <= in_valid;
        pin_ready_q <= ready_q;
      end
    end

    always_ff @(posedge clk) begin
      pin_data_q <= in_data;
    end

    assign push = pin_valid_q && pin_ready_q;
    assign push_data = pin_data_q;

    // One word may sit in the pin flop and one more may move this cycle
    assign room = ready_q ? !valid_next[DEPTH-2] : !valid_next[DEPTH-1];
  end else begin : g_direct
    assign push = in_valid && ready_q;
    assign push_data = in_data;

    assign room = !valid_next[DEPTH-1];
  end

  topo_shift_queue #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH)
  ) u_queue (
    .clk(clk),
    .rst(rst),
    .push(push),
    .push_data(push_data),
    .pop(pop),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_next(head_next),
    .valid_next(valid_next),
    .valid_now(valid_now)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= room;
    end
  end

  assign in_ready = ready_q;
  assign empty = !push && (valid_now == '0);

endmodule
