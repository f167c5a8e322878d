# Cluster engine unit testbench with the simulator (four-state) and with
# Verilator, the way the sign-off runs benches. Run from the repository root:
#   make -f tools/unit_engine.mk unit-engine SEED=1 EVENTS=60

SEED ?= 1
EVENTS ?= 60
ENGINE_TB_FILES := tests/unit/engine/engine_tb.f
ENGINE_TB_TOP := topo_cluster_engine_tb
ENGINE_BUILD ?= build/engine

.PHONY: unit-engine unit-engine-poppy unit-engine-verilator

unit-engine: unit-engine-poppy unit-engine-verilator

unit-engine-poppy:
	mkdir -p $(ENGINE_BUILD)
	poppy sim -f $(ENGINE_TB_FILES) --top $(ENGINE_TB_TOP) --seed $(SEED) +seed=$(SEED) +events=$(EVENTS) | tee $(ENGINE_BUILD)/poppy_seed$(SEED).log
	tail -n 1 $(ENGINE_BUILD)/poppy_seed$(SEED).log | grep -qx "BENCH PASS"

$(ENGINE_BUILD)/verilator/engine_tb: $(shell cat rtl/sector/engine.f) tests/unit/engine/topo_cluster_engine_tb.sv $(ENGINE_TB_FILES)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(ENGINE_TB_TOP) -Mdir $(ENGINE_BUILD)/verilator -o engine_tb -f $(ENGINE_TB_FILES)

unit-engine-verilator: $(ENGINE_BUILD)/verilator/engine_tb
	$(ENGINE_BUILD)/verilator/engine_tb +seed=$(SEED) +events=$(EVENTS) | tee $(ENGINE_BUILD)/verilator_seed$(SEED).log
	grep -v "^- " $(ENGINE_BUILD)/verilator_seed$(SEED).log | tail -n 1 | grep -qx "BENCH PASS"
