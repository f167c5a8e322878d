# Lirone-TOPO: sector partition and top, from RTL to GDS, sign-off and hand-off
#
# make test       what CI runs on every landing
# make synth      netlists of both levels
# make place      both levels through placement
# make handoff    GDS, LEF, Liberty, netlist, SPEF, SDC and pin order of both levels (check-views reads them back)
# make signoff    every level from a clean checkout through the sign-off runs

SHELL := /bin/bash
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

include scripts/project.mk
include scripts/gate.mk
include scripts/power.mk
include $(sort $(wildcard tools/*.mk))
include scripts/checks.mk
include scripts/views.mk
include scripts/top_ir.mk

.DEFAULT_GOAL := help
.PHONY: help test lock function function-sector function-top early early-sector early-top place \
  handoff signoff signoff-sector signoff-top bump-sources

help:
	@sed -n '3,8p' Makefile

# sign-off's own checks that need only the sources
lock:
	$(SIGNOFF) lock

# Coverage counts in every landing from the RTL freeze on
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

function: function-sector function-top

function-sector:
	$(SIGNOFF) run signoff/topo_sector.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out build/signoff/function_sector

# The mutation check tries its survivors by two proofs on the whole design
# flattened to gates, and every mutant waits for them. On the top the two
# take about 54 GB together, more than the machine has, so the kernel stops
# one or both and the check takes 24 to 35 minutes (the record Sign-off runs,
# R7). Each process of the top's run is held to FUNCTION_TOP_PROCESS_GB
# (empty for no limit), so that the proofs stop within two minutes and the
# survivors rest on simulation alone.
FUNCTION_TOP_PROCESS_GB ?= 8

function-top:
	$(if $(FUNCTION_TOP_PROCESS_GB),ulimit -v $$(( $(FUNCTION_TOP_PROCESS_GB) * 1024 * 1024 ));) \
	$(SIGNOFF) run signoff/topo_top.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out build/signoff/function_top

# constraints and taps before routing
early: early-sector early-top

early-sector:
	$(SIGNOFF) run signoff/topo_sector.toml -j $(SIGNOFF_CORES) --early $(SECTOR_EARLY_DEF) --out build/signoff/early_sector

early-top:
	$(SIGNOFF) run signoff/topo_top.toml -j $(SIGNOFF_CORES) --early build/topo_top/synth/topo_top.v --out build/signoff/early_top

place: layout-sector-place layout-top-place

# Every step runs, so that one CI log shows all that fails; the target fails
# if any step did. The steps run in three lanes side by side, each into its
# own log under build/test, and the logs are printed in order at the end.
# The build lane's steps share make's prerequisites (the source lists, the
# platform copy, the layout keys), so they run one after another.
TEST_LOGS = build/test
TEST_BUILD_STEPS = synth-sector synth-top layout-ci check-withdrawn equiv-sector-layout early-sector \
  check-floorplan-sector check-views-broken check-crossing-bounds-broken
TEST_STEPS = function-sector unit-engine-load function-top early-top $(TEST_BUILD_STEPS)

# Threads of each lane, 15 in all. The early runs time each mode and corner
# in a session of one thread, six sessions a level.
TEST_BUILD_CORES ?= 6
TEST_SECTOR_CORES ?= 6
TEST_TOP_CORES ?= 3

# $(1) step, $(2) its settings. The step's log goes to STEP.log, its exit
# status and seconds to STEP.status.
test_step = start=$$(date +%s); \
  $(MAKE) --no-print-directory $(1) $(2) > $(TEST_LOGS)/$(1).log 2>&1; status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  echo "$$status $$seconds" > $(TEST_LOGS)/$(1).status; \
  echo "test: $(1) ended with exit $$status after $$seconds s"

# early-top waits in the top's lane for the top's netlist from the build lane
test:
	@rm -rf $(TEST_LOGS) && mkdir -p $(TEST_LOGS)
	@( for step in $(TEST_BUILD_STEPS); do \
	    $(call test_step,$$step,SIGNOFF_CORES=$(TEST_BUILD_CORES) LAYOUT_CORES=$(TEST_BUILD_CORES)); \
	  done ) & \
	( $(call test_step,function-sector,SIGNOFF_CORES=$(TEST_SECTOR_CORES)); \
	  $(call test_step,unit-engine-load,) ) & \
	( $(call test_step,function-top,SIGNOFF_CORES=$(TEST_TOP_CORES)); \
	  until [ -e $(TEST_LOGS)/synth-top.status ]; do sleep 10; done; \
	  $(call test_step,early-top,SIGNOFF_CORES=$(TEST_TOP_CORES)) ) & \
	wait
	@failed=""; \
	for step in $(TEST_STEPS); do \
	  status=none; seconds=0; \
	  [ -e $(TEST_LOGS)/$$step.status ] && read status seconds < $(TEST_LOGS)/$$step.status; \
	  echo "=== make $$step ($$seconds s)"; \
	  cat $(TEST_LOGS)/$$step.log; \
	  [ "$$status" = 0 ] || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "test: failed:$$failed"; exit 1; fi; \
	echo "test: every step passed"

# Hand-off views of both levels. The netlist and the SPEF of each corner are
# the ones that the sign-off run timed, so make signoff-sector and
# signoff-top must have run; a missing file stops the target.
HANDOFF ?= build/handoff
HANDOFF_INPUTS ?= layout-sector-views layout-top-views
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_BUILD ?= build
SECTOR_FINAL ?= build/topo_sector/layout/results/asap7/topo_sector/base
TOP_FINAL ?= build/topo_top/layout/results/asap7/topo_top/base
PIN_ORDER = PLATFORM=$(PLATFORM_COPY) openroad -no_init -no_splash -threads 1 -exit scripts/pin_order.tcl

# $(1) level, $(2) its final layout folder
handoff_files = $(2)/6_final.gds $(2)/6_final.def \
  $(HANDOFF_BUILD)/$(1)/views/$(1).lef \
  $(foreach view,slow typical fast,$(HANDOFF_BUILD)/$(1)/views/$(1)_$(view).lib) \
  $(HANDOFF_SIGNOFF)/$(1)/layout/final.v \
  $(foreach corner,SS TT FF,$(HANDOFF_SIGNOFF)/$(1)/parasitics/$(corner).spef) \
  constraints/$(1).func.sdc constraints/$(1).shift.sdc

# $(1) level, $(2) its final layout folder
define handoff_level
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(HANDOFF_BUILD)/$(1)/views/$(1).lef $(HANDOFF_BUILD)/$(1)/views/$(1)_slow.lib \
	  $(HANDOFF_BUILD)/$(1)/views/$(1)_typical.lib $(HANDOFF_BUILD)/$(1)/views/$(1)_fast.lib \
	  constraints/$(1).func.sdc constraints/$(1).shift.sdc $(HANDOFF)/$(1)/
	cp $(HANDOFF_SIGNOFF)/$(1)/layout/final.v $(HANDOFF)/$(1)/$(1).v
	for corner in SS TT FF; do \
	  cp $(HANDOFF_SIGNOFF)/$(1)/parasitics/$$corner.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef || exit 1; \
	done
endef

handoff: $(HANDOFF_INPUTS)
	@missing=0; \
	for file in $(call handoff_files,topo_sector,$(SECTOR_FINAL)) $(call handoff_files,topo_top,$(TOP_FINAL)); do \
	  if [ ! -s $$file ]; then echo "handoff: $$file is missing"; missing=1; fi; \
	done; \
	exit $$missing
	$(call handoff_level,topo_sector,$(SECTOR_FINAL))
	$(call handoff_level,topo_top,$(TOP_FINAL))
	LEFS="$(PLATFORM_COPY)/lef/fakeregfile_64x64.lef $(PLATFORM_COPY)/lef/fakeram_256x64.lef" \
	  DEF=$(SECTOR_FINAL)/6_final.def OUT=$(HANDOFF)/topo_sector/pin_order.txt $(PIN_ORDER)
	LEFS=$(HANDOFF_BUILD)/topo_sector/views/topo_sector.lef \
	  DEF=$(TOP_FINAL)/6_final.def OUT=$(HANDOFF)/topo_top/pin_order.txt $(PIN_ORDER)
	$(MAKE) --no-print-directory handoff-resolve
	cd $(HANDOFF) && sha256sum topo_sector/* topo_top/* > SHA256SUMS
	@ls -l $(HANDOFF)/topo_sector $(HANDOFF)/topo_top

# The constraints as resolved on each level's routed layout, which the chip
# reads without the sign-off command's helper: each mean-arrival reference
# becomes the register pin that the helper chose in the level's own session
# at that corner, read as sign-off reads it, with the cells' LEF
# (scripts/resolve_sdc.tcl). Sign-off picks that pin afresh at each corner,
# so each level, mode and corner has its own copy, NAME.MODE.CORNER.resolved.sdc.
# The twelve sessions run HANDOFF_RESOLVE_JOBS at a time; a sector session
# takes about 3 GB and 4 minutes.
HANDOFF_OPENROAD = TMPDIR=/tmp openroad -no_init -no_splash -threads 1 -exit
HANDOFF_RESOLVE_JOBS ?= 4

# $(1) level, $(2) mode, $(3) corner, $(4) Liberty view of that corner. The
# top reads the sector's Liberty of the corner and its LEF.
handoff_resolve = CHECK_PLATFORM=$(abspath $(PLATFORM_COPY)) CHECK_LEVEL=$(1) CHECK_CORNER=$(3) \
  CHECK_NETLIST=$(HANDOFF)/$(1)/$(1).v CHECK_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef \
  CHECK_LIBS="$(if $(filter topo_top,$(1)),$(HANDOFF)/topo_sector/topo_sector_$(4).lib)" \
  CHECK_LEFS="$(if $(filter topo_top,$(1)),$(HANDOFF)/topo_sector/topo_sector.lef)" \
  CHECK_SDC=constraints/$(1).$(2).sdc CHECK_OUT=$(HANDOFF)/$(1)/$(1).$(2).$(3).resolved.sdc \
  $(HANDOFF_OPENROAD) scripts/resolve_sdc.tcl > $(HANDOFF)/logs/resolve_$(1)_$(2)_$(3).log 2>&1

.PHONY: handoff-resolve
handoff-resolve:
	@mkdir -p $(HANDOFF)/logs
	@rm -f $(HANDOFF)/logs/resolve_*.log $(HANDOFF)/*/*.resolved.sdc
	@failed=0; pids=""; \
	for corner in SS TT FF; do \
	  case $$corner in SS) view=slow ;; TT) view=typical ;; FF) view=fast ;; esac; \
	  for mode in func shift; do \
	    $(foreach level,topo_sector topo_top, \
	    while [ $$(jobs -rp | wc -l) -ge $(HANDOFF_RESOLVE_JOBS) ]; do wait -n; done; \
	    ( $(call handoff_resolve,$(level),$${mode},$${corner},$${view}) ) & pids="$$pids $$!";) \
	  done; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for corner in SS TT FF; do \
	  for mode in func shift; do \
	    for level in topo_sector topo_top; do \
	      log=$(HANDOFF)/logs/resolve_$${level}_$${mode}_$$corner.log; \
	      grep -hE '^(PASS|FAIL)|^resolve_sdc: ' $$log || { echo "FAIL resolve: $$log has no result"; tail -3 $$log; }; \
	      grep -q '^PASS resolve ' $$log || failed=1; \
	    done; \
	  done; \
	done; \
	exit $$failed

# Every level to GDS, the sign-off command on the sector and then the top,
# and the project's own checks, each with its bad input that must fail.
# Every step runs; the target fails if any did.
PROJECT_CHECKS += check-vt check-vt-broken check-utilization check-utilization-broken \
  check-clock-tree check-clock-tree-broken check-flat-timing check-flat-timing-broken \
  check-idle-power check-idle-power-broken check-views check-views-broken \
  check-crossing-bounds check-crossing-bounds-broken
SIGNOFF_STEPS = layout-sector-final layout-sector-views signoff-sector layout-top-final \
  signoff-top handoff check-withdrawn $(PROJECT_CHECKS)

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures
SIGNOFF_FLAGS ?=

signoff-sector:
	$(SIGNOFF) run signoff/topo_sector.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top:
	$(SIGNOFF) run signoff/topo_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== make $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# The top's supply feed points for the drop analysis, from its floorplan
bump-sources: $(TOP_FINAL)/2_floorplan.def
	PLATFORM=$(PLATFORM_COPY) LEFS=build/topo_sector/views/topo_sector.lef DEF=$< \
	  OUT=signoff/topo_top.bumps.toml openroad -no_init -no_splash -exit scripts/bump_sources.tcl
