// Configuration packets towards cfg_up: an output register behind three
// stored entries, four in all. cfg_up_ready reaches only the output register.
module topo_header_up_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic [2:0]  sector_id,
  input  logic        packet_valid,
  input  logic [27:0] packet_data,
  input  logic        up_ready,
  output logic        up_valid,
  output logic [30:0] up_data,
  output logic        drop,
  output logic        busy
);

  logic [30:0] store [3];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [1:0]  count;
  logic        push;
  logic        load;

  // a packet that finds all four entries taken is dropped, even when the
  // output register is taken in the same cycle
  assign push = packet_valid & (count != 2'd3);
  assign drop = packet_valid & (count == 2'd3);
  assign load = (count != 2'd0) & (~up_valid | up_ready);

  always_ff @(posedge clk) begin
    if (push) begin
      store[tail] <= {packet_data, sector_id};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      up_valid <= 1'b0;
      up_data <= '0;
    end else begin
      if (push) begin
        tail <= tail == 2'd2 ? 2'd0 : tail + 2'd1;
      end
      if (load) begin
        head <= head == 2'd2 ? 2'd0 : head + 2'd1;
        up_valid <= 1'b1;
        up_data <= head == 2'd0 ? store[0] : (head == 2'd1 ? store[1] : store[2]);
      end else if (up_ready) begin
        up_valid <= 1'b0;
      end
      count <= count + 2'(push) - 2'(load);
    end
  end

  assign busy = up_valid | (count != 2'd0);

endmodule
