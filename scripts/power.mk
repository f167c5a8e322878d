# Idle against sustained standard-cell power, from gate-level activity
#
# make check-idle-power          both levels and the chip against the limit
# make check-idle-power-broken   the same with the sector's gate forced open,
#                                which must fail on the limit

POWER ?= build/power
POWER_SECTOR_LAYOUT ?= build/topo_sector/layout/results/asap7/topo_sector/base/6_final.v
POWER_TOP_LAYOUT ?= build/topo_top/layout/results/asap7/topo_top/base/6_final.v
# A Verilog netlist takes the SPEF beside it; a DEF gets parasitics from placement
POWER_SECTOR_SPEF ?= $(if $(filter %.v,$(POWER_SECTOR_LAYOUT)),$(basename $(POWER_SECTOR_LAYOUT)).spef)
POWER_TOP_SPEF ?= $(if $(filter %.v,$(POWER_TOP_LAYOUT)),$(basename $(POWER_TOP_LAYOUT)).spef)
POWER_SECTOR_VIEWS ?= build/topo_sector/views

POWER_CORNER ?= TT
POWER_LIMIT ?= 0.15
POWER_SECTORS := 8
# Three event periods of the link (360 cycles each) in the sustained run, and
# an idle window that starts 64 cycles after the last gate enable fell
POWER_BUSY_CYCLES ?= 1080
POWER_IDLE_CYCLES ?= 512
POWER_SETTLE_CYCLES ?= 64

