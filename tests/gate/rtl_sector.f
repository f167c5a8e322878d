rtl/common/topo_pkg.sv
rtl/common/topo_sync.sv
rtl/common/topo_clock_gate.sv
rtl/common/topo_sram_2clk_64x64.sv
rtl/common/topo_sram_sp_256x64.sv
models/ICGx1_ASAP7_75t_L.sv
models/fakeram_256x64.sv
models/fakeregfile_64x64.sv
-f rtl/sector/front.f
-f rtl/sector/engine.f
