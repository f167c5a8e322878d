# Layout stages with laypnr in OpenROAD-flow-scripts
#
# A stage runs again when the content of one of its inputs changes: each
# stage keeps a key file of input checksums, rewritten only when they differ.

FLOW_HOME ?= /opt/orfs/flow
LAYOUT_BUILD ?= build
LAYOUT_PLATFORM ?= $(abspath build/platform/asap7)
LAYOUT_PLATFORM_STAMP ?= build/platform/asap7.stamp
LAYOUT_CORES ?= 8
LAYOUT_PNR ?= /usr/local/bin/laypnr

# DFFHQx4 has no scan twin; the platform's own list is replaced on purpose
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

SECTOR_NETLIST ?= $(LAYOUT_BUILD)/topo_sector/synth/topo_sector.v
SECTOR_SDC ?= constraints/topo_sector.func.sdc
TOP_NETLIST ?= $(LAYOUT_BUILD)/topo_top/synth/topo_top.v
TOP_SDC ?= constraints/topo_top.func.sdc

# Per level: $(1) level name
layout_work = $(abspath $(LAYOUT_BUILD)/$(1)/layout)
layout_results = $(call layout_work,$(1))/results/asap7/$(1)/base
layout_logs = $(call layout_work,$(1))/logs/asap7/$(1)/base
layout_reports = $(call layout_work,$(1))/reports/asap7/$(1)/base

# The flow's own make, with laypnr in place of openroad
# $(1) level, $(2) netlist, $(3) constraints
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
  WORK_HOME=$(call layout_work,$(1)) \
  PLATFORM_DIR=$(LAYOUT_PLATFORM) \
  OPENROAD_EXE=$(LAYOUT_PNR) \
  NUM_CORES=$(LAYOUT_CORES) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  SYNTH_NETLIST_FILES=$(abspath $(2)) \
  SDC_FILE=$(abspath $(3)) \
  LAYOUT_SDC=$(abspath $(3)) \
  SET_RC_TCL=$(abspath flow/scripts/set_rc.tcl) \
  LAYOUT_VIEWS=$(SECTOR_VIEWS) \
  LAYOUT_SECTOR_GDS=$(abspath $(LAYOUT_BUILD)/topo_sector/views/topo_sector_merge.gds) \
  SKIP_REPORT_METRICS=1

# A script in the flow's environment on a saved stage
# $(1) flow command, $(2) script, $(3) stage, $(4) log name
layout_script = $(1) RUN_SCRIPT=$(abspath $(2)) LAYOUT_STAGE=$(3) RUN_LOG_NAME_STEM=$(4) run

# Rewrites $(1) with the checksums of $(2) only when they changed. Paths are
# kept relative to the checkout, so that a new checkout at another place
# keeps the stages of a build folder that it takes over.
define layout_key
	@mkdir -p $(dir $(1))
	@sha256sum $(2) | sed 's| $(CURDIR)/| |' > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "layout: inputs of $(notdir $(1)) changed"; fi
endef

# Fails when a log shows a constraint that matched nothing, or an exception
# that the stage's written constraints dropped or bound to remade objects
define layout_sdc_gate
	@if grep -hE 'STA-[0-9]+\] .*(not found|does nothing)' $(1); then \
	  echo "layout: a constraint matches nothing (lines above)"; exit 1; fi
	@if grep -hE 'STA-(3139|3560)\]' $(1); then \
	  echo "layout: the written constraints lost or rebound an exception (lines above)"; exit 1; fi
endef

# Fails unless the gate script passed on a stage
define layout_gate_passed
	@grep -q '^GATE PASS' $(1) || { echo "layout: gate checks failed in $(1)"; exit 1; }
endef

