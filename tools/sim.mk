# Bench convention: tb/NAME/bench.f lists RTL, model and bench, the top module is topo_NAME_tb, and tb/NAME/runs.list holds one run a line as its plusargs (+test=random +seed=2).
#
# make -f tools/sim.mk sim-verilator BENCH=sector     every run in Verilator
# make -f tools/sim.mk sim-poppy BENCH=top            every run in Poppy
# make -f tools/sim.mk sim-verilator RUNS=test=idle   one run (plusargs without '+', joined by ',')

BENCH ?= sector
BENCH_TOP ?= topo_$(BENCH)_tb
BENCH_FILES ?= tb/$(BENCH)/bench.f
SIM_BUILD ?= build/bench_$(BENCH)
PERIOD_NS ?= 1.111
SEED ?= 1
THREADS ?= 4

BENCH_RUNS ?= tb/$(BENCH)/runs.list
RUNS ?= $(shell sed -e 's/^ *+//' -e 's/ *+/,/g' $(BENCH_RUNS))

VERILATOR_DIR := $(SIM_BUILD)/verilator
VERILATOR_BIN := $(VERILATOR_DIR)/$(BENCH_TOP)

# A run passes when its own last line is BENCH PASS and no line says BENCH
# FAIL. Lines of the simulator's closing report start with "- ", and Poppy's
# count of repeated warnings ("poppy: warning: N more like") can come last.
.PHONY: sim-verilator sim-poppy sim-verilator-build sim-clean

sim-verilator-build:
	@mkdir -p $(VERILATOR_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -f $(BENCH_FILES) --top-module $(BENCH_TOP) --Mdir $(VERILATOR_DIR) -o $(BENCH_TOP) \
	  > $(SIM_BUILD)/verilator_build.log 2>&1 || (tail -n 20 $(SIM_BUILD)/verilator_build.log; exit 1)

sim-verilator: sim-verilator-build
	@rm -f $(SIM_BUILD)/failed_runs
	@start=$$(date +%s%N); \
	for run in $(RUNS); do \
	  log=$(SIM_BUILD)/verilator_$$(echo $$run | tr '=,' '_-').log; \
	  $(VERILATOR_BIN) $$(echo +$$run | sed 's/,/ +/g') +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  if grep -q 'BENCH FAIL' $$log || [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	    echo "FAIL $$run ($$log)"; echo $$run >> $(SIM_BUILD)/failed_runs; \
	  else echo "PASS $$run"; fi; \
	  grep '^FIGURE' $$log || true; \
	done; \
	echo "runs took $$(( ($$(date +%s%N) - start) / 1000000 )) ms"
	@test ! -s $(SIM_BUILD)/failed_runs

sim-poppy:
	@mkdir -p $(SIM_BUILD)
	@rm -f $(SIM_BUILD)/failed_runs
	@for run in $(RUNS); do \
	  log=$(SIM_BUILD)/poppy_$$(echo $$run | tr '=,' '_-').log; \
	  poppy sim -f $(BENCH_FILES) --top $(BENCH_TOP) --seed $(SEED) --threads $(THREADS) \
	    $$(echo +$$run | sed 's/,/ +/g') +period_ns=$(PERIOD_NS) > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $$log || [ "$$(grep -v -e '^- ' -e '^poppy: ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	    echo "FAIL $$run ($$log)"; echo $$run >> $(SIM_BUILD)/failed_runs; \
	  else echo "PASS $$run"; fi; \
	done
	@test ! -s $(SIM_BUILD)/failed_runs

sim-clean:
	rm -rf $(SIM_BUILD)
