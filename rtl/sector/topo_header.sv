// Header unpack. Every word read from the FIFO is checked against the open
// event (next index, same event number): in-sequence words go down the
// classifier pipeline, a break aborts the open event, and an index 0 opens
// a new one. A link-domain reset enters as a token in the read slot, so its
// abort follows the words already read. Reads are issued only against free
// slots of the engine queue, so the pipeline below never stalls.
module topo_header (
  input  logic         clk,
  input  logic         reset,
  input  logic         read_valid,
  input  logic [127:0] read_data,
  input  logic         link_follow,
  input  logic         entry_retire,
  output logic         read_allow,
  output logic         word_valid,
  output logic         word_cell,
  output logic         word_abort,
  output logic         word_by_reset,
  output logic         word_open,
  output logic [7:0]   word_index,
  output logic [9:0]   word_event_id,
  output logic [79:0]  word_energy,
  output logic         packet_valid,
  output logic [27:0]  packet_data,
  output logic         busy
);

  // slots from the FIFO read to the engine, enough for one word a cycle
  localparam logic [2:0] SLOTS = 3'd5;

  logic       token_issue;
  logic       token_valid;
  logic       token_done;
  logic [2:0] slots_used;
  logic [2:0] slots_claimed;
  logic       slot_kept;

  logic       open;
  logic [7:0] expected_index;
  logic [9:0] open_event_id;

  logic       is_data;
  logic [7:0] index;
  logic [9:0] event_id;
  logic       in_sequence;
  logic       opens;
  logic       deliver;
  logic       abort;

  // link reset token
  assign token_issue = link_follow & ~token_done & read_allow;

  always_ff @(posedge clk) begin
    if (reset) begin
      token_valid <= 1'b0;
      token_done <= 1'b0;
    end else begin
      token_valid <= token_issue;
      token_done <= link_follow & (token_done | token_issue);
    end
  end

  // word checks
  assign is_data = read_valid & read_data[80];
  assign index = read_data[88:81];
  assign event_id = read_data[98:89];
  assign in_sequence = open & (index == expected_index) & (event_id == open_event_id);
  assign opens = is_data & ~in_sequence & (index == 8'd0);
  assign deliver = is_data & (in_sequence | opens);
  assign abort = open & ((is_data & ~in_sequence) | token_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
      expected_index <= '0;
      open_event_id <= '0;
    end else begin
      if (deliver) begin
        open <= index != 8'd255;
        expected_index <= index + 8'd1;
      end else if (abort) begin
        open <= 1'b0;
      end
      if (opens) begin
        open_event_id <= event_id;
      end
    end
  end

  // queue slots; a read in the header stage is counted from its flag, so
  // that the FIFO compare does not reach the slot counter
  assign slot_kept = deliver | abort;
  assign slots_claimed = slots_used + 3'(read_valid | token_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      slots_used <= '0;
    end else begin
      slots_used <= slots_used + 3'(slot_kept) - 3'(entry_retire);
    end
  end

  assign read_allow = slots_claimed < SLOTS;
  // a packet on its way to the up queue keeps the clock running, because
  // cfg_up_valid must not rise without the edge that can take it
  assign busy = (slots_claimed != 3'd0) | packet_valid;

  // word register
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= deliver | abort;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid | token_valid) begin
      word_cell <= deliver;
      word_abort <= abort;
      word_by_reset <= token_valid;
      word_open <= opens;
      word_index <= index;
      word_event_id <= event_id;
      word_energy <= read_data[79:0];
    end
  end

  // packet, reordered to the cfg_up field order
  always_ff @(posedge clk) begin
    if (reset) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= read_valid & read_data[99];
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      packet_data <= {read_data[100], read_data[104:101], read_data[111:105], read_data[127:112]};
    end
  end

endmodule
