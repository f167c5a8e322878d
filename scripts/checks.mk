# The project's own checks of the final layout and its timing, for the
# targets that the sign-off command does not measure

CHECKS_BUILD := build/checks
CHECKS_PLATFORM = $(abspath $(PLATFORM_COPY))
CHECKS_OPENROAD = QT_QPA_PLATFORM=offscreen TMPDIR=/tmp openroad -no_init -no_splash -exit
CHECKS_THREADS ?= 4
CHECKS_STA = TMPDIR=/tmp sta -no_init -threads $(CHECKS_THREADS) -exit

# Layout inputs
CHECKS_STAGE ?= 6_final
CHECKS_SECTOR_RESULTS ?= build/topo_sector/layout/results/asap7/topo_sector/base
CHECKS_TOP_RESULTS ?= build/topo_top/layout/results/asap7/topo_top/base
CHECKS_SECTOR_DEF ?= $(CHECKS_SECTOR_RESULTS)/$(CHECKS_STAGE).def
CHECKS_TOP_DEF ?= $(CHECKS_TOP_RESULTS)/$(CHECKS_STAGE).def
CHECKS_SECTOR_START ?= $(CHECKS_SECTOR_RESULTS)/1_2_yosys.v
CHECKS_SECTOR_VIEWS ?= build/topo_sector/views
CHECKS_SECTOR_LEF ?= $(CHECKS_SECTOR_VIEWS)/topo_sector.lef

# Timing inputs: the sign-off runs' final.v and SPEF, or with
# CHECKS_TIMING=placed, netlists and estimated SPEF from the placed DEFs.
# CORNER in a SPEF path stands for SS, TT or FF.
CHECKS_TIMING ?= signoff
CHECKS_SECTOR_SIGNOFF ?= build/signoff/topo_sector
CHECKS_TOP_SIGNOFF ?= build/signoff/topo_top
ifeq ($(CHECKS_TIMING),placed)
CHECKS_PLACED_SECTOR_DEF ?= $(CHECKS_SECTOR_RESULTS)/3_place.def
CHECKS_PLACED_TOP_DEF ?= $(CHECKS_TOP_RESULTS)/3_place.def
CHECKS_SECTOR_NETLIST ?= $(CHECKS_BUILD)/estimated/topo_sector.v
CHECKS_TOP_NETLIST ?= $(CHECKS_BUILD)/estimated/topo_top.v
CHECKS_SECTOR_SPEF ?= $(CHECKS_BUILD)/estimated/topo_sector.spef
CHECKS_TOP_SPEF ?= $(CHECKS_BUILD)/estimated/topo_top.spef
CHECKS_SECTOR_PARASITICS ?= estimated
CHECKS_TOP_PARASITICS ?= estimated
CHECKS_FLAT_CLOCKS ?= ideal
else
CHECKS_SECTOR_NETLIST ?= $(CHECKS_SECTOR_SIGNOFF)/layout/final.v
CHECKS_TOP_NETLIST ?= $(CHECKS_TOP_SIGNOFF)/layout/final.v
CHECKS_SECTOR_SPEF ?= $(CHECKS_SECTOR_SIGNOFF)/parasitics/CORNER.spef
CHECKS_TOP_SPEF ?= $(CHECKS_TOP_SIGNOFF)/parasitics/CORNER.spef
CHECKS_SECTOR_PARASITICS ?= extracted
CHECKS_TOP_PARASITICS ?= extracted
CHECKS_FLAT_CLOCKS ?= propagated
endif
CHECKS_CLOCK_TABLE ?= runs/clock_tree.rst

.PHONY: check-vt check-vt-broken check-utilization check-utilization-broken \
  check-clock-tree check-clock-tree-broken check-flat-timing check-flat-timing-broken checks-estimate

# ---------------------------------------------------------------- Vt