# From the synthesized netlist to the floorplan with its grid, as DEF too
# $(1) level, $(2) flow command, $(3) netlist, $(4) constraints
define layout_floorplan
	@mkdir -p $(call layout_results,$(1))
	rm -f $(call layout_results,$(1))/[23456]_* $@
	cp $(3) $(call layout_results,$(1))/1_2_yosys.v
	cp $(4) $(call layout_results,$(1))/1_2_yosys.sdc
	$(2) do-1_synth
	$(call layout_sdc_gate,$(call layout_logs,$(1))/1_synth.log)
	$(2) do-floorplan
	$(call layout_sdc_gate,$(call layout_logs,$(1))/2_1_floorplan.log)
	$(call layout_script,$(2),flow/scripts/write_def.tcl,2_floorplan,2_def)
	touch $@
endef

# Global placement with the scan chains stitched, as DEF, and its timing
# $(1) level, $(2) flow command
define layout_global
	rm -f $(call layout_results,$(1))/3_* $@
	$(2) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call layout_script,$(2),flow/scripts/write_def.tcl,3_3_place_gp,3_3_def)
	$(call layout_script,$(2),flow/scripts/report_stage.tcl,3_3_place_gp,3_3_timing)
	$(call layout_sdc_gate,$(call layout_logs,$(1))/3_3_timing.log)
	touch $@
endef

# Placement with setup repair before the tree
# $(1) level, $(2) flow command
define layout_place
	rm -f $(call layout_results,$(1))/3_4_* $(call layout_results,$(1))/3_5_* $(call layout_results,$(1))/3_place.* $@
	$(2) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call layout_script,$(2),flow/scripts/place_repair.tcl,3_5_place_dp,3_6_repair)
	$(call layout_script,$(2),flow/scripts/write_def.tcl,3_place,3_def)
	$(call layout_script,$(2),flow/scripts/report_stage.tcl,3_place,3_timing)
	touch $@
endef

# Clock tree with repair, global route, detailed route, and the final
# database with its GDS
# $(1) level, $(2) flow command
define layout_cts
	rm -f $(call layout_results,$(1))/4_* $@
	$(2) do-4_1_cts do-4_cts
	$(call layout_script,$(2),flow/scripts/report_stage.tcl,4_cts,4_timing)
	touch $@
endef

define layout_grt
	rm -f $(call layout_results,$(1))/5_* $@
	$(2) do-5_1_grt
	$(call layout_script,$(2),flow/scripts/report_stage.tcl,5_1_grt,5_1_timing)
	touch $@
endef

define layout_route
	rm -f $(call layout_results,$(1))/5_2_* $(call layout_results,$(1))/5_3_* $(call layout_results,$(1))/5_route.* $@
	$(2) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@
endef

define layout_final
	rm -f $(call layout_results,$(1))/6_* $@
	$(2) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(2) do-gds
	$(call layout_script,$(2),flow/scripts/report_stage.tcl,6_final,6_timing)
	touch $@
endef

FORCE:

.PHONY: layout-sector-floorplan layout-sector-global layout-sector-place layout-sector-views \
  layout-sector-cts layout-sector-grt layout-sector-route layout-sector-final \
  layout-top-cts layout-top-grt layout-top-route layout-top-final layout-top-views \
  layout-top-floorplan layout-top-global layout-top-place layout-ci check-floorplan-sector check-floorplan-top \
  layout-sector-run layout-top-run check-floorplan-broken layout-pictures

# ---------------------------------------------------------------- sector

SECTOR_WORK = $(call layout_work,topo_sector)
SECTOR_RESULTS = $(call layout_results,topo_sector)
SECTOR_LOGS = $(call layout_logs,topo_sector)
SECTOR_REPORTS = $(call layout_reports,topo_sector)
SECTOR_VIEWS = $(abspath $(LAYOUT_BUILD)/topo_sector/views)
SECTOR_FLOW = $(call layout_flow,topo_sector,$(SECTOR_NETLIST),$(SECTOR_SDC))
SECTOR_EARLY_DEF = $(SECTOR_RESULTS)/3_3_place_gp.def

