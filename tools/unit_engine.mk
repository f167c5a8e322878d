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

# Cluster engine under load: the review cases C1, C2, C4 and the stall budget
# with a few steps of each load pattern, in Poppy and in Verilator, and the
# full sweep of the Overload table in Poppy (about 30 s):
#   make -f tools/unit_engine.mk unit-engine-load
#   make -f tools/unit_engine.mk unit-engine-load-table
# The search of chain ends and unions at chosen chunks, against the loads
# that the Overload section says are absorbed in any arrangement (about
# 15 s a seed, not in make test):
#   make -f tools/unit_engine.mk unit-engine-load-arrangements SEED=2
# The stall case against a labeler whose stall count restarts inside the row
# must fail:
#   make -f tools/unit_engine.mk unit-engine-stall-mutant
ENGINE_LOAD_BUILD := build/engine_load
ENGINE_LOAD_FILES := tests/unit/engine/engine_load_tb.f
ENGINE_LOAD_TOP := topo_engine_load_tb
ENGINE_LOAD_SHORT := +chains=1,16,32 +unions=1,13,23,24,31 +random=1,17,25 +events=5 +random_events=40
ENGINE_LOAD_RESULTS := grep -E '^(CASE|BENCH|  )'

.PHONY: unit-engine-load unit-engine-load-poppy unit-engine-load-verilator unit-engine-load-table unit-engine-load-arrangements \
  unit-engine-stall-mutant

unit-engine-load: unit-engine-load-poppy unit-engine-load-verilator

unit-engine-load-poppy:
	mkdir -p $(ENGINE_LOAD_BUILD)
	poppy sim --threads 4 -f $(ENGINE_LOAD_FILES) --top $(ENGINE_LOAD_TOP) --seed $(SEED) +seed=$(SEED) $(ENGINE_LOAD_SHORT) \
	  > $(ENGINE_LOAD_BUILD)/poppy_short.log 2>&1; status=$$?; $(ENGINE_LOAD_RESULTS) $(ENGINE_LOAD_BUILD)/poppy_short.log; \
	  test $$status -eq 0 && grep -qx "BENCH PASS" $(ENGINE_LOAD_BUILD)/poppy_short.log

$(ENGINE_LOAD_BUILD)/verilator/engine_load_tb: $(shell cat rtl/sector/engine.f) model/topo_model_pkg.sv tests/unit/engine/topo_engine_load_tb.sv $(ENGINE_LOAD_FILES)
	mkdir -p $(ENGINE_LOAD_BUILD)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module $(ENGINE_LOAD_TOP) \
	  -Mdir $(ENGINE_LOAD_BUILD)/verilator -o engine_load_tb -f $(ENGINE_LOAD_FILES) > $(ENGINE_LOAD_BUILD)/verilator_build.log 2>&1 \
	  || { tail -20 $(ENGINE_LOAD_BUILD)/verilator_build.log; exit 1; }

unit-engine-load-verilator: $(ENGINE_LOAD_BUILD)/verilator/engine_load_tb
	$(ENGINE_LOAD_BUILD)/verilator/engine_load_tb +seed=$(SEED) $(ENGINE_LOAD_SHORT) \
	  > $(ENGINE_LOAD_BUILD)/verilator_short.log 2>&1; status=$$?; $(ENGINE_LOAD_RESULTS) $(ENGINE_LOAD_BUILD)/verilator_short.log; \
	  test $$status -eq 0 && grep -qx "BENCH PASS" $(ENGINE_LOAD_BUILD)/verilator_short.log

unit-engine-load-table:
	mkdir -p $(ENGINE_LOAD_BUILD)
	rm -f $(ENGINE_LOAD_BUILD)/overload_table.txt
	poppy sim --threads 4 -f $(ENGINE_LOAD_FILES) --top $(ENGINE_LOAD_TOP) --seed $(SEED) +seed=$(SEED) \
	  +cases=chains,unions,random +table=$(ENGINE_LOAD_BUILD)/overload_table.txt \
	  > $(ENGINE_LOAD_BUILD)/poppy_table.log 2>&1; status=$$?; $(ENGINE_LOAD_RESULTS) $(ENGINE_LOAD_BUILD)/poppy_table.log; \
	  test $$status -eq 0 && grep -qx "BENCH PASS" $(ENGINE_LOAD_BUILD)/poppy_table.log && test -s $(ENGINE_LOAD_BUILD)/overload_table.txt
	cat $(ENGINE_LOAD_BUILD)/overload_table.txt

unit-engine-load-arrangements:
	mkdir -p $(ENGINE_LOAD_BUILD)
	poppy sim --threads 4 -f $(ENGINE_LOAD_FILES) --top $(ENGINE_LOAD_TOP) --seed $(SEED) +seed=$(SEED) +cases=arrangements \
	  > $(ENGINE_LOAD_BUILD)/poppy_arrangements_seed$(SEED).log 2>&1; status=$$?; \
	  grep -E '^(CASE|BENCH|  )' $(ENGINE_LOAD_BUILD)/poppy_arrangements_seed$(SEED).log | tail -n 40; \
	  test $$status -eq 0 && grep -qx "BENCH PASS" $(ENGINE_LOAD_BUILD)/poppy_arrangements_seed$(SEED).log

unit-engine-stall-mutant:
	sh tests/unit/engine/stall_restart_mutant.sh
