# Lirone-TOPO: sector partition and top, from RTL to placed database
#
# make test       what CI runs on every landing
# make synth      netlists of both levels
# make place      both levels through placement
# make signoff    every level from a clean checkout through the sign-off runs

SHELL := /bin/bash
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

include scripts/project.mk
include $(sort $(wildcard tools/*.mk))

.DEFAULT_GOAL := help
.PHONY: help test lock function function-sector function-top early early-sector early-top place

help:
	@sed -n '3,7p' Makefile

# sign-off's own checks that need only the sources
lock:
	$(SIGNOFF) lock

FUNCTION_CHECKS ?= lock,design,bench,mutants

function: function-sector function-top

function-sector:
	$(SIGNOFF) run signoff/topo_sector.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out build/signoff/function_sector

function-top:
	$(SIGNOFF) run signoff/topo_top.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out build/signoff/function_top

# constraints and taps before routing
early: early-sector early-top

early-sector:
	$(SIGNOFF) run signoff/topo_sector.toml -j $(SIGNOFF_CORES) --early $(SECTOR_EARLY_DEF) --out build/signoff/early_sector

early-top:
	$(SIGNOFF) run signoff/topo_top.toml -j $(SIGNOFF_CORES) --early build/topo_top/synth/topo_top.v --out build/signoff/early_top

place: layout-sector-place layout-top-place

# Every step runs, so that one CI log shows all that fails; the target fails
# if any step did.
TEST_STEPS = function synth-sector layout-ci layout-sector-views synth-top check-withdrawn equiv-sector-layout early check-floorplan-sector

test:
	@failed=""; \
	for step in $(TEST_STEPS); do \
	  echo "=== make $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "test: failed:$$failed"; exit 1; fi; \
	echo "test: every step passed"