SECTOR_FLOORPLAN_INPUTS = $(SECTOR_NETLIST) $(SECTOR_SDC) flow/topo_sector/config.mk \
  flow/scripts/sector_pins.tcl flow/scripts/scan_swap.tcl flow/scripts/sector_macros.tcl \
  flow/scripts/macro_util.tcl flow/scripts/tapcell.tcl flow/scripts/sector_pdn.tcl \
  $(LAYOUT_PLATFORM_STAMP)
SECTOR_PLACE_INPUTS = flow/topo_sector/config.mk flow/scripts/scan_stitch.tcl flow/scripts/sector_regions.tcl flow/scripts/post_global_place.tcl \
  flow/scripts/sector_post_global_place.tcl \
  flow/scripts/place_repair.tcl flow/scripts/set_rc.tcl
SECTOR_CTS_INPUTS = flow/scripts/cts_macro_clocks.tcl flow/scripts/cts_repair.tcl
SECTOR_FINAL_INPUTS = flow/scripts/final_slew_eco.tcl

$(SECTOR_WORK)/floorplan.key: $(SECTOR_FLOORPLAN_INPUTS) FORCE
	$(call layout_key,$@,$(SECTOR_FLOORPLAN_INPUTS))

$(SECTOR_WORK)/place.key: $(SECTOR_PLACE_INPUTS) FORCE
	$(call layout_key,$@,$(SECTOR_PLACE_INPUTS))

$(SECTOR_WORK)/floorplan.done: $(SECTOR_WORK)/floorplan.key
	$(call layout_floorplan,topo_sector,$(SECTOR_FLOW),$(SECTOR_NETLIST),$(SECTOR_SDC))

$(SECTOR_WORK)/global.done: $(SECTOR_WORK)/floorplan.done $(SECTOR_WORK)/place.key
	$(call layout_global,topo_sector,$(SECTOR_FLOW))

$(SECTOR_WORK)/cts.key: $(SECTOR_CTS_INPUTS) FORCE
	$(call layout_key,$@,$(SECTOR_CTS_INPUTS))

$(SECTOR_WORK)/place.done: $(SECTOR_WORK)/global.done
	$(call layout_place,topo_sector,$(SECTOR_FLOW))

$(SECTOR_WORK)/cts.done: $(SECTOR_WORK)/place.done $(SECTOR_WORK)/cts.key
	$(call layout_cts,topo_sector,$(SECTOR_FLOW))

$(SECTOR_WORK)/grt.done: $(SECTOR_WORK)/cts.done
	$(call layout_grt,topo_sector,$(SECTOR_FLOW))

$(SECTOR_WORK)/route.done: $(SECTOR_WORK)/grt.done
	$(call layout_route,topo_sector,$(SECTOR_FLOW))

$(SECTOR_WORK)/final.key: $(SECTOR_FINAL_INPUTS) FORCE
	$(call layout_key,$@,$(SECTOR_FINAL_INPUTS))

$(SECTOR_WORK)/final.done: $(SECTOR_WORK)/route.done $(SECTOR_WORK)/final.key
	$(call layout_final,topo_sector,$(SECTOR_FLOW))

$(SECTOR_RESULTS)/2_floorplan.def: $(SECTOR_WORK)/floorplan.done ;
$(SECTOR_RESULTS)/3_3_place_gp.def: $(SECTOR_WORK)/global.done ;
$(SECTOR_RESULTS)/3_place.def: $(SECTOR_WORK)/place.done ;

layout-sector-floorplan: $(SECTOR_WORK)/floorplan.done
layout-sector-global: $(SECTOR_WORK)/global.done
layout-sector-place: $(SECTOR_WORK)/place.done
layout-sector-cts: $(SECTOR_WORK)/cts.done
layout-sector-grt: $(SECTOR_WORK)/grt.done
layout-sector-route: $(SECTOR_WORK)/route.done
layout-sector-final: $(SECTOR_WORK)/final.done

