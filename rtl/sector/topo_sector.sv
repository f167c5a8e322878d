// Sector partition: link receiver and FIFO, header unpack, threshold
// classifier, configuration registers and candidate port around the cluster
// engine. All core logic runs on one gated clock; the gate enable, the reset
// synchronizer, the FIFO occupancy compare and the cfg_dn pin registers are
// on the ungated branch.
module topo_sector (
  input  logic         link_clk,
  input  logic         link_rst_n,
  input  logic         link_valid,
  input  logic [127:0] link_data,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [2:0]   sector_id,
  output logic         cand_valid,
  input  logic         cand_ready,
  output logic [66:0]  cand_data,
  output logic         cfg_up_valid,
  input  logic         cfg_up_ready,
  output logic [30:0]  cfg_up_data,
  input  logic         cfg_dn_valid,
  output logic         cfg_dn_ready,
  input  logic [26:0]  cfg_dn_data,
  output logic         event_start,
  output logic [9:0]   event_id,
  output logic         sector_idle,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // resets
  logic link_reset_next;
  logic link_reset;
  logic core_reset_next;
  logic core_reset;

  // clocking
  logic core_gclk;
  logic clock_enable;
  logic activity;

  // link and FIFO
  logic         rx_valid;
  logic [127:0] rx_data;
  logic         read_allow;
  logic         read_valid;
  logic [127:0] read_data;
  logic         fifo_not_empty;
  logic         link_follow;
  logic         fifo_reset_active;

  // header
  logic        word_valid;
  logic        word_cell;
  logic        word_abort;
  logic        word_by_reset;
  logic        word_open;
  logic [7:0]  word_index;
  logic [9:0]  word_event_id;
  logic [79:0] word_energy;
  logic        packet_valid;
  logic [27:0] packet_data;
  logic        header_busy;
  logic        cfg_drop;
  logic        up_busy;

  // classifier
  logic        entry_valid;
  logic        entry_cell;
  logic        entry_abort;
  logic        entry_by_reset;
  logic [7:0]  entry_index;
  logic [9:0]  entry_event_id;
  logic [79:0] entry_energy;
  logic [7:0]  entry_member;
  logic [7:0]  entry_seed;
  logic        entry_retire;
  logic        sample;

  // engine
  logic        cell_valid;
  logic        cell_ready;
  logic [7:0]  cell_index;
  logic [9:0]  cell_event_id;
  logic [79:0] cell_energy;
  logic [7:0]  cell_member;
  logic [7:0]  cell_seed;
  logic        event_abort;
  logic        abort_by_reset;
  logic        result_valid;
  logic        result_ready;
  logic [1:0]  result_kind;
  logic        result_parity;
  logic [63:0] result_data;
  logic        engine_busy;

  // configuration
  logic             access_pending;
  logic             access_busy;
  logic             access_write;
  logic [6:0]       access_addr;
  logic [15:0]      access_data;
  logic [2:0]       access_origin;
  logic             access_done;
  logic             response_valid;
  logic [63:0]      response_data;
  logic             response_take;
  logic             response_sent;
  logic             response_done;
  logic             config_busy;
  logic             table_request;
  logic             table_write;
  logic [7:0]       table_addr;
  logic [63:0]      table_write_data;
  logic             table_grant;
  logic [63:0]      table_read_data;
  logic             code_enable;
  logic [15:0][9:0] seed_threshold;
  logic [15:0][9:0] neighbor_threshold;
  logic [15:0]      tau_emin;
  logic [9:0]       tau_seed_min;
  logic [7:0]       tau_core_min;
  logic [6:0]       tau_width_max;
  logic [6:0]       tau_box_max;

  // candidate port
  logic        cand_busy;
  logic [15:0] count_events;
  logic [15:0] count_fifo_ovfs;
  logic [15:0] count_label_ovfs;
  logic [15:0] count_run_drops;
  logic [15:0] count_cfg_drops;
  logic [15:0] count_reset_discards;
  logic [9:0]  max_event_cycles;

  // scan chains are stitched in layout
  assign scan_out = 8'd0;

  // resets
  topo_reset u_link_reset (
    .clk(link_clk),
    .rst_n(link_rst_n),
    .reset_next(link_reset_next),
    .reset(link_reset)
  );

  topo_reset u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .reset_next(core_reset_next),
    .reset(core_reset)
  );

  // clock gate, ungated branch
  assign activity = fifo_not_empty | header_busy | engine_busy | access_busy | config_busy
                  | up_busy | cand_busy;

  topo_clock u_clock (
    .clk(core_clk),
    .scan_en(scan_en),
    .reset_next(core_reset_next),
    .reset(core_reset),
    .fifo_reset_active(fifo_reset_active),
    .activity(activity),
    .gated_clk(core_gclk),
    .enable(clock_enable),
    .sector_idle(sector_idle)
  );

  // link
  topo_link_rx u_link_rx (
    .clk(link_clk),
    .reset(link_reset),
    .link_valid(link_valid),
    .link_data(link_data),
    .word_valid(rx_valid),
    .word_data(rx_data)
  );

  topo_fifo u_fifo (
    .link_clk(link_clk),
    .link_reset_next(link_reset_next),
    .link_reset(link_reset),
    .write_valid(rx_valid),
    .write_data(rx_data),
    .core_clk(core_clk),
    .core_gclk(core_gclk),
    .core_reset_next(core_reset_next),
    .core_reset(core_reset),
    .read_allow(read_allow),
    .read_valid(read_valid),
    .read_data(read_data),
    .not_empty(fifo_not_empty),
    .link_follow(link_follow),
    .reset_active(fifo_reset_active)
  );

  // header
  topo_header u_header (
    .clk(core_gclk),
    .reset(core_reset),
    .read_valid(read_valid),
    .read_data(read_data),
    .link_follow(link_follow),
    .entry_retire(entry_retire),
    .read_allow(read_allow),
    .word_valid(word_valid),
    .word_cell(word_cell),
    .word_abort(word_abort),
    .word_by_reset(word_by_reset),
    .word_open(word_open),
    .word_index(word_index),
    .word_event_id(word_event_id),
    .word_energy(word_energy),
    .packet_valid(packet_valid),
    .packet_data(packet_data),
    .busy(header_busy)
  );

  topo_header_up_queue u_up_queue (
    .clk(core_gclk),
    .reset(core_reset),
    .sector_id(sector_id),
    .packet_valid(packet_valid),
    .packet_data(packet_data),
    .up_ready(cfg_up_ready),
    .up_valid(cfg_up_valid),
    .up_data(cfg_up_data),
    .drop(cfg_drop),
    .busy(up_busy)
  );

  // classifier
  topo_classifier u_classifier (
    .clk(core_gclk),
    .reset(core_reset),
    .word_valid(word_valid),
    .word_cell(word_cell),
    .word_abort(word_abort),
    .word_by_reset(word_by_reset),
    .word_open(word_open),
    .word_index(word_index),
    .word_event_id(word_event_id),
    .word_energy(word_energy),
    .code_enable(code_enable),
    .seed_threshold(seed_threshold),
    .neighbor_threshold(neighbor_threshold),
    .table_request(table_request),
    .table_write(table_write),
    .table_addr(table_addr),
    .table_write_data(table_write_data),
    .table_grant(table_grant),
    .table_read_data(table_read_data),
    .sample(sample),
    .event_start(event_start),
    .event_id(event_id),
    .entry_valid(entry_valid),
    .entry_cell(entry_cell),
    .entry_abort(entry_abort),
    .entry_by_reset(entry_by_reset),
    .entry_index(entry_index),
    .entry_event_id(entry_event_id),
    .entry_energy(entry_energy),
    .entry_member(entry_member),
    .entry_seed(entry_seed)
  );

  topo_classifier_queue u_cell_queue (
    .clk(core_gclk),
    .reset(core_reset),
    .push(entry_valid),
    .push_cell(entry_cell),
    .push_abort(entry_abort),
    .push_by_reset(entry_by_reset),
    .push_index(entry_index),
    .push_event_id(entry_event_id),
    .push_energy(entry_energy),
    .push_member(entry_member),
    .push_seed(entry_seed),
    .cell_valid(cell_valid),
    .cell_ready(cell_ready),
    .cell_index(cell_index),
    .cell_event_id(cell_event_id),
    .cell_energy(cell_energy),
    .cell_member(cell_member),
    .cell_seed(cell_seed),
    .event_abort(event_abort),
    .abort_by_reset(abort_by_reset),
    .retire(entry_retire)
  );

  // cluster engine
  topo_cluster_engine u_engine (
    .clk(core_gclk),
    .rst(core_reset),
    .sector_id(sector_id),
    .tau_emin(tau_emin),
    .tau_seed_min(tau_seed_min),
    .tau_core_min(tau_core_min),
    .tau_width_max(tau_width_max),
    .tau_box_max(tau_box_max),
    .cell_valid(cell_valid),
    .cell_ready(cell_ready),
    .cell_index(cell_index),
    .cell_event_id(cell_event_id),
    .cell_energy(cell_energy),
    .cell_member(cell_member),
    .cell_seed(cell_seed),
    .event_abort(event_abort),
    .abort_by_reset(abort_by_reset),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_kind(result_kind),
    .result_parity(result_parity),
    .result_data(result_data),
    .busy(engine_busy)
  );

  // configuration
  topo_config_port u_config_port (
    .clk(core_clk),
    .reset_next(core_reset_next),
    .reset(core_reset),
    .dn_valid(cfg_dn_valid),
    .dn_data(cfg_dn_data),
    .done(access_done),
    .sent(response_done),
    .dn_ready(cfg_dn_ready),
    .pending(access_pending),
    .busy(access_busy),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_data(access_data),
    .access_origin(access_origin)
  );

  // the gated side moves only on edges that the gate lets through
  assign access_done = response_take & clock_enable;
  assign response_done = response_sent & clock_enable;

  topo_config u_config (
    .clk(core_gclk),
    .reset(core_reset),
    .sector_id(sector_id),
    .access_pending(access_pending),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_data(access_data),
    .access_origin(access_origin),
    .response_take(response_take),
    .response_valid(response_valid),
    .response_data(response_data),
    .table_request(table_request),
    .table_write(table_write),
    .table_addr(table_addr),
    .table_write_data(table_write_data),
    .table_grant(table_grant),
    .table_read_data(table_read_data),
    .sample(sample),
    .code_enable(code_enable),
    .seed_threshold(seed_threshold),
    .neighbor_threshold(neighbor_threshold),
    .tau_emin(tau_emin),
    .tau_seed_min(tau_seed_min),
    .tau_core_min(tau_core_min),
    .tau_width_max(tau_width_max),
    .tau_box_max(tau_box_max),
    .count_events(count_events),
    .count_fifo_ovfs(count_fifo_ovfs),
    .count_label_ovfs(count_label_ovfs),
    .count_run_drops(count_run_drops),
    .count_cfg_drops(count_cfg_drops),
    .count_reset_discards(count_reset_discards),
    .max_event_cycles(max_event_cycles),
    .busy(config_busy)
  );

  // candidate port
  topo_cand u_cand (
    .clk(core_gclk),
    .reset(core_reset),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_data(cand_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_kind(result_kind),
    .result_parity(result_parity),
    .result_data(result_data),
    .response_valid(response_valid),
    .response_data(response_data),
    .response_take(response_take),
    .response_sent(response_sent),
    .cfg_drop(cfg_drop),
    .count_events(count_events),
    .count_fifo_ovfs(count_fifo_ovfs),
    .count_label_ovfs(count_label_ovfs),
    .count_run_drops(count_run_drops),
    .count_cfg_drops(count_cfg_drops),
    .count_reset_discards(count_reset_discards),
    .max_event_cycles(max_event_cycles),
    .busy(cand_busy)
  );

endmodule
