# Equivalence of sector netlists against the RTL with eqcheck
#
# The macros are compared at their pins, scan is held off (scan_en = 0) and
# scan_out is taken off both sides, because the chains exist only in layout.
# The RTL writes x in places (the reference's findings name them), so an x of
# the RTL may take any value. eqcheck refuses paths through links and inputs in
# its working folder, so each job runs in the real folder with its inputs in
# in/.

include tools/synth.mk

EQUIV_EQCHECK ?= eqcheck
EQUIV_WALL_S ?= 1800
# Both resets are held long enough for the FIFO's reset handshake to settle
EQUIV_RESET_CYCLES ?= 32
EQUIV ?= build/topo_sector/equiv
# The last netlist of the layout flow that CI runs, as Verilog or as DEF
EQUIV_LAYOUT ?= build/topo_sector/layout/results/asap7/topo_sector/base/3_3_place_gp.def

EQUIV_LIB_DIR = $(PLATFORM_COPY)/lib/NLDM
# Layout repair may add RVT cells, so their views are read too
EQUIV_LIB_NAMES := $(foreach vt,LVT SLVT RVT,asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  fakeregfile_64x64.lib fakeram_256x64.lib
EQUIV_LIBS = $(addprefix $(EQUIV_LIB_DIR)/,$(EQUIV_LIB_NAMES))

# Reference: the RTL as word-level cells, without scan_out
$(EQUIV)/ref/ref.v: $(SECTOR_SYNTH)/sources.f $(call synth_sources,$(SECTOR_FILES)) $(PLATFORM_STAMP)
	@mkdir -p $(dir $@)
	$(SYNTH_GATESYN) ref --top topo_sector $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIV)/ref/findings.txt -o $@ -f $(SECTOR_SYNTH)/sources.f \
	  > $(EQUIV)/ref/ref.log 2>&1 || { cat $(EQUIV)/ref/ref.log; exit 1; }

comma := ,
space := $(subst x, ,x)
equiv_lib_list = $(subst $(space),$(comma)$(space),$(foreach name,$(EQUIV_LIB_NAMES),'in/lib/$(name)'))

# $(1) job name, $(2) netlist to prove, $(3) the exit that passes: 0 for a
# proof, 1 where a difference must be found
define equiv_job
	@rm -rf $(EQUIV)/$(1) && mkdir -p $(EQUIV)/$(1)/in
	cp $(EQUIV)/ref/ref.v $(EQUIV)/ref/ref.v.boxes $(EQUIV)/$(1)/in/
	mkdir -p $(EQUIV)/$(1)/in/lib && cp -L $(EQUIV_LIBS) $(EQUIV)/$(1)/in/lib/
	scripts/remove_ports.tcl $(2) $(EQUIV)/$(1)/in/topo_sector.v topo_sector scan_out
	cp -r $(SECTOR_SYNTH)/stages $(EQUIV)/$(1)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/topo_sector.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: 'topo_sector'"; \
	   echo "verilog_design2_top: 'topo_sector'"; \
	   echo "liberty_files: [$(equiv_lib_list)]"; \
	   echo "mode: replace"; \
	   echo "golden_x: dont_care"; \
	   echo "reset: {core_rst_n: 0, link_rst_n: 0}"; \
	   echo "reset_cycles: $(EQUIV_RESET_CYCLES)"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['core_clk', 'link_clk']"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "control_rule: off"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(SYNTH_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(EQUIV)/$(1)/job.yaml
	cd $(realpath $(EQUIV))/$(1) && $(EQUIV_EQCHECK) --config job.yaml > verdict.txt 2>&1; \
	  status=$$?; grep -h 'Verdict' verdict.txt; echo "eqcheck exit $$status" >> verdict.txt; \
	  test $$status -eq $(3)
endef

.PHONY: equiv-sector equiv-sector-layout equiv-sector-broken
equiv-sector: $(EQUIV)/ref/ref.v $(SECTOR_SYNTH)/topo_sector.v
	$(call equiv_job,synth,$(SECTOR_SYNTH)/topo_sector.v,0)

# The Verilog copy is named after its source, so another source is converted anew
EQUIV_LAYOUT_NETLIST = $(EQUIV)/netlists/$(notdir $(basename $(EQUIV_LAYOUT))).v

$(EQUIV_LAYOUT_NETLIST): $(EQUIV_LAYOUT) scripts/def_to_verilog.tcl
	@mkdir -p $(dir $@)
ifeq ($(suffix $(EQUIV_LAYOUT)),.def)
	PLATFORM=$(PLATFORM_COPY) DEF=$< OUT=$@ openroad -no_init -no_splash -exit scripts/def_to_verilog.tcl \
	  > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
else
	cp $< $@
endif

equiv-sector-layout: $(EQUIV)/ref/ref.v $(SECTOR_SYNTH)/topo_sector.v $(EQUIV_LAYOUT_NETLIST)
	$(call equiv_job,layout,$(EQUIV_LAYOUT_NETLIST),0)

# A copy with one AND turned into an OR must be found different (exit 1)
$(EQUIV)/broken.v: $(SECTOR_SYNTH)/topo_sector.v
	awk '!done && $$1 == "AND2x2_ASAP7_75t_L" { sub("AND2x2_ASAP7_75t_L", "OR2x2_ASAP7_75t_L"); done = 1 } { print }' $< > $@
	@! cmp -s $< $@ || { echo "equiv: no AND2x2 to change"; exit 1; }

equiv-sector-broken: $(EQUIV)/ref/ref.v $(EQUIV)/broken.v
	$(call equiv_job,broken,$(EQUIV)/broken.v,1)
	@echo "equiv: the changed netlist is found different, as it must be"