# Abstract and timing views of the routed sector for the top, one corner a
# session: with several corners loaded the fast view gets the slow delays
SECTOR_VIEW_FLOW = $(SECTOR_FLOW) CORNERS= RUN_SCRIPT=$(abspath flow/scripts/write_views.tcl) \
  LAYOUT_VIEW_OUT=$(SECTOR_VIEWS)

$(SECTOR_WORK)/views.key: flow/scripts/write_views.tcl FORCE
	$(call layout_key,$@,flow/scripts/write_views.tcl)

$(SECTOR_VIEWS)/topo_sector.lef: $(SECTOR_WORK)/final.done $(SECTOR_WORK)/views.key
	@mkdir -p $(SECTOR_VIEWS)
	$(SECTOR_VIEW_FLOW) RUN_LOG_NAME_STEM=views_slow CORNER=WC LAYOUT_VIEW_CORNER=slow run
	$(SECTOR_VIEW_FLOW) RUN_LOG_NAME_STEM=views_fast CORNER=BC LAYOUT_VIEW_CORNER=fast run

$(SECTOR_VIEWS)/topo_sector_slow.lib $(SECTOR_VIEWS)/topo_sector_fast.lib: $(SECTOR_VIEWS)/topo_sector.lef ;

# The typical view serves the sign-off's power and typical timing at the top
$(SECTOR_VIEWS)/topo_sector_typical.lib: $(SECTOR_VIEWS)/topo_sector.lef
	$(SECTOR_VIEW_FLOW) RUN_LOG_NAME_STEM=views_typical CORNER=TC LAYOUT_VIEW_CORNER=typical run

layout-sector-views: $(SECTOR_VIEWS)/topo_sector.lef $(SECTOR_VIEWS)/topo_sector_typical.lib

# CI: the sector through global placement. It fails on a constraint that
# matches nothing, an unconstrained endpoint, an illegal macro placement or
# an unconnected supply, and on the floorplan and scan targets.
layout-ci: $(SECTOR_WORK)/global.done
	$(call layout_sdc_gate,$(SECTOR_LOGS)/1_synth.log $(SECTOR_LOGS)/3_3_timing.log)
	$(call layout_script,$(SECTOR_FLOW),flow/scripts/gate_checks.tcl,2_floorplan,2_gate)
	$(call layout_gate_passed,$(SECTOR_LOGS)/2_gate.log)
	$(call layout_script,$(SECTOR_FLOW),flow/scripts/gate_checks.tcl,3_3_place_gp,3_3_gate)
	$(call layout_gate_passed,$(SECTOR_LOGS)/3_3_gate.log)
	$(call layout_check_sector,$(SECTOR_RESULTS)/3_3_place_gp.def)

# Any script in the flow's environment: make layout-sector-run LAYOUT_SCRIPT=x.tcl LAYOUT_STAGE=3_place
LAYOUT_STAGE ?= 3_place
layout-sector-run:
	$(call layout_script,$(SECTOR_FLOW),$(LAYOUT_SCRIPT),$(LAYOUT_STAGE),$(basename $(notdir $(LAYOUT_SCRIPT))))

# ---------------------------------------------------------------- top

TOP_WORK = $(call layout_work,topo_top)
TOP_RESULTS = $(call layout_results,topo_top)
TOP_LOGS = $(call layout_logs,topo_top)
TOP_REPORTS = $(call layout_reports,topo_top)
TOP_FLOW = $(call layout_flow,topo_top,$(TOP_NETLIST),$(TOP_SDC))

TOP_FLOORPLAN_INPUTS = $(TOP_NETLIST) $(TOP_SDC) flow/topo_top/config.mk \
  flow/scripts/top_floorplan.tcl flow/scripts/top_sectors.tcl flow/scripts/top_pins.tcl \
  flow/scripts/macro_util.tcl flow/scripts/scan_swap.tcl flow/scripts/tapcell.tcl \
  flow/scripts/top_pdn.tcl $(SECTOR_VIEWS)/topo_sector.lef $(SECTOR_VIEWS)/topo_sector_slow.lib \
  $(LAYOUT_PLATFORM_STAMP)