CHECKS_VT_SECTOR = CHECK_PLATFORM=$(CHECKS_PLATFORM) CHECK_LEVEL=topo_sector CHECK_DEF=$(CHECKS_SECTOR_DEF) \
  $(CHECKS_OPENROAD) scripts/check_vt.tcl
CHECKS_VT_TOP = CHECK_PLATFORM=$(CHECKS_PLATFORM) CHECK_LEVEL=topo_top CHECK_DEF=$(1) \
  CHECK_LEFS=$(CHECKS_SECTOR_LEF) $(CHECKS_OPENROAD) scripts/check_vt.tcl

check-vt:
	@mkdir -p $(CHECKS_BUILD)
	@failed=0; \
	$(CHECKS_VT_SECTOR) > $(CHECKS_BUILD)/vt_sector.txt 2>&1 || failed=1; \
	grep -hE '^(PASS|FAIL)|^check_vt' $(CHECKS_BUILD)/vt_sector.txt; \
	$(call CHECKS_VT_TOP,$(CHECKS_TOP_DEF)) > $(CHECKS_BUILD)/vt_top.txt 2>&1 || failed=1; \
	grep -hE '^(PASS|FAIL)|^check_vt' $(CHECKS_BUILD)/vt_top.txt; \
	exit $$failed

# Every RVT cell of the top turned into SLVT must fail the share
check-vt-broken:
	@mkdir -p $(CHECKS_BUILD)/cases
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside { sub(/_ASAP7_75t_R /, "_ASAP7_75t_SL ") } { print }' $(CHECKS_TOP_DEF) > $(CHECKS_BUILD)/cases/vt_slvt.def
	@if $(call CHECKS_VT_TOP,$(CHECKS_BUILD)/cases/vt_slvt.def) > $(CHECKS_BUILD)/cases/vt_slvt.txt 2>&1; then \
	  echo "check-vt-broken: the all-SLVT DEF passed, so the check is broken"; exit 1; fi
	@grep -E '^FAIL slvt_share' $(CHECKS_BUILD)/cases/vt_slvt.txt
	@echo "check-vt-broken: the all-SLVT DEF fails as it must"

# ---------------------------------------------------------------- utilization and channels

CHECKS_UTILIZATION_TOP = CHECK_PLATFORM=$(CHECKS_PLATFORM) CHECK_LEVEL=topo_top CHECK_DEF=$(1) \
  CHECK_LEFS=$(CHECKS_SECTOR_LEF) CHECK_CONFIG=$(abspath flow/topo_top/config.mk) \
  $(CHECKS_OPENROAD) scripts/check_utilization.tcl

check-utilization:
	@mkdir -p $(CHECKS_BUILD)
	@failed=0; \
	CHECK_PLATFORM=$(CHECKS_PLATFORM) CHECK_LEVEL=topo_sector CHECK_DEF=$(CHECKS_SECTOR_DEF) \
	  CHECK_NETLIST=$(CHECKS_SECTOR_START) CHECK_CONFIG=$(abspath flow/topo_sector/config.mk) \
	  $(CHECKS_OPENROAD) scripts/check_utilization.tcl > $(CHECKS_BUILD)/utilization_sector.txt 2>&1 || failed=1; \
	grep -hE '^(PASS|FAIL)|^check_utilization' $(CHECKS_BUILD)/utilization_sector.txt; \
	$(call CHECKS_UTILIZATION_TOP,$(CHECKS_TOP_DEF)) > $(CHECKS_BUILD)/utilization_top.txt 2>&1 || failed=1; \
	grep -hE '^(PASS|FAIL)|^check_utilization' $(CHECKS_BUILD)/utilization_top.txt; \
	exit $$failed

