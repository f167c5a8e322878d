// Control outputs after reset, in four states, from unknown flops and memories
//
// Every control output of the interface is 0 in reset (sector_idle too), from
// the fifth rising edge after the resets fall, and 0 or 1 from then on.
//
// The same bench runs the gate-level netlist and the RTL. GATE_TOP selects
// topo_top, whose check also covers the control outputs at the pins of its
// eight sectors.
`timescale 1ns / 1ps

module gate_reset_x_tb;

  localparam real CORE_HALF_NS = 0.5555;
  localparam real LINK_HALF_NS = 0.78125;
  // The ports close by the fifth rising edge after a reset input falls
  localparam int CLOSE_EDGES = 5;

  int before_cycles = 8;
  int reset_cycles = 32;
  int after_cycles = 48;
  int failures = 0;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic link_rst_n = 1'b1;

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(LINK_HALF_NS) link_clk = ~link_clk;

`ifdef GATE_TOP
  localparam int CONTROLS = 41;
  wire out_valid;
  wire [65:0] out_data;
  wire [7:0] scan_out;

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
    .scan_en(1'b0),
    .scan_in(8'b0),
    .scan_out(scan_out)
  );

  // Control outputs of the top and of each sector at its pins
  logic [CONTROLS-1:0] control;
  string control_name [CONTROLS];

  `define GATE_SECTOR_CONTROLS(number) \
    assign control[1 + 5 * number +: 5] = {dut.u_sector``number.cand_valid, dut.u_sector``number.cfg_up_valid, \
      dut.u_sector``number.cfg_dn_ready, dut.u_sector``number.event_start, dut.u_sector``number.sector_idle};

  assign control[0] = out_valid;
  `GATE_SECTOR_CONTROLS(0)
  `GATE_SECTOR_CONTROLS(1)
  `GATE_SECTOR_CONTROLS(2)
  `GATE_SECTOR_CONTROLS(3)
  `GATE_SECTOR_CONTROLS(4)
  `GATE_SECTOR_CONTROLS(5)
  `GATE_SECTOR_CONTROLS(6)
  `GATE_SECTOR_CONTROLS(7)
  `undef GATE_SECTOR_CONTROLS

  initial begin
    control_name[0] = "out_valid";
    for (int number = 0; number < 8; number++) begin
      control_name[1 + 5 * number + 4] = $sformatf("u_sector%0d.cand_valid", number);
      control_name[1 + 5 * number + 3] = $sformatf("u_sector%0d.cfg_up_valid", number);
      control_name[1 + 5 * number + 2] = $sformatf("u_sector%0d.cfg_dn_ready", number);
      control_name[1 + 5 * number + 1] = $sformatf("u_sector%0d.event_start", number);
      control_name[1 + 5 * number + 0] = $sformatf("u_sector%0d.sector_idle", number);
    end
  end
`else
  localparam int CONTROLS = 5;
  wire cand_valid, cfg_up_valid, cfg_dn_ready, event_start, sector_idle;
  wire [66:0] cand_data;
  wire [30:0] cfg_up_data;
  wire [9:0] event_id;
  wire [7:0] scan_out;

  topo_sector dut (
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .link_valid(1'b0),
    .link_data(128'b0),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sector_id(3'd5),
    .cand_valid(cand_valid),
    .cand_ready(1'b1),
    .cand_data(cand_data),
    .cfg_up_valid(cfg_up_valid),
    .cfg_up_ready(1'b1),
    .cfg_up_data(cfg_up_data),
    .cfg_dn_valid(1'b0),
    .cfg_dn_ready(cfg_dn_ready),
    .cfg_dn_data(27'b0),
    .event_start(event_start),
    .event_id(event_id),
    .sector_idle(sector_idle),
    .scan_en(1'b0),
    .scan_in(8'b0),
    .scan_out(scan_out)
  );

  wire [CONTROLS-1:0] control = {cand_valid, cfg_up_valid, cfg_dn_ready, event_start, sector_idle};
  string control_name [CONTROLS] = '{"sector_idle", "event_start", "cfg_dn_ready", "cfg_up_valid", "cand_valid"};
`endif

  // Report each control output at most this often
  localparam int SHOWN = 3;
  int shown [CONTROLS];

  task automatic check(string phase, int cycle, bit in_reset);
    for (int index = 0; index < CONTROLS; index++) begin
      string problem = "";
      if ($isunknown(control[index])) problem = "is unknown";
      else if (in_reset && control[index] !== 1'b0) problem = "is 1 in reset";
      if (problem != "") begin
        failures++;
        if (shown[index] < SHOWN)
          $display("RESETX %s cycle %0d: %s %s (%b)", phase, cycle, control_name[index], problem, control[index]);
        shown[index]++;
      end
    end
  endtask

  initial begin
    int unknown_before;

    unknown_before = 0;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("after_cycles=%d", after_cycles));
    $display("RESETX %0d control outputs, resets held %0d core cycles, %0d cycles checked after release",
             CONTROLS, reset_cycles, after_cycles);

    // Both clocks run from unknown flops before any reset. The RTL's own
    // assertions read that unknown state, so they wait until the reset holds.
    $assertoff(0);
    repeat (before_cycles) @(negedge core_clk);
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(control[index])) unknown_before++;
    end
    $display("RESETX %0d of %0d control outputs unknown before the reset", unknown_before, CONTROLS);
    if (unknown_before == 0) begin
      $display("RESETX no control output was unknown before the reset, so the run did not start from X");
      failures++;
    end

    // Both resets fall together and rise together
    #0.2;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    for (int cycle = 1; cycle <= reset_cycles; cycle++) begin
      @(negedge core_clk);
      if (cycle == CLOSE_EDGES) $asserton(0);
      if (cycle >= CLOSE_EDGES) check("in reset", cycle, 1'b1);
    end
    #0.2;
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;

    for (int cycle = 1; cycle <= after_cycles; cycle++) begin
      @(negedge core_clk);
      check("after reset", cycle, 1'b0);
    end
    $display("RESETX control outputs %0d cycles after release: %b", after_cycles, control);

    for (int index = 0; index < CONTROLS; index++) begin
      if (shown[index] > 0)
        $display("RESETX %s failed in %0d cycles", control_name[index], shown[index]);
    end
    if (failures > 0) begin
      $display("RESETX FAIL: %0d failed samples", failures);
      $error("control outputs after reset failed");
    end else begin
      $display("RESETX PASS");
    end
    $finish;
  end

endmodule