TOP_PLACE_INPUTS = flow/topo_top/config.mk flow/scripts/scan_stitch.tcl flow/scripts/top_regions.tcl flow/scripts/post_global_place.tcl \
  flow/scripts/place_repair.tcl flow/scripts/set_rc.tcl $(SECTOR_VIEWS)/topo_sector_fast.lib
TOP_CTS_INPUTS = flow/scripts/cts_repair.tcl flow/scripts/top_clock_pins.tcl

$(TOP_WORK)/floorplan.key: $(TOP_FLOORPLAN_INPUTS) FORCE
	$(call layout_key,$@,$(TOP_FLOORPLAN_INPUTS))

$(TOP_WORK)/place.key: $(TOP_PLACE_INPUTS) FORCE
	$(call layout_key,$@,$(TOP_PLACE_INPUTS))

$(TOP_WORK)/floorplan.done: $(TOP_WORK)/floorplan.key
	$(call layout_floorplan,topo_top,$(TOP_FLOW),$(TOP_NETLIST),$(TOP_SDC))

$(TOP_WORK)/global.done: $(TOP_WORK)/floorplan.done $(TOP_WORK)/place.key
	$(call layout_global,topo_top,$(TOP_FLOW))

$(TOP_WORK)/cts.key: $(TOP_CTS_INPUTS) FORCE
	$(call layout_key,$@,$(TOP_CTS_INPUTS))

$(TOP_WORK)/place.done: $(TOP_WORK)/global.done
	$(call layout_place,topo_top,$(TOP_FLOW))

$(TOP_WORK)/cts.done: $(TOP_WORK)/place.done $(TOP_WORK)/cts.key
	$(call layout_cts,topo_top,$(TOP_FLOW))

$(TOP_WORK)/grt.done: $(TOP_WORK)/cts.done
	$(call layout_grt,topo_top,$(TOP_FLOW))

$(TOP_WORK)/route.done: $(TOP_WORK)/grt.done
	$(call layout_route,topo_top,$(TOP_FLOW))

# The sector's GDS as the top's merge reads it: library cells left empty and
# the sector's vias renamed, so that no shape is added twice
TOP_FINAL_INPUTS = flow/scripts/sector_merge_gds.py flow/scripts/top_clock_branches.tcl
SECTOR_MERGE_GDS = $(SECTOR_VIEWS)/topo_sector_merge.gds

$(TOP_WORK)/final.key: $(TOP_FINAL_INPUTS) FORCE
	$(call layout_key,$@,$(TOP_FINAL_INPUTS))

$(SECTOR_MERGE_GDS): $(SECTOR_WORK)/final.done $(TOP_WORK)/final.key
	@mkdir -p $(dir $@)
	klayout -b -r flow/scripts/sector_merge_gds.py -rd in_gds=$(SECTOR_RESULTS)/6_final.gds -rd out_gds=$@ \
	  -rd libs="$(wildcard $(LAYOUT_PLATFORM)/gds/asap7sc7p5t_28_[RL]_220121a.gds $(LAYOUT_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds)"

# The final database takes the clock ECO of flow/scripts/top_clock_branches.tcl.
# flow/scripts/top_clock_eco.tcl names two leaf buffers of layout T21 and is
# no longer hooked in (it ran from dd3d69b up to the RTL of 6ec9d33).
$(TOP_WORK)/final.done: $(TOP_WORK)/route.done $(SECTOR_MERGE_GDS)
	$(call layout_final,topo_top,$(TOP_FLOW) PRE_FINAL_REPORT_TCL=$(abspath flow/scripts/top_clock_branches.tcl))

