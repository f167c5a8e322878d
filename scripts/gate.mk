# Inputs of the gate-level simulations: netlists, cell models, chain maps and
# broken copies. The runs themselves are in tools/gate.mk.
#
# A netlist may be Verilog or DEF. A DEF is converted first, for instance
#   make check-scan GATE_SECTOR_NETLIST=build/.../3_place.def GATE_TOP_NETLIST=build/.../3_place.def

GATE := build/gate
GATE_SECTOR_BASE := build/topo_sector/layout/results/asap7/topo_sector/base
GATE_TOP_BASE := build/topo_top/layout/results/asap7/topo_top/base
GATE_SECTOR_NETLIST ?= $(GATE_SECTOR_BASE)/6_final.v
GATE_TOP_NETLIST ?= $(GATE_TOP_BASE)/6_final.v
GATE_SECTOR_CHAINS ?= build/topo_sector/layout/reports/asap7/topo_sector/base/scan_chains.txt
GATE_TOP_CHAINS ?= build/topo_top/layout/reports/asap7/topo_top/base/scan_chains.txt
GATE_SECTOR_LEF ?= build/topo_sector/views/topo_sector.lef

# The Verilog that a level simulates: the netlist itself, or its DEF converted.
# Everything made from a netlist below is made again on every run, because the
# netlist and report variables can point at older files than their products.
# $(1) netlist, $(2) level
gate_verilog = $(if $(filter .def,$(suffix $(1))),$(GATE)/netlists/$(2)_$(notdir $(basename $(1))).v,$(1))
GATE_SECTOR_V := $(call gate_verilog,$(GATE_SECTOR_NETLIST),sector)
GATE_TOP_V := $(call gate_verilog,$(GATE_TOP_NETLIST),top)

GATE_TO_VERILOG = openroad -no_init -no_splash -exit scripts/gate_netlist.tcl

ifeq ($(suffix $(GATE_SECTOR_NETLIST)),.def)
$(GATE_SECTOR_V): $(GATE_SECTOR_NETLIST) scripts/gate_netlist.tcl $(PLATFORM_STAMP) FORCE
	@mkdir -p $(dir $@)
	PLATFORM=$(PLATFORM_COPY) DEF=$< OUT=$@ $(GATE_TO_VERILOG) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@grep '^gate_netlist:' $@.log
endif

ifeq ($(suffix $(GATE_TOP_NETLIST)),.def)
$(GATE_TOP_V): $(GATE_TOP_NETLIST) $(GATE_SECTOR_LEF) scripts/gate_netlist.tcl $(PLATFORM_STAMP) FORCE
	@mkdir -p $(dir $@)
	PLATFORM=$(PLATFORM_COPY) BLOCK_LEFS=$(GATE_SECTOR_LEF) DEF=$< OUT=$@ $(GATE_TO_VERILOG) \
	  > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@grep '^gate_netlist:' $@.log
endif

# Cell models: the kit's combinational cells at every threshold voltage, our
# own flops and clock gate, and the project's macro models
GATE_CELLS_V := $(GATE)/cells/asap7_cells.v
GATE_CELLS = tests/gate/asap7_flops.sv tests/gate/asap7_icg.sv $(GATE_CELLS_V) \
  models/fakeram_256x64.sv models/fakeregfile_64x64.sv

$(GATE_CELLS_V): scripts/gate_cells.sh $(PLATFORM_STAMP)
	@mkdir -p $(dir $@)
	scripts/gate_cells.sh $(PLATFORM_COPY)/verilog/stdcell $@

# Chain maps, which also hold each report to its netlist's scan flops
$(GATE)/sector/scan_chains.svh: $(GATE_SECTOR_CHAINS) $(GATE_SECTOR_V) scripts/scan_chain_map.py FORCE
	@mkdir -p $(dir $@)
	scripts/scan_chain_map.py --level sector --sector-report $(GATE_SECTOR_CHAINS) \
	  --sector-netlist $(GATE_SECTOR_V) --out $@

$(GATE)/top/scan_chains.svh: $(GATE_SECTOR_CHAINS) $(GATE_TOP_CHAINS) $(GATE_SECTOR_V) $(GATE_TOP_V) \
  scripts/scan_chain_map.py FORCE
	@mkdir -p $(dir $@)
	scripts/scan_chain_map.py --level top --sector-report $(GATE_SECTOR_CHAINS) \
	  --sector-netlist $(GATE_SECTOR_V) --top-report $(GATE_TOP_CHAINS) --top-netlist $(GATE_TOP_V) --out $@

# Broken copies that the checks must fail
GATE_BROKEN := $(GATE)/broken
GATE_BREAK = scripts/gate_break.py

$(GATE_BROKEN)/sector_cut_si.v: $(GATE_SECTOR_V) $(GATE_SECTOR_CHAINS) $(GATE_BREAK) FORCE
	@mkdir -p $(dir $@)
	$(GATE_BREAK) cut-si $< $@ --report $(GATE_SECTOR_CHAINS) --chain 2

$(GATE_BROKEN)/sector_swap_first.v: $(GATE_SECTOR_V) $(GATE_SECTOR_CHAINS) $(GATE_BREAK) FORCE
	@mkdir -p $(dir $@)
	$(GATE_BREAK) swap-first $< $@ --report $(GATE_SECTOR_CHAINS) --chain 4

$(GATE_BROKEN)/top_swap_thread.v: $(GATE_TOP_V) $(GATE_BREAK) FORCE
	@mkdir -p $(dir $@)
	$(GATE_BREAK) swap-thread $< $@ --chain 3

$(GATE_BROKEN)/sector_event_start_open.v: $(GATE_SECTOR_V) $(GATE_BREAK) FORCE
	@mkdir -p $(dir $@)
	$(GATE_BREAK) float-d $< $@ --port event_start

$(GATE_BROKEN)/top_out_valid_open.v: $(GATE_TOP_V) $(GATE_BREAK) FORCE
	@mkdir -p $(dir $@)
	$(GATE_BREAK) float-d $< $@ --port out_valid
