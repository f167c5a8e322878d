// Spine registers of one column: event starts and configuration requests run
// east to the formatter and router, configuration accesses, grants, the events
// being merged and their silent sectors run west. Every bit is registered once per
// column, and the sector-side bits of these registers are the flops at the
// sector pins.
module topo_spine_segment
  import topo_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                   clk,
  input  logic                   rst,

  // event starts, one field a sector
  input  logic                   north_start,
  input  logic                   south_start,
  input  logic [9:0]             north_event_id,
  input  logic [9:0]             south_event_id,
  input  logic [7:0]             west_start_valid,
  input  logic [79:0]            west_start_id,
  output logic [7:0]             east_start_valid,
  output logic [79:0]            east_start_id,

  // events being merged and their silent sectors
  input  logic                   east_current_valid,
  input  logic [9:0]             east_current_id,
  output logic                   current_valid,
  output logic [9:0]             current_id,
  input  logic [7:0]             east_silent,
  output logic [7:0]             silent,
  input  logic                   east_following_valid,
  input  logic [9:0]             east_following_id,
  output logic                   following_valid,
  output logic [9:0]             following_id,
  input  logic [7:0]             east_following_silent,
  output logic [7:0]             following_silent,

  // configuration requests
  input  logic                   north_up_valid,
  input  logic [CFG_UP_BITS-1:0] north_up_data,
  output logic                   north_up_ready,
  input  logic                   south_up_valid,
  input  logic [CFG_UP_BITS-1:0] south_up_data,
  output logic                   south_up_ready,
  input  logic [7:0]             west_request,
  output logic [7:0]             east_request,
  input  logic [7:0]             east_grant,
  output logic [7:0]             west_grant,
  input  logic                   west_packet_valid,
  input  logic [CFG_UP_BITS-1:0] west_packet,
  output logic                   east_packet_valid,
  output logic [CFG_UP_BITS-1:0] east_packet,

  // configuration accesses
  input  logic [7:0]             east_access_valid,
  input  logic [CFG_DN_BITS-1:0] east_access,
  output logic [7:0]             west_access_valid,
  output logic [CFG_DN_BITS-1:0] west_access,
  output logic                   north_dn_valid,
  output logic                   south_dn_valid,
  output logic [CFG_DN_BITS-1:0] dn_data,
  input  logic                   north_dn_ready,
  input  logic                   south_dn_ready,
  input  logic [7:0]             west_dn_ready,
  output logic [7:0]             east_dn_ready,

  output logic                   empty
);

  localparam int NORTH = COLUMN;
  localparam int SOUTH = COLUMN + 4;

  // Sectors in this column and the columns to the west
  localparam logic [3:0] ROW_MASK = 4'((1 << (COLUMN + 1)) - 1);
  localparam logic [7:0] REACH = {ROW_MASK, ROW_MASK};

  // Event starts. Each sector keeps its own field up to the formatter, so two
  // starts that meet here are never merged.
  logic [9:0]  north_id_q;
  logic [9:0]  south_id_q;
  logic [7:0]  start_valid_q;
  logic [79:0] start_id_q;

  always_ff @(posedge clk) begin
    north_id_q <= north_event_id;
    south_id_q <= south_event_id;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (s == NORTH) begin
        start_id_q[10*s +: 10] <= north_id_q;
      end else if (s == SOUTH) begin
        start_id_q[10*s +: 10] <= south_id_q;
      end else if (REACH[s]) begin
        start_id_q[10*s +: 10] <= west_start_id[10*s +: 10];
      end else begin
        start_id_q[10*s +: 10] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_valid_q <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (s == NORTH) begin
          start_valid_q[s] <= north_start;
        end else if (s == SOUTH) begin
          start_valid_q[s] <= south_start;
        end else begin
          start_valid_q[s] <= REACH[s] && west_start_valid[s];
        end
      end
    end
  end

  assign east_start_valid = start_valid_q;
  assign east_start_id = start_id_q;

  // Events being merged and silent sectors
  logic       current_valid_q;
  logic [9:0] current_id_q;
  logic [7:0] silent_q;
  logic       following_valid_q;
  logic [9:0] following_id_q;
  logic [7:0] following_silent_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid_q <= 1'b0;
      silent_q <= '0;
      following_valid_q <= 1'b0;
      following_silent_q <= '0;
    end else begin
      current_valid_q <= east_current_valid;
      silent_q <= east_silent;
      following_valid_q <= east_following_valid;
      following_silent_q <= east_following_silent;
    end
  end

  always_ff @(posedge clk) begin
    current_id_q <= east_current_id;
    following_id_q <= east_following_id;
  end

  assign current_valid = current_valid_q;
  assign current_id = current_id_q;
  assign silent = silent_q;
  assign following_valid = following_valid_q;
  assign following_id = following_id_q;
  assign following_silent = following_silent_q;

  // Configuration requests
  logic [7:0]             request_q;
  logic [7:0]             grant_q;
  logic                   north_grant_seen_q;
  logic                   south_grant_seen_q;
  logic [CFG_UP_BITS-1:0] north_packet_q;
  logic [CFG_UP_BITS-1:0] south_packet_q;
  logic                   north_taken;
  logic                   south_taken;
  logic                   packet_valid_q;
  logic [CFG_UP_BITS-1:0] packet_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_q <= '0;
      grant_q <= '0;
      north_grant_seen_q <= 1'b0;
      south_grant_seen_q <= 1'b0;
      packet_valid_q <= 1'b0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (s == NORTH) begin
          request_q[s] <= north_up_valid;
        end else if (s == SOUTH) begin
          request_q[s] <= south_up_valid;
        end else if (s < COLUMN || (s >= 4 && s < SOUTH)) begin
          request_q[s] <= west_request[s];
        end else begin
          request_q[s] <= 1'b0;
        end
      end
      grant_q <= east_grant & REACH;
      north_grant_seen_q <= grant_q[NORTH];
      south_grant_seen_q <= grant_q[SOUTH];
      packet_valid_q <= north_taken || south_taken || west_packet_valid;
    end
  end

  always_ff @(posedge clk) begin
    north_packet_q <= north_up_data;
    south_packet_q <= south_up_data;
  end

  // The request flop at the pin doubles as the valid flop of the transfer
  assign north_taken = request_q[NORTH] && north_grant_seen_q;
  assign south_taken = request_q[SOUTH] && south_grant_seen_q;

  always_ff @(posedge clk) begin
    if (north_taken) begin
      packet_q <= north_packet_q;
    end else if (south_taken) begin
      packet_q <= south_packet_q;
    end else begin
      packet_q <= west_packet;
    end
  end

  assign east_request = request_q;
  assign west_grant = grant_q;
  assign north_up_ready = grant_q[NORTH];
  assign south_up_ready = grant_q[SOUTH];
  assign east_packet_valid = packet_valid_q;
  assign east_packet = packet_q;

  // Configuration accesses
  logic [7:0]             access_valid_q;
  logic [CFG_DN_BITS-1:0] access_q;
  logic [7:0]             dn_ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid_q <= '0;
      dn_ready_q <= '0;
    end else begin
      access_valid_q <= east_access_valid & REACH;
      for (int s = 0; s < 8; s++) begin
        if (s == NORTH) begin
          dn_ready_q[s] <= north_dn_ready;
        end else if (s == SOUTH) begin
          dn_ready_q[s] <= south_dn_ready;
        end else if (s < COLUMN || (s >= 4 && s < SOUTH)) begin
          dn_ready_q[s] <= west_dn_ready[s];
        end else begin
          dn_ready_q[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    access_q <= east_access;
  end

  assign west_access_valid = access_valid_q;
  assign west_access = access_q;
  assign north_dn_valid = access_valid_q[NORTH];
  assign south_dn_valid = access_valid_q[SOUTH];
  assign dn_data = access_q;
  assign east_dn_ready = dn_ready_q;

  assign empty = (start_valid_q == '0) && !packet_valid_q && (grant_q == '0)
               && (access_valid_q == '0);

endmodule
