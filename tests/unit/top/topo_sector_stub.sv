// Behavioral stand-in for topo_sector, for the top unit test only.
// Link words with DATA = 0, PKT_VALID = 0 and a nonzero op code in bits
// [79:76] script the core side: 1 event start (id [9:0]), 2 candidate-port
// word ([66:65] kind, [64] parity, [63:0] payload), 3 busy level ([0]),
// 4 pause ([15:0] core cycles). Packets are forwarded as the sector does.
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

  logic [127:0] commands [$];
  logic [30:0]  packets [$];
  logic [66:0]  words [$];
  logic [66:0]  responses [$];
  logic         rst_meta;
  logic         rst;
  logic         busy;
  int           pause;
  logic         access_pending;
  logic [26:0]  access;
  int           access_timer;
  logic [15:0]  registers [64];
  int           cfg_drops;

  assign scan_out = 8'd0;

  // Link side
  always @(posedge link_clk) begin
    if (link_rst_n && link_valid) begin
      if (link_data[99]) begin
        if (packets.size() < 4) begin
          packets.push_back({link_data[100], link_data[104:101], link_data[111:105],
                             link_data[127:112], sector_id});
        end else begin
          cfg_drops++;
        end
      end else if (!link_data[80] && link_data[79:76] != 4'd0) begin
        commands.push_back(link_data);
      end
    end
  end

  always @(posedge core_clk) begin
    rst_meta <= !core_rst_n;
    rst <= rst_meta;
  end

  function automatic logic mapped(input logic [6:0] addr);
    return (addr <= 7'h0E) || (addr >= 7'h10 && addr <= 7'h2F);
  endfunction

  function automatic logic read_only(input logic [6:0] addr);
    return (addr == 7'h00) || (addr >= 7'h09 && addr <= 7'h0E);
  endfunction

  // Core side
  always @(posedge core_clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
      cfg_up_valid <= 1'b0;
      cfg_dn_ready <= 1'b0;
      event_start <= 1'b0;
      event_id <= '0;
      sector_idle <= 1'b1;
      busy <= 1'b0;
      pause <= 0;
      access_pending <= 1'b0;
      words.delete();
      responses.delete();
      commands.delete();
      for (int a = 0; a < 64; a++) begin
        registers[a] = 16'(a);
      end
      registers[0] = {8'h01, 4'd8, 1'b0, sector_id};
    end else begin
      event_start <= 1'b0;

      // script
      if (pause > 0) begin
        pause <= pause - 1;
      end else if (commands.size() > 0) begin
        logic [127:0] c;
        c = commands.pop_front();
        case (c[79:76])
          4'd1: begin
            event_start <= 1'b1;
            event_id <= c[9:0];
          end
          4'd2: words.push_back(c[66:0]);
          4'd3: busy <= c[0];
          4'd4: pause <= int'(c[15:0]);
          default: ;
        endcase
      end

      // configuration access
      if (cfg_dn_valid && cfg_dn_ready) begin
        access_pending <= 1'b1;
        access <= cfg_dn_data;
        access_timer <= 3;
        cfg_dn_ready <= 1'b0;
      end else if (access_pending) begin
        if (access_timer > 0) begin
          access_timer <= access_timer - 1;
        end else begin
          logic [6:0]  addr;
          logic        write;
          logic        error;
          logic [63:0] payload;
          write = access[26];
          addr = access[25:19];
          error = !mapped(addr) || (write && read_only(addr));
          if (write && !error) begin
            registers[addr] = access[18:3];
          end
          payload = '0;
          payload[63:60] = {1'b0, sector_id};
          payload[59] = write;
          payload[58] = error;
          payload[57:55] = access[2:0];
          payload[54:48] = addr;
          payload[47:32] = mapped(addr) ? registers[addr] : 16'd0;
          responses.push_back({2'd2, 1'b0, payload});
          access_pending <= 1'b0;
        end
      end else begin
        cfg_dn_ready <= (responses.size() == 0) && !(cand_valid && cand_data[66:65] == 2'd2);
      end

      // candidate port
      if (!cand_valid || cand_ready) begin
        if (responses.size() > 0) begin
          cand_valid <= 1'b1;
          cand_data <= responses.pop_front();
        end else if (words.size() > 0) begin
          cand_valid <= 1'b1;
          cand_data <= words.pop_front();
        end else begin
          cand_valid <= 1'b0;
        end
      end

      // forwarded packets
      if (!cfg_up_valid || cfg_up_ready) begin
        if (packets.size() > 0) begin
          cfg_up_valid <= 1'b1;
          cfg_up_data <= packets.pop_front();
        end else begin
          cfg_up_valid <= 1'b0;
        end
      end

      sector_idle <= !busy && (commands.size() == 0) && (words.size() == 0)
                   && (responses.size() == 0) && !cand_valid && !access_pending
                   && (packets.size() == 0) && !cfg_up_valid && (pause == 0);
    end
  end

endmodule
