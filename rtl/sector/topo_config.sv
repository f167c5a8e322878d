// Configuration registers and access engine. One access from cfg_dn is taken
// at a time and answered with one response word. Register writes are applied
// when the response is loaded into the candidate port, and the values for an
// event are sampled when it opens, so an event sees exactly the writes whose
// responses left before its event_start. Code table accesses wait in
// PORT until the classifier leaves the table port free.
module topo_config
  import topo_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic [2:0]       sector_id,
  input  logic             access_pending,
  input  logic             access_write,
  input  logic [6:0]       access_addr,
  input  logic [15:0]      access_data,
  input  logic [2:0]       access_origin,
  input  logic             response_take,
  output logic             response_valid,
  output logic [63:0]      response_data,
  output logic             table_request,
  output logic             table_write,
  output logic [7:0]       table_addr,
  output logic [63:0]      table_write_data,
  input  logic             table_grant,
  input  logic [63:0]      table_read_data,
  input  logic             sample,
  output logic             code_enable,
  output logic [15:0][9:0] seed_threshold,
  output logic [15:0][9:0] neighbor_threshold,
  output logic [15:0]      tau_emin,
  output logic [9:0]       tau_seed_min,
  output logic [7:0]       tau_core_min,
  output logic [6:0]       tau_width_max,
  output logic [6:0]       tau_box_max,
  input  logic [15:0]      count_events,
  input  logic [15:0]      count_fifo_ovfs,
  input  logic [15:0]      count_label_ovfs,
  input  logic [15:0]      count_run_drops,
  input  logic [15:0]      count_cfg_drops,
  input  logic [15:0]      count_reset_discards,
  input  logic [9:0]       max_event_cycles,
  output logic             busy
);

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_TAU_EMIN = 7'h02;
  localparam logic [6:0] ADDR_TAU_SEED_MIN = 7'h03;
  localparam logic [6:0] ADDR_TAU_CORE_MIN = 7'h04;
  localparam logic [6:0] ADDR_TAU_WIDTH_MAX = 7'h05;
  localparam logic [6:0] ADDR_TAU_BOX_MAX = 7'h06;
  localparam logic [6:0] ADDR_CODE_ADDR = 7'h07;
  localparam logic [6:0] ADDR_CODE_DATA = 7'h08;
  localparam logic [6:0] ADDR_EVENTS = 7'h09;
  localparam logic [6:0] ADDR_FIFO_OVFS = 7'h0A;
  localparam logic [6:0] ADDR_LABEL_OVFS = 7'h0B;
  localparam logic [6:0] ADDR_RUN_DROPS = 7'h0C;
  localparam logic [6:0] ADDR_CFG_DROPS = 7'h0D;
  localparam logic [6:0] ADDR_RESET_DISCARDS = 7'h0E;
  localparam logic [6:0] ADDR_MAX_EVENT_CYCLES = 7'h0F;

  localparam logic [7:0] VERSION = 8'h01;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_PORT,
    PHASE_READ,
    PHASE_RESPONSE
  } phase_t;

  phase_t phase;

  // live registers
  logic             control;
  logic [15:0]      live_tau_emin;
  logic [9:0]       live_tau_seed_min;
  logic [7:0]       live_tau_core_min;
  logic [6:0]       live_tau_width_max;
  logic [6:0]       live_tau_box_max;
  logic [9:0]       code_addr;
  logic [2:0][15:0] stage;
  logic [15:0][9:0] live_seed_threshold;
  logic [15:0][9:0] live_neighbor_threshold;

  logic        is_seed;
  logic        is_neighbor;
  logic        is_code_data;
  logic        mapped;
  logic        read_only;
  logic        error;
  logic        needs_port;
  logic [15:0] read_value;
  logic [15:0] write_value;
  logic [15:0] response_value;
  logic [15:0] table_quarter;
  logic        apply;

  // decode
  assign is_seed = access_addr[6:4] == 3'd1;
  assign is_neighbor = access_addr[6:4] == 3'd2;
  assign is_code_data = access_addr == ADDR_CODE_DATA;
  assign needs_port = is_code_data & (~access_write | (code_addr[1:0] == 2'd3));

  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    read_only = 1'b0;
    if (is_seed) begin
      read_value = {6'd0, live_seed_threshold[access_addr[3:0]]};
    end else if (is_neighbor) begin
      read_value = {6'd0, live_neighbor_threshold[access_addr[3:0]]};
    end else begin
      case (access_addr)
        ADDR_ID: begin
          read_value = {VERSION, 4'(CELLS_PER_CYCLE), 1'b0, sector_id};
          read_only = 1'b1;
        end
        ADDR_CONTROL: read_value = {15'd0, control};
        ADDR_TAU_EMIN: read_value = live_tau_emin;
        ADDR_TAU_SEED_MIN: read_value = {6'd0, live_tau_seed_min};
        ADDR_TAU_CORE_MIN: read_value = {8'd0, live_tau_core_min};
        ADDR_TAU_WIDTH_MAX: read_value = {9'd0, live_tau_width_max};
        ADDR_TAU_BOX_MAX: read_value = {9'd0, live_tau_box_max};
        ADDR_CODE_ADDR: read_value = {6'd0, code_addr};
        ADDR_CODE_DATA: read_value = '0;
        ADDR_EVENTS: begin
          read_value = count_events;
          read_only = 1'b1;
        end
        ADDR_FIFO_OVFS: begin
          read_value = count_fifo_ovfs;
          read_only = 1'b1;
        end
        ADDR_LABEL_OVFS: begin
          read_value = count_label_ovfs;
          read_only = 1'b1;
        end
        ADDR_RUN_DROPS: begin
          read_value = count_run_drops;
          read_only = 1'b1;
        end
        ADDR_CFG_DROPS: begin
          read_value = count_cfg_drops;
          read_only = 1'b1;
        end
        ADDR_RESET_DISCARDS: begin
          read_value = count_reset_discards;
          read_only = 1'b1;
        end
        ADDR_MAX_EVENT_CYCLES: begin
          read_value = {6'd0, max_event_cycles};
          read_only = 1'b1;
        end
        default: mapped = 1'b0;
      endcase
    end
  end

  assign error = ~mapped | (access_write & read_only);

  // the value a write leaves in its register
  always_comb begin
    write_value = access_data;
    if (is_seed | is_neighbor) begin
      write_value = {6'd0, access_data[9:0]};
    end else begin
      case (access_addr)
        ADDR_CONTROL: write_value = {15'd0, access_data[0]};
        ADDR_TAU_SEED_MIN: write_value = {6'd0, access_data[9:0]};
        ADDR_TAU_CORE_MIN: write_value = {8'd0, access_data[7:0]};
        ADDR_TAU_WIDTH_MAX: write_value = {9'd0, access_data[6:0]};
        ADDR_TAU_BOX_MAX: write_value = {9'd0, access_data[6:0]};
        ADDR_CODE_ADDR: write_value = {6'd0, access_data[9:0]};
        default: write_value = access_data;
      endcase
    end
  end

  always_comb begin
    if (~access_write) begin
      response_value = read_value;
    end else if (error) begin
      response_value = read_value;
    end else begin
      response_value = write_value;
    end
  end

  // access sequence
  assign table_quarter = table_read_data[16*code_addr[1:0] +: 16];

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
      response_data <= '0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (access_pending) begin
            response_data <= {1'b0, sector_id, access_write, error, access_origin, access_addr,
                              response_value, 32'd0};
            if (needs_port) begin
              phase <= PHASE_PORT;
            end else begin
              phase <= PHASE_RESPONSE;
            end
          end
        end
        PHASE_PORT: begin
          if (table_grant & access_write) begin
            phase <= PHASE_RESPONSE;
          end else if (table_grant) begin
            phase <= PHASE_READ;
          end
        end
        PHASE_READ: begin
          response_data[47:32] <= table_quarter;
          phase <= PHASE_RESPONSE;
        end
        PHASE_RESPONSE: begin
          if (response_take) begin
            phase <= PHASE_IDLE;
          end
        end
        default: phase <= PHASE_IDLE;
      endcase
    end
  end

  assign response_valid = phase == PHASE_RESPONSE;
  assign busy = phase != PHASE_IDLE;

  assign table_request = phase == PHASE_PORT;
  assign table_write = access_write;
  assign table_addr = code_addr[9:2];
  assign table_write_data = {access_data, stage[2], stage[1], stage[0]};

  // register writes
  assign apply = response_take & access_write & ~error;

  always_ff @(posedge clk) begin
    if (reset) begin
      control <= 1'b0;
      live_tau_emin <= 16'd64;
      live_tau_seed_min <= 10'd16;
      live_tau_core_min <= 8'd128;
      live_tau_width_max <= 7'd16;
      live_tau_box_max <= 7'd8;
      code_addr <= '0;
      for (int i = 0; i < 16; i++) begin
        live_seed_threshold[i] <= 10'd16;
        live_neighbor_threshold[i] <= 10'd4;
      end
    end else begin
      if (apply) begin
        if (is_seed) begin
          live_seed_threshold[access_addr[3:0]] <= access_data[9:0];
        end
        if (is_neighbor) begin
          live_neighbor_threshold[access_addr[3:0]] <= access_data[9:0];
        end
        case (access_addr)
          ADDR_CONTROL: control <= access_data[0];
          ADDR_TAU_EMIN: live_tau_emin <= access_data;
          ADDR_TAU_SEED_MIN: live_tau_seed_min <= access_data[9:0];
          ADDR_TAU_CORE_MIN: live_tau_core_min <= access_data[7:0];
          ADDR_TAU_WIDTH_MAX: live_tau_width_max <= access_data[6:0];
          ADDR_TAU_BOX_MAX: live_tau_box_max <= access_data[6:0];
          ADDR_CODE_ADDR: code_addr <= access_data[9:0];
          default: ;
        endcase
      end
      if (response_take & is_code_data) begin
        code_addr <= code_addr + 10'd1;
      end
    end
  end

  // staged quarters of a table word
  always_ff @(posedge clk) begin
    if (response_take & is_code_data & access_write & (code_addr[1:0] != 2'd3)) begin
      stage[code_addr[1:0]] <= access_data;
    end
  end

  // values of the open event
  always_ff @(posedge clk) begin
    if (reset) begin
      code_enable <= 1'b0;
      tau_emin <= 16'd64;
      tau_seed_min <= 10'd16;
      tau_core_min <= 8'd128;
      tau_width_max <= 7'd16;
      tau_box_max <= 7'd8;
      for (int i = 0; i < 16; i++) begin
        seed_threshold[i] <= 10'd16;
        neighbor_threshold[i] <= 10'd4;
      end
    end else if (sample) begin
      code_enable <= control;
      tau_emin <= live_tau_emin;
      tau_seed_min <= live_tau_seed_min;
      tau_core_min <= live_tau_core_min;
      tau_width_max <= live_tau_width_max;
      tau_box_max <= live_tau_box_max;
      seed_threshold <= live_seed_threshold;
      neighbor_threshold <= live_neighbor_threshold;
    end
  end

endmodule
