// Top-level testbench of topo_top
module topo_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import topo_top_bench_pkg::*;

  localparam real LINK_HIGH_NS = 0.781;
  localparam real WATCHDOG_NS = 200000.0;
  // The ports close by the fifth rising edge after a reset input falls
  localparam int RESET_EDGES = 5;

  topo_top_pins pins ();

  logic [7:0] scan_out;

  topo_top dut (
    .link_clk    (pins.link_clk),
    .link_rst_n  (pins.link_rst_n),
    .link0_valid (pins.link_valid[0]),
    .link0_data  (pins.link_data[0]),
    .link1_valid (pins.link_valid[1]),
    .link1_data  (pins.link_data[1]),
    .link2_valid (pins.link_valid[2]),
    .link2_data  (pins.link_data[2]),
    .link3_valid (pins.link_valid[3]),
    .link3_data  (pins.link_data[3]),
    .link4_valid (pins.link_valid[4]),
    .link4_data  (pins.link_data[4]),
    .link5_valid (pins.link_valid[5]),
    .link5_data  (pins.link_data[5]),
    .link6_valid (pins.link_valid[6]),
    .link6_data  (pins.link_data[6]),
    .link7_valid (pins.link_valid[7]),
    .link7_data  (pins.link_data[7]),
    .core_clk    (pins.core_clk),
    .core_rst_n  (pins.core_rst_n),
    .beam_sync   (pins.beam_sync),
    .out_valid   (pins.out_valid),
    .out_data    (pins.out_data),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  topo_top_bench bench;

  initial begin
    string test_name;
    int    seed;
    real   core_period_ns;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.111;

    // The RTL's assertions are guarded by its reset registers, which start
    // with any value in a gate-level run. They stay off until both clocks have
    // had RESET_EDGES rising edges in reset; the guards hold from the third.
    $assertoff(0);
    pins.core_clk = 1'b0;
    pins.link_clk = 1'b0;

    // The link clock starts out of phase with the core clock and alternates
    // 1.562 and 1.563 ns periods, which average its 1.5625 ns.
    fork
      begin
        real high;
        real low;
        high = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
        low = core_period_ns - high;
        forever begin
          pins.core_clk = 1'b1;
          #(high);
          pins.core_clk = 1'b0;
          #(low);
        end
      end
      begin
        bit odd;
        odd = 1'b0;
        #(0.37);
        forever begin
          pins.link_clk = 1'b1;
          #(LINK_HIGH_NS);
          pins.link_clk = 1'b0;
          #(odd ? 0.782 : 0.781);
          odd = !odd;
        end
      end
      // assertions on once both resets hold
      begin
        int core_edges;
        int link_edges;
        core_edges = 0;
        link_edges = 0;
        fork
          while (core_edges < RESET_EDGES) begin
            @(posedge pins.core_clk);
            core_edges = pins.core_rst_n ? 0 : core_edges + 1;
          end
          while (link_edges < RESET_EDGES) begin
            @(posedge pins.link_clk);
            link_edges = pins.link_rst_n ? 0 : link_edges + 1;
          end
        join
        $asserton(0);
      end
      begin
        #(WATCHDOG_NS);
        $display("BENCH FAIL: watchdog at %0.0f ns", WATCHDOG_NS);
        $finish;
      end
    join_none

    bench = new(pins, test_name, seed, core_period_ns);
    bench.run();
  end

endmodule
