{
  "top": "topo_top",
  "files": [
    "rtl/common/topo_pkg.sv",
    "rtl/sector/topo_chain_pkg.sv",
    "rtl/common/topo_sync.sv",
    "rtl/common/topo_clock_gate.sv",
    "rtl/common/topo_sram_2clk_64x64.sv",
    "rtl/common/topo_sram_sp_256x64.sv",
    "rtl/sector/topo_reset.sv",
    "rtl/sector/topo_link_rx.sv",
    "rtl/sector/topo_fifo_reset.sv",
    "rtl/sector/topo_fifo.sv",
    "rtl/sector/topo_header.sv",
    "rtl/sector/topo_header_up_queue.sv",
    "rtl/sector/topo_code_cell.sv",
    "rtl/sector/topo_classifier.sv",
    "rtl/sector/topo_classifier_queue.sv",
    "rtl/sector/topo_config_port.sv",
    "rtl/sector/topo_config.sv",
    "rtl/sector/topo_cand.sv",
    "rtl/sector/topo_clock.sv",
    "rtl/sector/topo_sector.sv",
    "rtl/sector/topo_run_gearbox.sv",
    "rtl/sector/topo_run_cells.sv",
    "rtl/sector/topo_labeler.sv",
    "rtl/sector/topo_union_unit.sv",
    "rtl/sector/topo_fold_queue.sv",
    "rtl/sector/topo_feature_bank.sv",
    "rtl/sector/topo_merge_tables.sv",
    "rtl/sector/topo_reciprocal.sv",
    "rtl/sector/topo_best.sv",
    "rtl/sector/topo_resolver.sv",
    "rtl/sector/topo_cluster_engine.sv",
    "rtl/top/topo_shift_queue.sv",
    "rtl/top/topo_spine_queue.sv",
    "rtl/top/topo_column_stage.sv",
    "rtl/top/topo_spine_segment.sv",
    "rtl/top/topo_insertion_sorter.sv",
    "rtl/top/topo_config_router.sv",
    "rtl/top/topo_output_formatter.sv",
    "rtl/top/topo_idle_control.sv",
    "rtl/top/topo_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "link_clk",
      "period_ns": 1.5625,
      "target_ns": 1.5625
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "topo_top_tb",
    "files": [
      "model/topo_model_pkg.sv",
      "tb/top/topo_top_tb_pkg.sv",
      "tb/top/topo_top_pins.sv",
      "tb/top/topo_top_bench_pkg.sv",
      "tb/top/topo_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=hot7",
      "+test=roots100",
      "+test=config",
      "+test=core_reset",
      "+test=link_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=shapes",
      "+test=sequence"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/topo_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "topo_sector"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/topo_top/config.mk",
    "sdc": [
      "constraints/topo_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Low-Power Vision System With Adaptive Background Subtraction and Image Segmentation for Unusual Event Detection (run-length labeling)",
      "Light-spot position measurement by component labeling and centre of gravity (tables alternated between frames, Fig. 9)",
      "Study of an integrated pre-processing architecture for smart-imaging-systems (thesis)"
    ]
  }
}
