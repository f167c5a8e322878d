# Static drop of the top's VDD and VSS straps, with each sector's current
# spread over the crossings of the top's M7 straps with its M6 pins
#
# make check-top-ir          the routed top against the top's 2.0% share
# make check-top-ir-broken   the same grid fed by one bump in four, which
#                            must fail on the drop

TOP_IR := build/top_ir
TOP_IR_DEF ?= build/topo_top/layout/results/asap7/topo_top/base/6_final.def
TOP_IR_LEF ?= build/topo_sector/views/topo_sector.lef
TOP_IR_BUMPS ?= signoff/topo_top.bumps.toml
TOP_IR_LIMITS ?= signoff/topo_top.limits.toml
TOP_IR_TABLE ?= runs/top_ir_drop.rst
# Each sector's sign-off power on the sustained workload, rounded up to a
# milliwatt, from the sector's sign-off report (none without it, which stops
# the check). The top's own cells take power_mw of the top's sign-off report
# less the sectors, or 20 mW when there is no report; a number here
# overrides both.
TOP_IR_SECTOR_REPORT ?= build/signoff/topo_sector/report.json
TOP_IR_SECTOR_MW ?= $(shell python3 -c 'import json, math, sys; \
  print(math.ceil(json.load(open(sys.argv[1]))["figures"]["power_mw"]))' $(TOP_IR_SECTOR_REPORT) 2>/dev/null)
TOP_IR_TOP_MW ?=
TOP_IR_REPORT ?= build/signoff/topo_top/report.json
# The bump grid of scripts/bump_sources.tcl: VSS sits half a pitch off VDD
TOP_IR_BUMP_PITCH := 38

PROJECT_CHECKS += check-top-ir check-top-ir-broken
.PHONY: check-top-ir check-top-ir-broken

TOP_IR_RUN = OMP_NUM_THREADS=4 OPENBLAS_NUM_THREADS=4 python3 scripts/top_ir.py \
  --def $(TOP_IR_DEF) --lef $(TOP_IR_LEF) --limits $(TOP_IR_LIMITS) \
  --sector-mw $(TOP_IR_SECTOR_MW) --top-report $(TOP_IR_REPORT) $(if $(TOP_IR_TOP_MW),--top-mw $(TOP_IR_TOP_MW))

check-top-ir:
	@mkdir -p $(TOP_IR)
	@set -o pipefail; $(TOP_IR_RUN) --bumps $(TOP_IR_BUMPS) --table $(TOP_IR_TABLE) \
	  --label "commit $$(git rev-parse --short HEAD)" 2>&1 | tee $(TOP_IR)/top_ir.txt

# Keeps the feed points of the bumps in even columns and even rows of each
# net's grid
$(TOP_IR)/quarter_bumps.toml: $(TOP_IR_BUMPS)
	@mkdir -p $(dir $@)
	awk -v pitch=$(TOP_IR_BUMP_PITCH) ' \
	  NR == 1 { print "# One bump in four of $<, for check-top-ir-broken"; next } \
	  /^sources\.VDD/ { offset = 0 } /^sources\.VSS/ { offset = pitch / 2 } \
	  /^ *\["M9",/ { split($$0, field, /[][, ]+/); \
	    column = int((field[3] - offset) / pitch); row = int((field[4] - offset) / pitch); \
	    if (column % 2 || row % 2) next; sub(/,?$$/, ","); kept++ } \
	  { print } END { if (!kept) exit 1 }' $< > $@

check-top-ir-broken: $(TOP_IR)/quarter_bumps.toml
	@if $(TOP_IR_RUN) --bumps $< > $(TOP_IR)/broken.txt 2>&1; then \
	  cat $(TOP_IR)/broken.txt; echo "check-top-ir-broken: one bump in four passed, so the check is broken"; exit 1; fi
	@grep -E '^(PASS|FAIL)' $(TOP_IR)/broken.txt
	@grep -q '^FAIL drop/' $(TOP_IR)/broken.txt || \
	  { echo "check-top-ir-broken: the check failed, but not on the drop"; exit 1; }
	@echo "check-top-ir-broken: one bump in four fails on the drop, as it must"
