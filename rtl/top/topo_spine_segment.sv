// Spine registers of one column: event starts and configuration requests run
// east to the formatter and router, configuration accesses, grants, the open
// events and the silent sectors run west. Every bit is registered once per
// column, and the sector-side bits of these registers are the flops at the
// sector pins.
module topo_spine_segment
  import topo_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                   clk,
  input  logic                   rst,

  // event starts
  input  logic                   north_start,
  input  logic                   south_start,
  input  logic [9:0]             north_event_id,
  input  logic [9:0]             south_event_id,
  input  logic [1:0]             west_start_valid,
  input  logic [19:0]            west_start_id,
  output logic [1:0]             east_start_valid,
  output logic [19:0]            east_start_id,
  input  logic [15:0]            west_start_sectors,
  output logic [15:0]            east_start_sectors,

  // open events and silent sectors
  input  logic [1:0]             east_open,
  output logic [1:0]             open_events,
  input  logic [15:0]            east_silent,
  output logic [15:0]            silent,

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

  // Event starts
  logic [9:0]  north_id_q;
  logic [9:0]  south_id_q;
  logic [1:0]  start_valid_q;
  logic [19:0] start_id_q;

  always_ff @(posedge clk) begin
    north_id_q <= north_event_id;
    south_id_q <= south_event_id;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (north_start && north_id_q[0] == p[0]) begin
        start_id_q[10*p +: 10] <= north_id_q;
      end else if (south_start && south_id_q[0] == p[0]) begin
        start_id_q[10*p +: 10] <= south_id_q;
      end else begin
        start_id_q[10*p +: 10] <= west_start_id[10*p +: 10];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_valid_q <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        start_valid_q[p] <= (north_start && north_id_q[0] == p[0])
                         || (south_start && south_id_q[0] == p[0])
                         || west_start_valid[p];
      end
    end
  end

  assign east_start_valid = start_valid_q;
  assign east_start_id = start_id_q;

  // Started sectors by parity, bit 8p + sector
  logic [15:0] own_starts;
  logic [15:0] start_sectors_q;

  always_comb begin
    own_starts = '0;
    for (int p = 0; p < 2; p++) begin
      own_starts[8*p + NORTH] = north_start && north_id_q[0] == p[0];
      own_starts[8*p + SOUTH] = south_start && south_id_q[0] == p[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_sectors_q <= '0;
    end else begin
      start_sectors_q <= own_starts | west_start_sectors;
    end
  end

  assign east_start_sectors = start_sectors_q;

  // Open events and silent sectors
  logic [1:0]  open_q;
  logic [15:0] silent_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= '0;
      silent_q <= '0;
    end else begin
      open_q <= east_open;
      silent_q <= east_silent;
    end
  end

  assign open_events = open_q;
  assign silent = silent_q;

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
