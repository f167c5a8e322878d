models/fakeregfile_64x64.sv
rtl/common/topo_pkg.sv
rtl/common/topo_sram_2clk_64x64.sv
-f rtl/sector/engine.f
tests/unit/engine/topo_cluster_engine_tb.sv
