rtl/common/topo_pkg.sv
rtl/common/topo_sync.sv
rtl/common/topo_clock_gate.sv
models/ICGx1_ASAP7_75t_L.sv
-f rtl/top/top.f
tests/unit/top/topo_sector_stub.sv
tests/unit/top/topo_top_unit_tb.sv