POWER_LIB_DIR = $(PLATFORM_COPY)/lib/NLDM
POWER_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(foreach group,INVBUF SIMPLE AO OA,\
  $(POWER_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib.gz)) $(POWER_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

POWER_SECTOR_RTL := $(shell cat rtl/sector/front.f rtl/sector/engine.f 2>/dev/null)
POWER_SECTOR_BENCH := model/topo_model_pkg.sv tb/sector/topo_sector_tb_pkg.sv tb/sector/topo_sector_tb.sv
POWER_TOP_BENCH := model/topo_model_pkg.sv tb/top/topo_top_tb_pkg.sv tb/top/topo_top_pins.sv \
  tb/top/topo_top_bench_pkg.sv tb/top/topo_top_tb.sv

# Cases: the sector and the top as laid out, and the sector with its root
# gate forced open
POWER_CASES := sector top sector_open
power_level = $(if $(filter top,$(1)),top,sector)
power_layout = $(if $(filter top,$(1)),$(POWER_TOP_LAYOUT),$(POWER_SECTOR_LAYOUT))
power_spef = $(if $(filter top,$(1)),$(POWER_TOP_SPEF),$(POWER_SECTOR_SPEF))
power_design = topo_$(call power_level,$(1))

.PHONY: check-idle-power check-idle-power-broken power-clean
.SECONDARY: $(foreach case,$(POWER_CASES),$(addprefix $(POWER)/$(case)/,netlist.v cells.v harness.sv files.f))

# Netlists
power_def_to_verilog = PLATFORM=$(PLATFORM_COPY) DEF=$(1) OUT=$@ LEFS="$(2)" \
  openroad -no_init -no_splash -exit scripts/power_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(POWER)/sector/netlist.v: $(POWER_SECTOR_LAYOUT) scripts/power_netlist.tcl $(PLATFORM_STAMP)
	@mkdir -p $(dir $@)
	$(if $(filter %.def,$<),$(call power_def_to_verilog,$<),cp $< $@)

$(POWER)/top/netlist.v: $(POWER_TOP_LAYOUT) scripts/power_netlist.tcl $(PLATFORM_STAMP) $(POWER_SECTOR_VIEWS)/topo_sector.lef
	@mkdir -p $(dir $@)
	$(if $(filter %.def,$<),$(call power_def_to_verilog,$<,$(POWER_SECTOR_VIEWS)/topo_sector.lef),cp $< $@)

# The root gate's enable tied high: its flop still runs, so the harness finds
# the same idle window as in the design
$(POWER)/sector_open/netlist.v: $(POWER)/sector/netlist.v
	@mkdir -p $(dir $@)
	sed -E "/^ *ICG[A-Za-z0-9_]* /s/\.ENA\([^)]*\)/.ENA(1'b1)/" $< > $@
	@test "$$(grep -c "^ *ICG" $<)" -eq "$$(grep -c "ENA(1'b1)" $@)" || { echo "power: not every gate enable was tied"; exit 1; }

# Simulation of each case
$(POWER)/%/cells.v: $(POWER)/%/netlist.v scripts/power_cells.py
	python3 scripts/power_cells.py --out $@ $(addprefix --liberty ,$(POWER_CELL_LIBS)) \
	  --skip fakeregfile_64x64 --skip fakeram_256x64 --skip topo_sector $<

$(POWER)/sector_open/harness.sv: $(POWER)/sector_open/netlist.v $(POWER)/sector/netlist.v scripts/power_harness.py tests/power/harness.sv.in
	python3 scripts/power_harness.py --level sector --netlist $< --reference $(POWER)/sector/netlist.v --out $@

$(POWER)/%/harness.sv: $(POWER)/%/netlist.v scripts/power_harness.py tests/power/harness.sv.in
	python3 scripts/power_harness.py --level $* --netlist $< --reference $< --out $@

# The top runs with the sectors' RTL, whose clock gates take the model of cells.v
$(POWER)/%/files.f: $(POWER)/%/harness.sv $(POWER)/%/cells.v
	@{ echo rtl/common/topo_pkg.sv; echo $(POWER)/$*/cells.v; \
	   echo models/fakeram_256x64.sv; echo models/fakeregfile_64x64.sv; \
	   $(if $(filter top,$*),for file in rtl/sector/topo_chain_pkg.sv rtl/common/topo_sync.sv \
	     rtl/common/topo_clock_gate.sv rtl/common/topo_sram_2clk_64x64.sv rtl/common/topo_sram_sp_256x64.sv \
	     $(filter-out rtl/sector/topo_chain_pkg.sv,$(POWER_SECTOR_RTL)); do echo $$file; done;) \
	   echo $(POWER)/$*/netlist.v; \
	   for file in $(if $(filter top,$*),$(POWER_TOP_BENCH),$(POWER_SECTOR_BENCH)); do echo $$file; done; \
	   echo $(POWER)/$*/harness.sv; } > $@

# $(1) case, $(2) window (busy or idle), $(3) bench run, $(4) window cycles
define power_window
POWER_PLUSARGS_$(1)_$(2) = +test=$(3) +period_ns=1.111 +power_window=$(2) +power_vcd=$(POWER)/$(1)/$(2)/window.vcd +power_cycles=$(4) +power_settle=$(POWER_SETTLE_CYCLES)

$(POWER)/$(1)/$(2)/sim.log: $(POWER)/$(1)/files.f $(if $(filter top,$(1)),$(POWER_TOP_BENCH),$(POWER_SECTOR_BENCH))
	@mkdir -p $$(dir $$@)
	$$(call power_simulate,$$<,$$(POWER_PLUSARGS_$(1)_$(2)),$$@.new); echo "simulator exit $$$$?" >> $$@.new
	@mv $$@.new $$@
	@grep '^POWER' $$@ || true

$(POWER)/$(1)/$(2)/window.saif: $(POWER)/$(1)/$(2)/sim.log scripts/power_saif.py
	python3 scripts/power_saif.py --vcd $(POWER)/$(1)/$(2)/window.vcd --log $$< --scope power_harness.bench.dut \
	  --netlist $(POWER)/$(1)/netlist.v --name $(call power_design,$(1)) --out $$@

$(POWER)/$(1)/$(2)/power.txt: $(POWER)/$(1)/$(2)/window.saif scripts/power_report.tcl
	PLATFORM=$(PLATFORM_COPY) CORNER=$(POWER_CORNER) DESIGN=$(call power_design,$(1)) LAYOUT=$(call power_layout,$(1)) \
	  SPEF="$(call power_spef,$(1))" SDC=constraints/$(call power_design,$(1)).func.sdc \
	  LEFS="$(if $(filter top,$(1)),$(POWER_SECTOR_VIEWS)/topo_sector.lef)" \
	  LIBS="$(if $(filter top,$(1)),$(POWER_SECTOR_VIEWS)/topo_sector_typical.lib)" \
	  SAIF=$$< SCOPE=$(call power_design,$(1)) OUT=$$@ \
	  openroad -no_init -no_splash -exit scripts/power_report.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	@test -s $$@.power || { echo "power: no report in $$@.power"; exit 1; }
endef

$(eval $(call power_window,sector,busy,workload,$(POWER_BUSY_CYCLES)))
$(eval $(call power_window,sector,idle,idle,$(POWER_IDLE_CYCLES)))
$(eval $(call power_window,top,busy,workload,$(POWER_BUSY_CYCLES)))
$(eval $(call power_window,top,idle,idle,$(POWER_IDLE_CYCLES)))
$(eval $(call power_window,sector_open,idle,idle,$(POWER_IDLE_CYCLES)))

# A sector's report holds about 7 GB, so those run one at a time
$(POWER)/sector/idle/power.txt: | $(POWER)/sector/busy/power.txt
$(POWER)/sector_open/idle/power.txt: | $(POWER)/sector/idle/power.txt

POWER_CHECK = python3 scripts/power_check.py --limit $(POWER_LIMIT) --sectors $(POWER_SECTORS) \
  --window-cycles $(POWER_BUSY_CYCLES),$(POWER_IDLE_CYCLES)

check-idle-power: $(foreach case,sector top,$(foreach window,busy idle,$(POWER)/$(case)/$(window)/power.txt))
	$(POWER_CHECK) --sector $(POWER)/sector/busy $(POWER)/sector/idle --top $(POWER)/top/busy $(POWER)/top/idle \
	  --out $(POWER)/idle_power.txt

# The sector's idle window measured on the copy with its gate forced open
check-idle-power-broken: $(POWER)/sector/busy/power.txt $(POWER)/sector_open/idle/power.txt \
  $(POWER)/top/busy/power.txt $(POWER)/top/idle/power.txt
	@if $(POWER_CHECK) --sector $(POWER)/sector/busy $(POWER)/sector_open/idle \
	    --top $(POWER)/top/busy $(POWER)/top/idle --out $(POWER)/idle_power_broken.txt; then \
	  echo "check-idle-power-broken: the open gate passed, so the check is broken"; exit 1; fi
	@grep -q '^FAIL: chip idle standard-cell power is .* over the' $(POWER)/idle_power_broken.txt || \
	  { echo "check-idle-power-broken: the check failed, but not on the limit"; exit 1; }
	@echo "check-idle-power-broken: the open gate fails on the limit, as it must"

power-clean:
	rm -rf $(addprefix $(POWER)/,$(POWER_CASES)) $(POWER)/idle_power.txt $(POWER)/idle_power_broken.txt