$(TOP_RESULTS)/3_3_place_gp.def: $(TOP_WORK)/global.done ;
$(TOP_RESULTS)/3_place.def: $(TOP_WORK)/place.done ;

layout-top-floorplan: $(TOP_WORK)/floorplan.done
layout-top-global: $(TOP_WORK)/global.done
layout-top-place: $(TOP_WORK)/place.done
layout-top-cts: $(TOP_WORK)/cts.done
layout-top-grt: $(TOP_WORK)/grt.done
layout-top-route: $(TOP_WORK)/route.done
layout-top-final: $(TOP_WORK)/final.done

# Views of the routed top for hand-off, one corner a session
TOP_VIEWS = $(abspath $(LAYOUT_BUILD)/topo_top/views)
TOP_VIEW_FLOW = $(TOP_FLOW) CORNERS= RUN_SCRIPT=$(abspath flow/scripts/write_views.tcl) \
  LAYOUT_VIEW_OUT=$(TOP_VIEWS)

$(TOP_WORK)/views.key: flow/scripts/write_views.tcl FORCE
	$(call layout_key,$@,flow/scripts/write_views.tcl)

$(TOP_VIEWS)/topo_top.lef: $(TOP_WORK)/final.done $(TOP_WORK)/views.key
	@mkdir -p $(TOP_VIEWS)
	$(TOP_VIEW_FLOW) RUN_LOG_NAME_STEM=views_slow CORNER=WC LAYOUT_VIEW_CORNER=slow \
	  ADDITIONAL_LIBS=$(SECTOR_VIEWS)/topo_sector_slow.lib run
	$(TOP_VIEW_FLOW) RUN_LOG_NAME_STEM=views_typical CORNER=TC LAYOUT_VIEW_CORNER=typical \
	  ADDITIONAL_LIBS=$(SECTOR_VIEWS)/topo_sector_typical.lib run
	$(TOP_VIEW_FLOW) RUN_LOG_NAME_STEM=views_fast CORNER=BC LAYOUT_VIEW_CORNER=fast \
	  ADDITIONAL_LIBS=$(SECTOR_VIEWS)/topo_sector_fast.lib run

layout-top-views: $(TOP_VIEWS)/topo_top.lef

layout-top-run:
	$(call layout_script,$(TOP_FLOW),$(LAYOUT_SCRIPT),$(LAYOUT_STAGE),$(basename $(notdir $(LAYOUT_SCRIPT))))

# ---------------------------------------------------------------- checks

# The floorplan and scan targets, held to a placed DEF by openroad
LAYOUT_CHECK_STAGE ?= 3_3_place_gp
LAYOUT_CHECK = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# $(1) placed DEF of the sector
define layout_check_sector
	LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) LAYOUT_LEVEL=topo_sector \
	LAYOUT_CONFIG=$(abspath flow/topo_sector/config.mk) LAYOUT_DEF=$(1) \
	LAYOUT_NETLIST=$(abspath $(SECTOR_NETLIST)) LAYOUT_CHAINS=1 \
	$(LAYOUT_CHECK) scripts/check_floorplan.tcl > $(SECTOR_REPORTS)/check_floorplan.txt 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|check_floorplan' $(SECTOR_REPORTS)/check_floorplan.txt; exit $$status
endef

check-floorplan-sector: $(SECTOR_RESULTS)/$(LAYOUT_CHECK_STAGE).def
	$(call layout_check_sector,$<)

check-floorplan-top: $(TOP_RESULTS)/$(LAYOUT_CHECK_STAGE).def
	LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) LAYOUT_LEVEL=topo_top \
	LAYOUT_CONFIG=$(abspath flow/topo_top/config.mk) LAYOUT_DEF=$< \
	LAYOUT_NETLIST=$(abspath $(TOP_NETLIST)) LAYOUT_CHAINS=1 \
	LAYOUT_LEFS=$(SECTOR_VIEWS)/topo_sector.lef \
	$(LAYOUT_CHECK) scripts/check_floorplan.tcl > $(TOP_REPORTS)/check_floorplan.txt 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|check_floorplan' $(TOP_REPORTS)/check_floorplan.txt; exit $$status

