# Top-level unit test with the behavioral sector stand-in, in both simulators

UNIT_TOP_LIST := tests/unit/top/unit_top.f
UNIT_TOP_TB := topo_top_unit_tb
UNIT_TOP_BUILD := build/top_rtl
UNIT_TOP_STUB := tests/unit/top/topo_sector_stub.sv

.PHONY: unit-top unit-top-poppy unit-top-verilator unit-top-lint

unit-top: unit-top-poppy unit-top-verilator

unit-top-poppy: $(UNIT_TOP_STUB)
	mkdir -p $(UNIT_TOP_BUILD)
	poppy sim -f $(UNIT_TOP_LIST) --top $(UNIT_TOP_TB) --threads 4 --build-threads 4 \
	  > $(UNIT_TOP_BUILD)/poppy.log 2>&1; status=$$?; \
	  tail -n 3 $(UNIT_TOP_BUILD)/poppy.log; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(UNIT_TOP_BUILD)/poppy.log

unit-top-verilator: $(UNIT_TOP_STUB)
	mkdir -p $(UNIT_TOP_BUILD)/verilator
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  -f $(UNIT_TOP_LIST) --top-module $(UNIT_TOP_TB) \
	  --Mdir $(UNIT_TOP_BUILD)/verilator -o unit_top > $(UNIT_TOP_BUILD)/verilator_build.log 2>&1
	$(UNIT_TOP_BUILD)/verilator/unit_top > $(UNIT_TOP_BUILD)/verilator.log 2>&1; status=$$?; \
	  tail -n 3 $(UNIT_TOP_BUILD)/verilator.log; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(UNIT_TOP_BUILD)/verilator.log

# Lint of the top RTL alone, with the stand-in for the sector
unit-top-lint: $(UNIT_TOP_STUB)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
	  rtl/common/topo_pkg.sv rtl/common/topo_sync.sv rtl/common/topo_clock_gate.sv \
	  models/ICGx1_ASAP7_75t_L.sv -f rtl/top/top.f $(UNIT_TOP_STUB) --top-module topo_top
