// Lirone-TOPO top level. Eight sectors sit in two rows of four along the
// spine; column c holds sectors c (north) and c + 4 (south). Four column stages
// merge the sectors' candidate ports west to east into one sorted stream for
// the sorter and formatter at the east end, and the configuration router at
// the same end serves the packets that the sectors forward.
module topo_top
  import topo_pkg::*;
(
  input  logic         link_clk,
  input  logic         link_rst_n,
  input  logic         link0_valid,
  input  logic [127:0] link0_data,
  input  logic         link1_valid,
  input  logic [127:0] link1_data,
  input  logic         link2_valid,
  input  logic [127:0] link2_data,
  input  logic         link3_valid,
  input  logic [127:0] link3_data,
  input  logic         link4_valid,
  input  logic [127:0] link4_data,
  input  logic         link5_valid,
  input  logic [127:0] link5_data,
  input  logic         link6_valid,
  input  logic [127:0] link6_data,
  input  logic         link7_valid,
  input  logic [127:0] link7_data,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         beam_sync,
  output logic         out_valid,
  output logic [65:0]  out_data,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Spine stream word: EVENT_ID, sector, port word
  localparam int WORD_BITS = CAND_BITS + 13;

  // Sector ports
  logic                   link_valid [8];
  logic [LINK_BITS-1:0]   link_data [8];
  logic [7:0]             cand_valid;
  logic [7:0]             cand_ready;
  logic [CAND_BITS-1:0]   cand_data [8];
  logic [7:0]             cfg_up_valid;
  logic [7:0]             cfg_up_ready;
  logic [CFG_UP_BITS-1:0] cfg_up_data [8];
  logic [7:0]             cfg_dn_valid;
  logic [7:0]             cfg_dn_ready;
  logic [CFG_DN_BITS-1:0] cfg_dn_data [8];
  logic [7:0]             event_start;
  logic [9:0]             event_id [8];
  logic [7:0]             sector_idle;
  logic [7:0]             chain [9];

  assign link_valid[0] = link0_valid;
  assign link_data[0] = link0_data;
  assign link_valid[1] = link1_valid;
  assign link_data[1] = link1_data;
  assign link_valid[2] = link2_valid;
  assign link_data[2] = link2_data;
  assign link_valid[3] = link3_valid;
  assign link_data[3] = link3_data;
  assign link_valid[4] = link4_valid;
  assign link_data[4] = link4_data;
  assign link_valid[5] = link5_valid;
  assign link_data[5] = link5_data;
  assign link_valid[6] = link6_valid;
  assign link_data[6] = link6_data;
  assign link_valid[7] = link7_valid;
  assign link_data[7] = link7_data;

  // Scan chains thread sectors 0, 1, 2, 3, 7, 6, 5, 4

  assign chain[0] = scan_in;
  assign scan_out = chain[8];

  topo_sector u_sector0 (
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .link_valid(link_valid[0]),
    .link_data(link_data[0]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sector_id(3'd0),
    .cand_valid(cand_valid[0]),
    .cand_ready(cand_ready[0]),
    .cand_data(cand_data[0]),
    .cfg_up_valid(cfg_up_valid[0]),
    .cfg_up_ready(cfg_up_ready[0]),
    .cfg_up_data(cfg_up_data[0]),
    .cfg_dn_valid(cfg_dn_valid[0]),
    .cfg_dn_ready(cfg_dn_ready[0]),
    .cfg_dn_data(cfg_dn_data[0]),
    .event_start(event_start[0]),
    .event_id(event_id[0]),
    .sector_idle(sector_idle[0]),
    .scan_en(scan_en),
    .scan_in(chain[0]),
    .scan_out(chain[1])
  );

  topo_sector u_sector1 (
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .link_valid(link_valid[1]),
    .link_data(link_data[1]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sector_id(3'd1),
    .cand_valid(cand_valid[1]),
    .cand_ready(cand_ready[1]),
    .cand_data(cand_data[1]),
    .cfg_up_valid(cfg_up_valid[1]),
    .cfg_up_ready(cfg_up_ready[1]),
    .cfg_up_data(cfg_up_data[1]),
    .cfg_dn_valid(cfg_dn_valid[1]),
    .cfg_dn_ready(cfg_dn_ready[1]),
    .cfg_dn_data(cfg_dn_data[1]),
    .event_start(event_start[1]),
    .event_id(event_id[1]),
    .sector_idle(sector_idle[1]),
    .scan_en(scan_en),
    .scan_in(chain[1]),
    .scan_out(chain[2])
  );

  topo_sector u_sector2 (
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .link_valid(link_valid[2]),
    .link_data(link_data[2]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sector_id(3'd2),
    .cand_valid(cand_valid[2]),
    .cand_ready(cand_ready[2]),
    .cand_data(cand_data[2]),
    .cfg_up_valid(cfg_up_valid[2]),
    .cfg_up_ready(cfg_up_ready[2]),
    .cfg_up_data(cfg_up_data[2]),
    .cfg_dn_valid(cfg_dn_valid[2]),
    .cfg_dn_ready(cfg_dn_ready[2]),
    .cfg_dn_data(cfg_dn_data[2]),
    .event_start(event_start[2]),
    .event_id(event_id[2]),
    .sector_idle(sector_idle[2]),
    .scan_en(scan_en),
    .scan_in(chain[2]),
    .scan_out(chain[3])
  );

  topo_sector u_sector3 (
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .link_valid(link_valid[3]),
    .link_data(link_data[3]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sector_id(3'd3),
    .cand_valid(cand_valid[3]),
    .cand_ready(cand_ready[3]),
    .cand_data(cand_data[3]),
    .cfg_up_valid(cfg_up_valid[3]),
    .cfg_up_ready(cfg_up_ready[3]),
    .cfg_up_data(cfg_up_data[3]),
    .cfg_dn_valid(cfg_dn_valid[3]),
    .cfg_dn_ready(cfg_dn_ready[3]),
    .cfg_dn_data(cfg_dn_data[3]),
    .event_start(event_start[3]),
    .event_id(event_id[3]),
    .sector_idle(sector_idle[3]),
    .scan_en(scan_en),
    .scan_in(chain[3]),
    .scan_out(chain[4])
  );

  topo_sector u_sector4 (
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .link_valid(link_valid[4]),
    .link_data(link_data[4]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sector_id(3'd4),
    .cand_valid(cand_valid[4]),
    .cand_ready(cand_ready[4]),
    .cand_data(cand_data[4]),
    .cfg_up_valid(cfg_up_valid[4]),
    .cfg_up_ready(cfg_up_ready[4]),
    .cfg_up_data(cfg_up_data[4]),
    .cfg_dn_valid(cfg_dn_valid[4]),
    .cfg_dn_ready(cfg_dn_ready[4]),
    .cfg_dn_data(cfg_dn_data[4]),
    .event_start(event_start[4]),
    .event_id(event_id[4]),
    .sector_idle(sector_idle[4]),
    .scan_en(scan_en),
    .scan_in(chain[7]),
    .scan_out(chain[8])
  );

  topo_sector u_sector5 (
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .link_valid(link_valid[5]),
    .link_data(link_data[5]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sector_id(3'd5),
    .cand_valid(cand_valid[5]),
    .cand_ready(cand_ready[5]),
    .cand_data(cand_data[5]),
    .cfg_up_valid(cfg_up_valid[5]),
    .cfg_up_ready(cfg_up_ready[5]),
    .cfg_up_data(cfg_up_data[5]),
    .cfg_dn_valid(cfg_dn_valid[5]),
    .cfg_dn_ready(cfg_dn_ready[5]),
    .cfg_dn_data(cfg_dn_data[5]),
    .event_start(event_start[5]),
    .event_id(event_id[5]),
    .sector_idle(sector_idle[5]),
    .scan_en(scan_en),
    .scan_in(chain[6]),
    .scan_out(chain[7])
  );

  topo_sector u_sector6 (
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .link_valid(link_valid[6]),
    .link_data(link_data[6]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sector_id(3'd6),
    .cand_valid(cand_valid[6]),
    .cand_ready(cand_ready[6]),
    .cand_data(cand_data[6]),
    .cfg_up_valid(cfg_up_valid[6]),
    .cfg_up_ready(cfg_up_ready[6]),
    .cfg_up_data(cfg_up_data[6]),
    .cfg_dn_valid(cfg_dn_valid[6]),
    .cfg_dn_ready(cfg_dn_ready[6]),
    .cfg_dn_data(cfg_dn_data[6]),
    .event_start(event_start[6]),
    .event_id(event_id[6]),
    .sector_idle(sector_idle[6]),
    .scan_en(scan_en),
    .scan_in(chain[5]),
    .scan_out(chain[6])
  );

  topo_sector u_sector7 (
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .link_valid(link_valid[7]),
    .link_data(link_data[7]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sector_id(3'd7),
    .cand_valid(cand_valid[7]),
    .cand_ready(cand_ready[7]),
    .cand_data(cand_data[7]),
    .cfg_up_valid(cfg_up_valid[7]),
    .cfg_up_ready(cfg_up_ready[7]),
    .cfg_up_data(cfg_up_data[7]),
    .cfg_dn_valid(cfg_dn_valid[7]),
    .cfg_dn_ready(cfg_dn_ready[7]),
    .cfg_dn_data(cfg_dn_data[7]),
    .event_start(event_start[7]),
    .event_id(event_id[7]),
    .sector_idle(sector_idle[7]),
    .scan_en(scan_en),
    .scan_in(chain[4]),
    .scan_out(chain[5])
  );

  // Reset synchronizer and idle control on the ungated clock
  logic       reset_sync_n;
  logic       reset_sync;
  logic       rst;
  logic       gate_enable;
  logic [7:0] start_seen;
  logic       pipeline_empty;
  logic [15:0] gap_cycles;

  topo_sync #(
    .WIDTH(1)
  ) u_reset_sync (
    .clk(core_clk),
    .async_in(core_rst_n),
    .sync_out(reset_sync_n)
  );

  assign reset_sync = !reset_sync_n;

  topo_idle_control u_idle_control (
    .clk(core_clk),
    .reset_sync(reset_sync),
    .beam_sync(beam_sync),
    .sector_idle(sector_idle),
    .up_valid(cfg_up_valid),
    .event_start(event_start),
    .gap_cycles(gap_cycles),
    .pipeline_empty(pipeline_empty),
    .rst(rst),
    .gate_enable(gate_enable),
    .start_seen(start_seen)
  );

  // Clock gates
  logic [3:0] column_clk;
  logic       sorter_clk;
  logic       router_clk;
  logic       formatter_clk;

  for (genvar c = 0; c < 4; c++) begin : g_column_gate
    topo_clock_gate u_gate (
      .clk(core_clk),
      .enable(gate_enable),
      .test_enable(scan_en),
      .gated_clk(column_clk[c])
    );
  end

  topo_clock_gate u_sorter_gate (
    .clk(core_clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(sorter_clk)
  );

  topo_clock_gate u_router_gate (
    .clk(core_clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(router_clk)
  );

  topo_clock_gate u_formatter_gate (
    .clk(core_clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(formatter_clk)
  );

  // Spine buses, indexed by the column that drives them; index 4 is the east end
  logic                   stream_valid [5];
  logic [WORD_BITS-1:0]   stream_data [5];
  logic                   stream_ready [5];
  logic [7:0]             start_valid [5];
  logic [79:0]            start_id [5];
  logic                   current_valid [5];
  logic [9:0]             current_id [5];
  logic [7:0]             silent [5];
  logic                   following_valid [5];
  logic [9:0]             following_id [5];
  logic [7:0]             following_silent [5];
  logic [7:0]             request [5];
  logic [7:0]             grant [5];
  logic                   packet_valid [5];
  logic [CFG_UP_BITS-1:0] packet [5];
  logic [7:0]             access_valid [5];
  logic [CFG_DN_BITS-1:0] access [5];
  logic [7:0]             access_ready [5];
  logic [3:0]             column_empty;
  logic [3:0]             segment_empty;

  assign stream_valid[0] = 1'b0;
  assign stream_data[0] = '0;
  assign start_valid[0] = '0;
  assign start_id[0] = '0;
  assign request[0] = '0;
  assign packet_valid[0] = 1'b0;
  assign packet[0] = '0;
  assign access_ready[0] = '0;

  for (genvar c = 0; c < 4; c++) begin : g_column
    topo_spine_segment #(
      .COLUMN(c)
    ) u_segment (
      .clk(column_clk[c]),
      .rst(rst),
      .north_start(start_seen[c]),
      .south_start(start_seen[c + 4]),
      .north_event_id(event_id[c]),
      .south_event_id(event_id[c + 4]),
      .west_start_valid(start_valid[c]),
      .west_start_id(start_id[c]),
      .east_start_valid(start_valid[c + 1]),
      .east_start_id(start_id[c + 1]),
      .east_current_valid(current_valid[c + 1]),
      .east_current_id(current_id[c + 1]),
      .current_valid(current_valid[c]),
      .current_id(current_id[c]),
      .east_silent(silent[c + 1]),
      .silent(silent[c]),
      .east_following_valid(following_valid[c + 1]),
      .east_following_id(following_id[c + 1]),
      .following_valid(following_valid[c]),
      .following_id(following_id[c]),
      .east_following_silent(following_silent[c + 1]),
      .following_silent(following_silent[c]),
      .north_up_valid(cfg_up_valid[c]),
      .north_up_data(cfg_up_data[c]),
      .north_up_ready(cfg_up_ready[c]),
      .south_up_valid(cfg_up_valid[c + 4]),
      .south_up_data(cfg_up_data[c + 4]),
      .south_up_ready(cfg_up_ready[c + 4]),
      .west_request(request[c]),
      .east_request(request[c + 1]),
      .east_grant(grant[c + 1]),
      .west_grant(grant[c]),
      .west_packet_valid(packet_valid[c]),
      .west_packet(packet[c]),
      .east_packet_valid(packet_valid[c + 1]),
      .east_packet(packet[c + 1]),
      .east_access_valid(access_valid[c + 1]),
      .east_access(access[c + 1]),
      .west_access_valid(access_valid[c]),
      .west_access(access[c]),
      .north_dn_valid(cfg_dn_valid[c]),
      .south_dn_valid(cfg_dn_valid[c + 4]),
      .dn_data(cfg_dn_data[c]),
      .north_dn_ready(cfg_dn_ready[c]),
      .south_dn_ready(cfg_dn_ready[c + 4]),
      .west_dn_ready(access_ready[c]),
      .east_dn_ready(access_ready[c + 1]),
      .empty(segment_empty[c])
    );

    assign cfg_dn_data[c + 4] = cfg_dn_data[c];

    topo_column_stage #(
      .COLUMN(c)
    ) u_stage (
      .clk(column_clk[c]),
      .rst(rst),
      .north_valid(cand_valid[c]),
      .north_data(cand_data[c]),
      .north_ready(cand_ready[c]),
      .south_valid(cand_valid[c + 4]),
      .south_data(cand_data[c + 4]),
      .south_ready(cand_ready[c + 4]),
      .west_valid(stream_valid[c]),
      .west_data(stream_data[c]),
      .west_ready(stream_ready[c]),
      .current_valid(current_valid[c]),
      .current_id(current_id[c]),
      .silent(silent[c]),
      .following_valid(following_valid[c]),
      .following_id(following_id[c]),
      .following_silent(following_silent[c]),
      .out_valid(stream_valid[c + 1]),
      .out_data(stream_data[c + 1]),
      .out_ready(stream_ready[c + 1]),
      .empty(column_empty[c])
    );
  end

  // Sorter, router and formatter at the east end
  logic        router_response_valid;
  logic [63:0] router_response;
  logic        router_response_ready;
  logic        response_arrived;
  logic [7:0]  response_fill;
  logic        push;
  logic [2:0]  push_sector;
  logic [63:0] push_payload;
  logic [39:0] push_keys;
  logic        sorter_load;
  logic        sorter_head_valid;
  logic [63:0] sorter_head_payload;
  logic        sorter_full;
  logic        buffer_valid;
  logic [63:0] buffer_payload;
  logic        sorter_empty;
  logic        frame_started;
  logic        frame_late;
  logic        router_empty;
  logic        formatter_empty;

  topo_insertion_sorter u_sorter (
    .clk(sorter_clk),
    .rst(rst),
    .push(push),
    .push_sector(push_sector),
    .push_payload(push_payload),
    .push_keys(push_keys),
    .load(sorter_load),
    .head_valid(sorter_head_valid),
    .head_payload(sorter_head_payload),
    .full(sorter_full),
    .buffer_valid(buffer_valid),
    .buffer_payload(buffer_payload),
    .empty(sorter_empty)
  );

  topo_config_router u_router (
    .clk(router_clk),
    .rst(rst),
    .request(request[4]),
    .grant(grant[4]),
    .packet_valid(packet_valid[4]),
    .packet(packet[4]),
    .access_valid(access_valid[4]),
    .access(access[4]),
    .access_ready(access_ready[4]),
    .response_valid(router_response_valid),
    .response(router_response),
    .response_ready(router_response_ready),
    .response_arrived(response_arrived),
    .response_fill(response_fill),
    .frame_started(frame_started),
    .frame_late(frame_late),
    .gap_cycles(gap_cycles),
    .empty(router_empty)
  );

  topo_output_formatter u_formatter (
    .clk(formatter_clk),
    .rst(rst),
    .in_valid(stream_valid[4]),
    .in_data(stream_data[4]),
    .in_ready(stream_ready[4]),
    .start_valid(start_valid[4]),
    .start_id(start_id[4]),
    .current_valid(current_valid[4]),
    .current_id(current_id[4]),
    .silent(silent[4]),
    .following_valid(following_valid[4]),
    .following_id(following_id[4]),
    .following_silent(following_silent[4]),
    .router_response_valid(router_response_valid),
    .router_response(router_response),
    .router_response_ready(router_response_ready),
    .response_arrived(response_arrived),
    .response_fill(response_fill),
    .push(push),
    .push_sector(push_sector),
    .push_payload(push_payload),
    .push_keys(push_keys),
    .sorter_load(sorter_load),
    .sorter_head_valid(sorter_head_valid),
    .sorter_head_payload(sorter_head_payload),
    .sorter_full(sorter_full),
    .buffer_valid(buffer_valid),
    .buffer_payload(buffer_payload),
    .sorter_empty(sorter_empty),
    .frame_started(frame_started),
    .frame_late(frame_late),
    .out_valid(out_valid),
    .out_data(out_data),
    .empty(formatter_empty)
  );

  // Pipeline empty, one flop per column and one at the east end on the
  // ungated clock, so the idle decision does not wait on a spine-long AND.
  // The idle control allows for the extra cycle.
  logic [3:0] column_empty_q;
  logic       east_empty_q;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      column_empty_q <= '0;
      east_empty_q <= 1'b0;
    end else begin
      column_empty_q <= column_empty & segment_empty;
      east_empty_q <= router_empty && formatter_empty;
    end
  end

  assign pipeline_empty = (&column_empty_q) && east_empty_q;

endmodule
