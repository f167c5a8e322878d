// Configuration router and top registers. It grants one forwarded packet at a
// time, round robin over the eight sectors, and decodes its destination: the
// top registers and bad destinations are answered here, a sector access goes
// down to one sector or, for a broadcast write, to all eight. The next packet
// is granted only when every response of this one is in the response queue.
module topo_config_router
  import topo_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic [7:0]             request,
  output logic [7:0]             grant,
  input  logic                   packet_valid,
  input  logic [CFG_UP_BITS-1:0] packet,

  output logic [7:0]             access_valid,
  output logic [CFG_DN_BITS-1:0] access,
  input  logic [7:0]             access_ready,

  output logic                   response_valid,
  output logic [63:0]            response,
  input  logic                   response_ready,
  input  logic                   response_arrived,
  input  logic [7:0]             response_fill,

  input  logic                   frame_started,
  input  logic                   frame_late,
  output logic [15:0]            gap_cycles,

  output logic                   empty
);

  localparam logic [3:0] DEST_TOP = 4'd8;
  localparam logic [3:0] DEST_ALL = 4'd15;
  localparam logic [3:0] RESPONDER_ROUTER = 4'd15;
  localparam logic [15:0] TOP_ID = 16'h0180;
  localparam logic [15:0] GAP_RESET = 16'd64;

  typedef enum logic [2:0] {
    IDLE,
    GRANTED,
    DECODE,
    ROOM,
    SEND,
    ANSWER
  } state_t;

  state_t                 state_q;
  logic [2:0]             next_sector_q;
  logic [CFG_UP_BITS-1:0] packet_q;
  logic [7:0]             grant_q;
  logic [7:0]             pending_q;
  logic [7:0]             wait_drop_q;
  logic [7:0]             access_valid_q;
  logic [3:0]             outstanding_q;
  logic [63:0]            response_q;
  logic [15:0]            gap_cycles_q;
  logic [15:0]            frames_q;
  logic [15:0]            late_frames_q;

  // Packet fields
  logic        write;
  logic [3:0]  dest;
  logic [6:0]  addr;
  logic [15:0] data;
  logic [2:0]  origin;

  assign write = packet_q[30];
  assign dest = packet_q[29:26];
  assign addr = packet_q[25:19];
  assign data = packet_q[18:3];
  assign origin = packet_q[2:0];

  // Round robin from the sector after the last one served
  logic       found;
  logic [2:0] chosen;

  always_comb begin
    found = 1'b0;
    chosen = next_sector_q;
    for (int i = 0; i < 8; i++) begin
      logic [2:0] s;
      s = next_sector_q + 3'(i);
      if (!found && request[s]) begin
        found = 1'b1;
        chosen = s;
      end
    end
  end

  // Top register access
  logic        top_error;
  logic [15:0] top_value;

  always_comb begin
    top_error = 1'b0;
    top_value = 16'd0;
    case (addr)
      7'h00: begin
        top_value = TOP_ID;
        top_error = write;
      end
      7'h01: begin
        top_value = write ? data : gap_cycles_q;
      end
      7'h02: begin
        top_value = frames_q;
        top_error = write;
      end
      7'h03: begin
        top_value = late_frames_q;
        top_error = write;
      end
      default: begin
        top_error = 1'b1;
      end
    endcase
  end

  // Responses needed and room for them
  logic       to_sector;
  logic       broadcast;
  logic [3:0] needed;
  logic       has_room;

  assign to_sector = !dest[3];
  assign broadcast = (dest == DEST_ALL) && write;
  assign needed = broadcast ? 4'd8 : 4'd1;
  assign has_room = broadcast ? !response_fill[0] : !response_fill[7];

  // Accesses go to a sector once its ready has been seen low after the
  // previous access, because the ready we see is several cycles old
  logic [7:0] send_now;

  assign send_now = (state_q == SEND) ? (pending_q & access_ready & ~wait_drop_q) : 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      next_sector_q <= '0;
      grant_q <= '0;
      pending_q <= '0;
      wait_drop_q <= '0;
      access_valid_q <= '0;
      outstanding_q <= '0;
    end else begin
      grant_q <= '0;
      access_valid_q <= send_now;
      pending_q <= pending_q & ~send_now;
      wait_drop_q <= (wait_drop_q & access_ready) | send_now;
      if (response_arrived && outstanding_q != 4'd0) begin
        outstanding_q <= outstanding_q - 4'd1;
      end

      case (state_q)
        IDLE: begin
          if (found) begin
            grant_q[chosen] <= 1'b1;
            next_sector_q <= chosen + 3'd1;
            state_q <= GRANTED;
          end
        end
        GRANTED: begin
          if (packet_valid) begin
            state_q <= DECODE;
          end
        end
        DECODE: begin
          if (dest == DEST_TOP || !(to_sector || broadcast)) begin
            state_q <= ANSWER;
          end else begin
            state_q <= ROOM;
          end
        end
        ROOM: begin
          if (has_room) begin
            outstanding_q <= needed;
            pending_q <= broadcast ? 8'hFF : (8'd1 << dest[2:0]);
            state_q <= SEND;
          end
        end
        SEND: begin
          if (pending_q == 8'd0 && outstanding_q == 4'd0) begin
            state_q <= IDLE;
          end
        end
        ANSWER: begin
          if (response_ready) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == GRANTED && packet_valid) begin
      packet_q <= packet;
    end
  end

  // Answer built while decoding
  always_ff @(posedge clk) begin
    if (state_q == DECODE) begin
      response_q <= '0;
      response_q[59] <= write;
      response_q[57:55] <= origin;
      response_q[54:48] <= addr;
      if (dest == DEST_TOP) begin
        response_q[63:60] <= DEST_TOP;
        response_q[58] <= top_error;
        response_q[47:32] <= top_value;
      end else begin
        response_q[63:60] <= RESPONDER_ROUTER;
        response_q[58] <= 1'b1;
      end
    end
  end

  // Top registers; frame starts are counted a cycle late to keep the
  // counters off the formatter's start decision
  logic frame_started_q;
  logic frame_late_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_started_q <= 1'b0;
      frame_late_q <= 1'b0;
    end else begin
      frame_started_q <= frame_started;
      frame_late_q <= frame_late;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gap_cycles_q <= GAP_RESET;
      frames_q <= '0;
      late_frames_q <= '0;
    end else begin
      if (state_q == DECODE && dest == DEST_TOP && write && addr == 7'h01) begin
        gap_cycles_q <= data;
      end
      if (frame_started_q) begin
        frames_q <= frames_q + 16'd1;
      end
      if (frame_late_q && late_frames_q != 16'hFFFF) begin
        late_frames_q <= late_frames_q + 16'd1;
      end
    end
  end

  assign grant = grant_q;
  assign access_valid = access_valid_q;
  assign access = {write, addr, data, origin};
  assign response_valid = (state_q == ANSWER);
  assign response = response_q;
  assign gap_cycles = gap_cycles_q;
  assign empty = (state_q == IDLE) && (grant_q == 8'd0) && (access_valid_q == 8'd0);

endmodule
