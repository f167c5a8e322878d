models/fakeregfile_64x64.sv
rtl/common/topo_pkg.sv
rtl/common/topo_sram_2clk_64x64.sv
-f rtl/sector/engine.f
model/topo_model_pkg.sv
tests/unit/engine/topo_engine_load_tb.sv