# u_sector1 moved 12 um east widens its west channel past 12 um, whatever the
# channel was
check-utilization-broken:
	@mkdir -p $(CHECKS_BUILD)/cases
	awk '/^ *- u_sector1 topo_sector / && /FIXED|PLACED/ { \
	  for (field = 1; field < NF; field++) if ($$field == "(") { $$(field + 1) += 12000; break } \
	  print "    " $$0; next } { print }' $(CHECKS_TOP_DEF) > $(CHECKS_BUILD)/cases/channel_wide.def
	@! cmp -s $(CHECKS_TOP_DEF) $(CHECKS_BUILD)/cases/channel_wide.def || { echo "check-utilization-broken: no sector was moved"; exit 1; }
	@if $(call CHECKS_UTILIZATION_TOP,$(CHECKS_BUILD)/cases/channel_wide.def) > $(CHECKS_BUILD)/cases/channel_wide.txt 2>&1; then \
	  echo "check-utilization-broken: the wide channel passed, so the check is broken"; exit 1; fi
	@grep -E '^FAIL channel u_sector0 to u_sector1 ' $(CHECKS_BUILD)/cases/channel_wide.txt
	@echo "check-utilization-broken: the wide channel fails as it must"

# ---------------------------------------------------------------- placement estimates

$(CHECKS_BUILD)/estimated/topo_sector.v $(CHECKS_BUILD)/estimated/topo_sector.spef &: $(CHECKS_PLACED_SECTOR_DEF) scripts/flat_estimate.tcl
	@mkdir -p $(dir $@)
	CHECK_PLATFORM=$(CHECKS_PLATFORM) CHECK_DEF=$< \
	  CHECK_NETLIST=$(CHECKS_BUILD)/estimated/topo_sector.v CHECK_SPEF=$(CHECKS_BUILD)/estimated/topo_sector.spef \
	  $(CHECKS_OPENROAD) scripts/flat_estimate.tcl > $(CHECKS_BUILD)/estimated/topo_sector.log 2>&1 || \
	  { tail -5 $(CHECKS_BUILD)/estimated/topo_sector.log; exit 1; }

$(CHECKS_BUILD)/estimated/topo_top.v $(CHECKS_BUILD)/estimated/topo_top.spef &: $(CHECKS_PLACED_TOP_DEF) scripts/flat_estimate.tcl
	@mkdir -p $(dir $@)
	CHECK_PLATFORM=$(CHECKS_PLATFORM) CHECK_DEF=$< CHECK_LEFS=$(CHECKS_SECTOR_LEF) \
	  CHECK_LIBS=$(CHECKS_SECTOR_VIEWS)/topo_sector_slow.lib \
	  CHECK_NETLIST=$(CHECKS_BUILD)/estimated/topo_top.v CHECK_SPEF=$(CHECKS_BUILD)/estimated/topo_top.spef \
	  $(CHECKS_OPENROAD) scripts/flat_estimate.tcl > $(CHECKS_BUILD)/estimated/topo_top.log 2>&1 || \
	  { tail -5 $(CHECKS_BUILD)/estimated/topo_top.log; exit 1; }

ifeq ($(CHECKS_TIMING),placed)
CHECKS_TIMING_INPUTS = $(CHECKS_SECTOR_NETLIST) $(CHECKS_TOP_NETLIST)
endif
checks-estimate: $(CHECKS_TIMING_INPUTS)

# ---------------------------------------------------------------- clock trees

# $(1) level, $(2) corner, $(3) netlist, $(4) SPEF, $(5) parasitics, $(6) more Liberty
checks_clock = CHECK_PLATFORM=$(CHECKS_PLATFORM) CHECK_LEVEL=$(1) CHECK_CORNER=$(2) \
  CHECK_NETLIST=$(3) CHECK_SPEF=$(subst CORNER,$(2),$(4)) CHECK_LIBS="$(6)" \
  CHECK_SDC=$(abspath constraints/$(1).func.sdc) CHECK_PARASITICS=$(5) \
  CHECK_RESULT=$(CHECKS_BUILD)/clock_tree/$(1)_$(2).tsv $(CHECKS_STA) scripts/check_clock_tree.tcl