# The check must fail on a DEF that has one link pin moved to the spine edge
LAYOUT_BROKEN_DEF = $(SECTOR_WORK)/check_cases/link_pin_south.def
check-floorplan-broken: $(SECTOR_RESULTS)/3_3_place_gp.def
	@mkdir -p $(dir $(LAYOUT_BROKEN_DEF))
	south=$$(awk '/^ *- core_clk /{ pin = 1 } pin && /FIXED|PLACED/ { print $$5; exit }' $<); \
	awk -v south=$$south '/^ *- link_data\[5\] /{ pin = 1 } \
	  pin && /FIXED|PLACED/ { $$5 = south; pin = 0; print "        " $$0; next } { print }' $< > $(LAYOUT_BROKEN_DEF)
	@! cmp -s $< $(LAYOUT_BROKEN_DEF) || { echo "check-floorplan-broken: no pin was moved"; exit 1; }
	@if LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) LAYOUT_LEVEL=topo_sector \
	  LAYOUT_CONFIG=$(abspath flow/topo_sector/config.mk) LAYOUT_DEF=$(LAYOUT_BROKEN_DEF) \
	  LAYOUT_NETLIST=$(abspath $(SECTOR_NETLIST)) LAYOUT_CHAINS=1 \
	  $(LAYOUT_CHECK) scripts/check_floorplan.tcl > $(LAYOUT_BROKEN_DEF:.def=.txt) 2>&1; then \
	  echo "check-floorplan-broken: the moved pin passed, so the check is broken"; exit 1; fi
	@grep -E '^FAIL pin_sides .*link_data\[5\]:south' $(LAYOUT_BROKEN_DEF:.def=.txt)

# Pictures of both levels for runs/images: drawn fine enough for the cells
# to show, then scaled down to a small file
LAYOUT_PICTURE = QT_QPA_PLATFORM=offscreen LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) \
  openroad -no_init -no_splash -exit flow/scripts/save_picture.tcl
LAYOUT_PICTURE_STAGE ?= 6_final
LAYOUT_PICTURE_NAME = $(if $(filter 6_final,$(LAYOUT_PICTURE_STAGE)),route,place)

layout-pictures: $(SECTOR_RESULTS)/$(LAYOUT_PICTURE_STAGE).def $(TOP_RESULTS)/$(LAYOUT_PICTURE_STAGE).def
	@mkdir -p $(SECTOR_WORK)/pictures runs/images
	LAYOUT_DEF=$(SECTOR_RESULTS)/$(LAYOUT_PICTURE_STAGE).def LAYOUT_RESOLUTION=0.08 \
	  LAYOUT_IMAGE=$(SECTOR_WORK)/pictures/topo_sector.png $(LAYOUT_PICTURE) > $(SECTOR_WORK)/pictures/sector.log 2>&1
	convert $(SECTOR_WORK)/pictures/topo_sector.png -resize 30% -colors 48 PNG8:runs/images/topo_sector_$(LAYOUT_PICTURE_NAME).png
	LAYOUT_DEF=$(TOP_RESULTS)/$(LAYOUT_PICTURE_STAGE).def LAYOUT_RESOLUTION=0.2 LAYOUT_LEFS=$(SECTOR_VIEWS)/topo_sector.lef \
	  LAYOUT_IMAGE=$(SECTOR_WORK)/pictures/topo_top.png $(LAYOUT_PICTURE) > $(SECTOR_WORK)/pictures/top.log 2>&1
	convert $(SECTOR_WORK)/pictures/topo_top.png -resize 20% -colors 48 PNG8:runs/images/topo_top_$(LAYOUT_PICTURE_NAME).png
