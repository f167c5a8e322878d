# Sector front-end smoke test, in Poppy and in Verilator, with the cluster
# engine's stand-in (UNIT_FRONT_ENGINE=rtl/sector/engine.f takes the real one)

UNIT_FRONT_DIR := build/front
UNIT_FRONT_SEED ?= 1
UNIT_FRONT_ENGINE ?= tests/unit/front/engine_stub.f
UNIT_FRONT_FILES := -f tests/unit/front/front_sim.f -f $(UNIT_FRONT_ENGINE) -f tests/unit/front/front_tb.f

.PHONY: unit-front unit-front-engine unit-front-poppy unit-front-verilator

unit-front: unit-front-poppy unit-front-verilator

unit-front-engine:
	@test -n "$(UNIT_FRONT_ENGINE)" || { echo "no cluster engine file list"; exit 1; }

unit-front-poppy: unit-front-engine
	mkdir -p $(UNIT_FRONT_DIR)
	poppy sim --threads 4 --top topo_front_tb --seed $(UNIT_FRONT_SEED) $(UNIT_FRONT_FILES) \
		> $(UNIT_FRONT_DIR)/poppy.log 2>&1; status=$$?; tail -5 $(UNIT_FRONT_DIR)/poppy.log; \
		test $$status -eq 0 && grep -q "^TEST PASS" $(UNIT_FRONT_DIR)/poppy.log

unit-front-verilator: unit-front-engine
	mkdir -p $(UNIT_FRONT_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --top-module topo_front_tb \
		-Mdir $(UNIT_FRONT_DIR)/verilator $(UNIT_FRONT_FILES) > $(UNIT_FRONT_DIR)/verilator_build.log 2>&1 \
		|| { tail -20 $(UNIT_FRONT_DIR)/verilator_build.log; exit 1; }
	$(UNIT_FRONT_DIR)/verilator/Vtopo_front_tb +verilator+seed+$(UNIT_FRONT_SEED) \
		> $(UNIT_FRONT_DIR)/verilator.log 2>&1; status=$$?; tail -5 $(UNIT_FRONT_DIR)/verilator.log; \
		test $$status -eq 0 && grep -q "^TEST PASS" $(UNIT_FRONT_DIR)/verilator.log