check-clock-tree: $(CHECKS_TIMING_INPUTS)
	@mkdir -p $(CHECKS_BUILD)/clock_tree
	@rm -f $(CHECKS_BUILD)/clock_tree/*.tsv
	@failed=0; \
	for corner in SS TT FF; do \
	  case $$corner in SS) view=slow ;; TT) view=typical ;; FF) view=fast ;; esac; \
	  $(call checks_clock,topo_sector,$$corner,$(CHECKS_SECTOR_NETLIST),$(CHECKS_SECTOR_SPEF),$(CHECKS_SECTOR_PARASITICS),) \
	    > $(CHECKS_BUILD)/clock_tree/topo_sector_$$corner.txt 2>&1 || failed=1; \
	  grep -hE '^(PASS|FAIL)|^check_clock_tree: ' $(CHECKS_BUILD)/clock_tree/topo_sector_$$corner.txt; \
	  $(call checks_clock,topo_top,$$corner,$(CHECKS_TOP_NETLIST),$(CHECKS_TOP_SPEF),$(CHECKS_TOP_PARASITICS),$(CHECKS_SECTOR_VIEWS)/topo_sector_$$view.lib) \
	    > $(CHECKS_BUILD)/clock_tree/topo_top_$$corner.txt 2>&1 || failed=1; \
	  grep -hE '^(PASS|FAIL)|^check_clock_tree: ' $(CHECKS_BUILD)/clock_tree/topo_top_$$corner.txt; \
	done; \
	CHECK_TABLE_INPUTS="the sector from $(CHECKS_SECTOR_NETLIST) with $(CHECKS_SECTOR_SPEF), the top from $(CHECKS_TOP_NETLIST) with $(CHECKS_TOP_SPEF)" \
	  tclsh scripts/check_clock_tree_table.tcl $(CHECKS_CLOCK_TABLE) \
	  $(foreach level,topo_sector topo_top,$(foreach corner,SS TT FF,$(CHECKS_BUILD)/clock_tree/$(level)_$(corner).tsv)) || failed=1; \
	exit $$failed

# One register behind eight buffers must fail the skew bound
check-clock-tree-broken:
	@mkdir -p $(CHECKS_BUILD)/cases
	@if CHECK_PLATFORM=$(CHECKS_PLATFORM) CHECK_LEVEL=clock_skew CHECK_CORNER=TT \
	  CHECK_NETLIST=tests/cases/clock_skew.v CHECK_SPEF=tests/cases/clock_skew.spef \
	  CHECK_SDC=tests/cases/clock_skew.sdc CHECK_PARASITICS=case CHECK_RESULT=$(CHECKS_BUILD)/cases/clock_skew.tsv \
	  $(CHECKS_STA) scripts/check_clock_tree.tcl > $(CHECKS_BUILD)/cases/clock_skew.txt 2>&1; then \
	  echo "check-clock-tree-broken: the skewed case passed, so the check is broken"; exit 1; fi
	@grep -E '^FAIL skew clock_skew TT core_clk' $(CHECKS_BUILD)/cases/clock_skew.txt
	@echo "check-clock-tree-broken: the skewed case fails as it must"

# ---------------------------------------------------------------- flat timing

# The timer of the linked design (tools/ names it; sta by default). With
# propagated clocks it reads the top's constraints as make handoff resolved
# them on the top's own routed layout at the session's corner, and with ideal
# clocks the source.
CHECKS_FLAT_TIMER ?= $(CHECKS_STA)
checks_flat_sdc = $(if $(filter propagated,$(CHECKS_FLAT_CLOCKS)),$(abspath $(HANDOFF))/topo_top/topo_top.$(1).$(2).resolved.sdc,$(abspath constraints/topo_top.$(1).sdc))

# $(1) mode, $(2) corner, $(3) top SPEF, $(4) result stem
checks_flat = CHECK_PLATFORM=$(CHECKS_PLATFORM) CHECK_CORNER=$(2) CHECK_MODE=$(1) \
  CHECK_SDC=$(call checks_flat_sdc,$(1),$(2)) \
  CHECK_TOP_NETLIST=$(CHECKS_TOP_NETLIST) CHECK_SECTOR_NETLIST=$(CHECKS_SECTOR_NETLIST) \
  CHECK_TOP_SPEF=$(subst CORNER,$(2),$(3)) CHECK_SECTOR_SPEF=$(subst CORNER,$(2),$(CHECKS_SECTOR_SPEF)) \
  CHECK_SECTOR_PARASITICS=$(CHECKS_SECTOR_PARASITICS) CHECK_TOP_PARASITICS=$(CHECKS_TOP_PARASITICS) \
  CHECK_CLOCKS=$(CHECKS_FLAT_CLOCKS) \
  CHECK_RESULT=$(4).tsv $(CHECKS_FLAT_TIMER) scripts/flat_timing.tcl > $(4).txt 2>&1

# The four sessions run one after another; in the router's timer a session
# with propagated clocks took under a minute and 5 GB on 4 threads on run
# R4's layouts (see Flat timing in the record of the project checks).
# CHECKS_FLAT_RUNS can take a part of them while working, and a partial run
# fails.
CHECKS_FLAT_RUNS ?= func_SS func_FF shift_SS shift_FF

check-flat-timing: $(CHECKS_TIMING_INPUTS)
	@mkdir -p $(CHECKS_BUILD)/flat_timing
	@failed=0; \
	for run in $(CHECKS_FLAT_RUNS); do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  $(call checks_flat,$$mode,$$corner,$(CHECKS_TOP_SPEF),$(CHECKS_BUILD)/flat_timing/$$run) || failed=1; \
	  grep -hE '^(PASS|FAIL)|^flat_timing: ' $(CHECKS_BUILD)/flat_timing/$$run.txt; \
	done; \
	if [ "$(CHECKS_FLAT_RUNS)" != "func_SS func_FF shift_SS shift_FF" ]; then \
	  echo "FAIL flat_timing: only $(CHECKS_FLAT_RUNS) were run"; failed=1; fi; \
	exit $$failed

# A small linked design whose paths from the top into every sector cannot
# meet a 50 ps clock must fail setup across the hierarchy, and with
# propagated clocks its constraints, which are not resolved on a layout,
# must be refused
flat_case = CHECK_PLATFORM=$(CHECKS_PLATFORM) CHECK_CORNER=FF CHECK_MODE=func CHECK_SDC=tests/cases/flat_top.sdc \
  CHECK_TOP_NETLIST=tests/cases/flat_top.v CHECK_SECTOR_NETLIST=tests/cases/flat_sector.v \
  CHECK_TOP_SPEF=tests/cases/flat_top.spef CHECK_SECTOR_SPEF=tests/cases/flat_sector.spef \
  CHECK_SECTOR_PARASITICS=case CHECK_TOP_PARASITICS=case CHECK_CLOCKS=$(1) \
  CHECK_RESULT=$(CHECKS_BUILD)/cases/$(2).tsv \
  $(CHECKS_FLAT_TIMER) scripts/flat_timing.tcl > $(CHECKS_BUILD)/cases/$(2).txt 2>&1

check-flat-timing-broken:
	@mkdir -p $(CHECKS_BUILD)/cases
	@if $(call flat_case,ideal,flat_case); then \
	  echo "check-flat-timing-broken: the slow case passed, so the check is broken"; exit 1; fi
	@grep -E '^FAIL setup func FF: .*\(8 on paths across the hierarchy\)' $(CHECKS_BUILD)/cases/flat_case.txt
	@if $(call flat_case,propagated,flat_case_unresolved); then \
	  echo "check-flat-timing-broken: the unresolved constraints passed, so the check is broken"; exit 1; fi
	@grep -E '^FAIL constraints flat_top.sdc is not resolved on a routed layout' $(CHECKS_BUILD)/cases/flat_case_unresolved.txt
	@echo "check-flat-timing-broken: the slow case fails as it must, and the unresolved constraints are refused"

# Cells of each synthesized level by group and kind, for the area record. The
# census stops on a line it can't read, and must be seen to on a cut netlist.
CENSUS_CASE := tests/cases/census_truncated.v

.PHONY: census
census: $(SECTOR_SYNTH)/topo_sector.v $(TOP_SYNTH)/topo_top.v
	@if scripts/cell_census.py --groups scripts/cell_census_groups.txt $(CENSUS_CASE) >/dev/null 2>&1; then \
	  echo "census: $(CENSUS_CASE) was read, so the census is broken"; exit 1; fi
	scripts/cell_census.py --groups scripts/cell_census_groups.txt --by-unit $(SECTOR_SYNTH)/topo_sector.v \
	  > $(SECTOR_SYNTH)/census.rst
	scripts/cell_census.py --groups scripts/cell_census_top_groups.txt --by-unit $(TOP_SYNTH)/topo_top.v \
	  > $(TOP_SYNTH)/census.rst
	@tail -4 $(SECTOR_SYNTH)/census.rst

# ---------------------------------------------------------------- crossing bounds

.PHONY: check-crossing-bounds check-crossing-bounds-broken

# $(1) level, $(2) mode, $(3) netlist, $(4) more Liberty, $(5) SDC, $(6) result stem
checks_crossing = CHECK_PLATFORM=$(CHECKS_PLATFORM) CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_NETLIST=$(3) \
  CHECK_LIBS="$(4)" CHECK_SDC=$(5) CHECK_RESULT=$(6).tsv $(CHECKS_STA) scripts/crossing_bounds.tcl > $(6).txt 2>&1

# A run without its PASS line fails, whatever sta returned
checks_crossing_show = awk '/^group / { table = 1 } table || /^(PASS|FAIL)|^crossing_bounds: /' $(1).txt; \
  grep -qE '^PASS crossing_bounds ' $(1).txt || failed=1

check-crossing-bounds: $(CHECKS_TIMING_INPUTS)
	@mkdir -p $(CHECKS_BUILD)/crossing_bounds
	@rm -f $(CHECKS_BUILD)/crossing_bounds/*.tsv $(CHECKS_BUILD)/crossing_bounds/*.txt
	@failed=0; \
	for mode in func shift; do \
	  stem=$(CHECKS_BUILD)/crossing_bounds/topo_sector_$$mode; \
	  $(call checks_crossing,topo_sector,$$mode,$(CHECKS_SECTOR_NETLIST),,$(abspath constraints)/topo_sector.$$mode.sdc,$$stem) || failed=1; \
	  $(call checks_crossing_show,$$stem); \
	  stem=$(CHECKS_BUILD)/crossing_bounds/topo_top_$$mode; \
	  $(call checks_crossing,topo_top,$$mode,$(CHECKS_TOP_NETLIST),$(CHECKS_SECTOR_VIEWS)/topo_sector_slow.lib,$(abspath constraints)/topo_top.$$mode.sdc,$$stem) || failed=1; \
	  $(call checks_crossing_show,$$stem); \
	done; \
	exit $$failed

# A register on core_clk that feeds a first stage on core_clk must fail
check-crossing-bounds-broken:
	@mkdir -p $(CHECKS_BUILD)/cases
	@if $(call checks_crossing,crossing_same_clock,func,tests/cases/crossing_same_clock.v,,tests/cases/crossing_same_clock.sdc,$(CHECKS_BUILD)/cases/crossing_same_clock); then \
	  echo "check-crossing-bounds-broken: the same-clock case passed, so the check is broken"; exit 1; fi
	@grep -E '^FAIL crossing_bounds crossing_same_clock func: 1 same clock' $(CHECKS_BUILD)/cases/crossing_same_clock.txt
	@echo "check-crossing-bounds-broken: the same-clock case fails as it must"
