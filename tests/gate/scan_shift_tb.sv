// Scan shift through every chain of a gate-level topo_sector or topo_top
//
// scan_chains.svh comes from scripts/scan_chain_map.py. Each of its taps
// must show its chain's scan_in stream delayed by TAP_DELAY shift edges and
// inverted once per SDFH passed, because the flops have only QN.
`timescale 1ns / 1ps

module gate_scan_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD_NS = 5.0;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic core_rst_n;
  logic link_rst_n;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef GATE_TOP
  wire out_valid;
  wire [65:0] out_data;

  topo_top dut (
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .link0_valid(1'b0), .link0_data(128'b0),
    .link1_valid(1'b0), .link1_data(128'b0),
    .link2_valid(1'b0), .link2_data(128'b0),
    .link3_valid(1'b0), .link3_data(128'b0),
    .link4_valid(1'b0), .link4_data(128'b0),
    .link5_valid(1'b0), .link5_data(128'b0),
    .link6_valid(1'b0), .link6_data(128'b0),
    .link7_valid(1'b0), .link7_data(128'b0),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .beam_sync(1'b0),
    .out_valid(out_valid),
    .out_data(out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  wire cand_valid, cfg_up_valid, cfg_dn_ready, event_start, sector_idle;
  wire [66:0] cand_data;
  wire [30:0] cfg_up_data;
  wire [9:0] event_id;

  topo_sector dut (
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .link_valid(1'b0),
    .link_data(128'b0),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sector_id(3'd0),
    .cand_valid(cand_valid),
    .cand_ready(1'b0),
    .cand_data(cand_data),
    .cfg_up_valid(cfg_up_valid),
    .cfg_up_ready(1'b0),
    .cfg_up_data(cfg_up_data),
    .cfg_dn_valid(1'b0),
    .cfg_dn_ready(cfg_dn_ready),
    .cfg_dn_data(27'b0),
    .event_start(event_start),
    .event_id(event_id),
    .sector_idle(sector_idle),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  `include "scan_chains.svh"

  int samples = 64;
  int seed = 1;
  int failures = 0;
  // Printed mismatches end at this count for each tap and pass
  localparam int SHOWN = 4;

  function automatic bit is_link_chain(int chain);
    return chain == 0;
  endfunction

  // Search the lengths near the expected one for the one that scan_out shows
  function automatic void measure_length(int chain, bit sent[$], logic seen[$]);
    int expected = CHAIN_LENGTH[chain];
    for (int length = (expected > 64 ? expected - 64 : 1); length <= expected + 64; length++) begin
      bit fits = seen.size() > length;
      for (int n = length; fits && n < seen.size(); n++) begin
        if (seen[n] !== (sent[n - length] ^ length[0])) fits = 0;
      end
      if (fits) begin
        $display("SCAN chain %0d: scan_out follows a length of %0d, the report gives %0d", chain, length, expected);
        return;
      end
    end
    $display("SCAN chain %0d: scan_out follows no length within 64 of %0d", chain, expected);
  endfunction

  // One pass: the chains of the running clocks shift a fresh random stream,
  // the others must hold every tap
  task automatic shift_pass(string name, bit run_core, bit run_link, bit reset_level);
    bit runs [CHAINS];
    bit sent [CHAINS][$];
    logic seen [CHAINS][$];
    logic held [TAP_COUNT];
    int errors [TAP_COUNT];
    int checked [CHAINS];
    int out_tap [CHAINS];
    int longest = 0;
    int pass_failures = 0;

    core_rst_n = reset_level;
    link_rst_n = reset_level;
    for (int chain = 0; chain < CHAINS; chain++) begin
      runs[chain] = is_link_chain(chain) ? run_link : run_core;
      if (runs[chain] && CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    // scan_out is the last tap of each chain
    for (int index = 0; index < TAP_COUNT; index++) begin
      held[index] = tap[index];
      errors[index] = 0;
      out_tap[TAP_CHAIN[index]] = index;
    end

    for (int n = 0; n <= longest + samples; n++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (runs[chain]) begin
          bit value = 1'($urandom);
          scan_in[chain] = value;
          sent[chain].push_back(value);
        end
      end
      #1;

      for (int index = 0; index < TAP_COUNT; index++) begin
        int chain = TAP_CHAIN[index];
        int delay = TAP_DELAY[index];
        logic expected;
        if (!runs[chain]) begin
          if ($isunknown(held[index]) || tap[index] !== held[index]) begin
            if (errors[index] < SHOWN)
              $display("SCAN %s: %s moved or is unknown at edge %0d while its clock was stopped (%b, held %b)",
                       name, TAP_NAME[index], n, tap[index], held[index]);
            errors[index]++;
          end
          continue;
        end
        if (index == out_tap[chain]) seen[chain].push_back(tap[index]);
        if (n < delay) continue;
        expected = sent[chain][n - delay] ^ delay[0];
        if (index == out_tap[chain]) checked[chain]++;
        if (tap[index] !== expected) begin
          if (errors[index] < SHOWN)
            $display("SCAN %s: %s is %b after %0d edges, expected %b", name, TAP_NAME[index], tap[index], n, expected);
          errors[index]++;
        end
      end

      if (n == longest + samples) break;
      #(HALF_PERIOD_NS - 1);
      core_clk = run_core;
      link_clk = run_link;
      #(HALF_PERIOD_NS);
      core_clk = 1'b0;
      link_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int chain_errors = 0;
      for (int index = 0; index < TAP_COUNT; index++) begin
        if (TAP_CHAIN[index] == chain) chain_errors += errors[index];
      end
      if (runs[chain]) begin
        $display("SCAN %s: chain %0d (%s) length %0d, %0d bits checked at scan_out, %0d mismatches there, %0d at other taps",
                 name, chain, is_link_chain(chain) ? "link_clk" : "core_clk", CHAIN_LENGTH[chain],
                 checked[chain], errors[out_tap[chain]], chain_errors - errors[out_tap[chain]]);
        if (checked[chain] < samples) begin
          $display("SCAN %s: chain %0d had too few bits checked", name, chain);
          chain_errors++;
        end
        if (errors[out_tap[chain]] > 0) measure_length(chain, sent[chain], seen[chain]);
      end else begin
        $display("SCAN %s: chain %0d held, %0d taps moved", name, chain, chain_errors);
      end
      pass_failures += chain_errors;
    end
    failures += pass_failures;
  endtask

  initial begin
    void'($value$plusargs("samples=%d", samples));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("SCAN %0d taps, %0d bits beyond each chain length, seed %0d", TAP_COUNT, samples, seed);

    // Both clocks, both resets asserted: no flop has an asynchronous reset,
    // so the chains must shift as if the resets were released
    #(HALF_PERIOD_NS);
    shift_pass("A both clocks, resets asserted", 1'b1, 1'b1, 1'b0);

    // Each clock alone, which a chain with a flop of the other clock fails
    shift_pass("B core_clk alone, resets released", 1'b1, 1'b0, 1'b1);
    shift_pass("C link_clk alone, resets released", 1'b0, 1'b1, 1'b1);

    if (failures > 0) begin
      $display("SCAN FAIL: %0d mismatches", failures);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
