# Synthesis of both levels with gatesyn (tools/synth.tcl)
#
# Needs PLATFORM_COPY and PLATFORM_STAMP from scripts/project.mk. The guard
# lets tools/equiv.mk include this file whatever order the includes take.
ifndef SYNTH_MK
SYNTH_MK := tools/synth.mk

SYNTH_GATESYN ?= gatesyn
SYNTH_THREADS ?= 4

# Fewest register bits behind one inferred clock gate, in the sector only
SECTOR_GATE_BITS ?= 16

COMMON_SOURCES ?= rtl/common/topo_pkg.sv $(filter-out rtl/common/topo_pkg.sv,$(wildcard rtl/common/*.sv))
SECTOR_FILES ?= $(COMMON_SOURCES) rtl/sector/front.f rtl/sector/engine.f
TOP_FILES ?= $(COMMON_SOURCES) rtl/top/top.f

SECTOR_SYNTH ?= build/topo_sector/synth
TOP_SYNTH ?= build/topo_top/synth

# The top takes the placed sector's slow view once the layout has written it,
# else a view of the sector's port budgets alone
SECTOR_VIEW_LIB ?= build/topo_sector/views/topo_sector_slow.lib
SECTOR_BUDGET_LIB = $(TOP_SYNTH)/topo_sector_budget.lib
SECTOR_TOP_LIB = $(if $(wildcard $(SECTOR_VIEW_LIB)),$(SECTOR_VIEW_LIB),$(SECTOR_BUDGET_LIB))
# Placed-core estimate of the architecture: 150 um x 94 um
SECTOR_BUDGET_AREA ?= 14100

# Sources behind a set of files and lists, for make's dates
synth_sources = $(shell scripts/file_list.tcl /dev/stdout $(1) 2>/dev/null | grep -v '^+')

# A flat source list, rewritten only when its text changes
# $(1) list file, $(2) files and lists
define synth_list
	@mkdir -p $(dir $(1))
	scripts/file_list.tcl $(1).new $(2)
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# $(1) top, $(2) output folder, $(3) SDC, $(4) block Liberty, $(5) bits a clock gate
define synth_run
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_FILES=$(2)/sources.f SYNTH_BLOCK_LIBS='$(4)' SYNTH_GATE_BITS=$(5) \
	SYNTH_THREADS=$(SYNTH_THREADS) PLATFORM_DIR=$(PLATFORM_COPY) \
	$(SYNTH_GATESYN) --run-record $(2)/run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; exit 1; }
	@if grep -E 'SDC-00[0-9]|ERROR' $(2)/synth.log; then \
	  echo "synthesis: the constraints did not apply as written (lines above)"; rm -f $(2)/$(1).v; exit 1; fi
	@grep -E 'FLOW-04[0-2]' $(2)/synth.log || true
	scripts/netlist_cells.tcl $(2)/$(1).v 0.25 > $(2)/cells_by_instance.txt \
	  || { cat $(2)/cells_by_instance.txt; rm -f $(2)/$(1).v; exit 1; }
	scripts/check_withdrawn.tcl $(2)/$(1).v
endef

.PHONY: synth synth-sector synth-top
synth: synth-sector synth-top
synth-sector: $(SECTOR_SYNTH)/topo_sector.v
synth-top: $(TOP_SYNTH)/topo_top.v

$(SECTOR_SYNTH)/sources.f: FORCE
	$(call synth_list,$@,$(SECTOR_FILES))

$(TOP_SYNTH)/sources.f: FORCE
	$(call synth_list,$@,$(TOP_FILES))

$(SECTOR_SYNTH)/topo_sector.v: $(SECTOR_SYNTH)/sources.f $(call synth_sources,$(SECTOR_FILES)) \
    constraints/topo_sector.func.sdc tools/synth.tcl tools/synth.mk $(PLATFORM_STAMP) scripts/netlist_cells.tcl
	$(call synth_run,topo_sector,$(SECTOR_SYNTH),constraints/topo_sector.func.sdc,,$(SECTOR_GATE_BITS))

# Ports of the sector, for its budget view
$(TOP_SYNTH)/topo_sector.ports.json: $(SECTOR_SYNTH)/sources.f $(call synth_sources,$(SECTOR_FILES))
	@mkdir -p $(TOP_SYNTH)
	$(SYNTH_GATESYN) ports --top topo_sector -o $@ -f $(SECTOR_SYNTH)/sources.f \
	  > $(TOP_SYNTH)/ports.log 2>&1 || { cat $(TOP_SYNTH)/ports.log; exit 1; }

$(SECTOR_BUDGET_LIB): $(TOP_SYNTH)/topo_sector.ports.json scripts/block_liberty.tcl
	scripts/block_liberty.tcl $< $@ $(SECTOR_BUDGET_AREA)

$(TOP_SYNTH)/topo_top.v: $(TOP_SYNTH)/sources.f $(call synth_sources,$(TOP_FILES)) \
    constraints/topo_top.func.sdc tools/synth.tcl $(PLATFORM_STAMP) scripts/netlist_cells.tcl $(SECTOR_TOP_LIB)
	$(call synth_run,topo_top,$(TOP_SYNTH),constraints/topo_top.func.sdc,$(SECTOR_TOP_LIB))

endif
