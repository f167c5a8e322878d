# Gate-level scan shift and four-state reset simulations in Poppy
#
# The netlists, cell models, chain maps and broken copies come from
# scripts/gate.mk. A run passes only when Poppy exits 0 and the bench's last
# verdict line is PASS. A broken copy passes its target only when the bench
# itself reports FAIL, so a crash, a compile error or a time-out counts
# against it.

GATE_POPPY ?= poppy
# Poppy compiles in threads of its own beside the run (4.5 cores seen while
# --threads asked for 1) unless --build-threads caps them, so both take
# GATE_THREADS
GATE_THREADS ?= 2
GATE_TIMEOUT_S ?= 900
GATE_SEED ?= 1
GATE_LOGS := $(GATE)/logs

# $(1) log name, $(2) verdict word, $(3) pass or fail, $(4) Poppy's other arguments
define gate_sim
	@mkdir -p $(GATE_LOGS)
	@log=$(GATE_LOGS)/$(1).log; start=$$(date +%s); \
	timeout $(GATE_TIMEOUT_S) $(GATE_POPPY) sim -nospecify --timescale 1ns/1ps --threads $(GATE_THREADS) \
	  --build-threads $(GATE_THREADS) +seed=$(GATE_SEED) $(4) > $$log 2>&1; status=$$?; \
	grep -E '^$(2) ' $$log | grep -vE ' 0 mismatches there, 0 at other taps$$| 0 taps moved$$' | head -40; \
	verdict=$$(grep -oE '^$(2) (PASS|FAIL)' $$log | tail -n 1); \
	echo "gate: $(1) ended in $$(( $$(date +%s) - start )) s, exit $$status, verdict '$$verdict' ($$log)"; \
	if [ "$(3)" = pass ]; then \
	  [ $$status -eq 0 ] && [ "$$verdict" = "$(2) PASS" ] || { tail -n 5 $$log; exit 1; }; \
	else \
	  [ $$status -ne 0 ] && [ "$$verdict" = "$(2) FAIL" ] || \
	    { echo "gate: $(1) did not fail in the bench's own checks"; tail -n 5 $$log; exit 1; }; \
	fi
endef

GATE_SCAN_SOURCES = tests/gate/scan_shift_tb.sv $(GATE_CELLS)
GATE_RESET_SOURCES = tests/gate/reset_x_tb.sv $(GATE_CELLS)

.PHONY: check-scan check-scan-sector check-scan-top check-scan-broken \
  check-reset-x check-reset-x-sector check-reset-x-top check-reset-x-rtl check-reset-x-broken

PROJECT_CHECKS += check-scan check-scan-broken check-reset-x check-reset-x-broken

# ---------------------------------------------------------------- scan shift

check-scan: check-scan-sector check-scan-top

check-scan-sector: $(GATE)/sector/scan_chains.svh $(GATE_SECTOR_V) $(GATE_CELLS)
	$(call gate_sim,scan_sector,SCAN,pass,--top gate_scan_tb +incdir+$(GATE)/sector \
	  $(GATE_SCAN_SOURCES) $(GATE_SECTOR_V))

check-scan-top: $(GATE)/top/scan_chains.svh $(GATE_SECTOR_V) $(GATE_TOP_V) $(GATE_CELLS)
	$(call gate_sim,scan_top,SCAN,pass,--top gate_scan_tb -DGATE_TOP +incdir+$(GATE)/top \
	  $(GATE_SCAN_SOURCES) $(GATE_SECTOR_V) $(GATE_TOP_V))

# An open SI, two flops swapped at the head of a chain (the chain keeps its
# length, so only the end-flop taps see it), and two sectors swapped in the
# top's thread (the same again, seen at the sector pins)
check-scan-broken: $(GATE)/sector/scan_chains.svh $(GATE)/top/scan_chains.svh $(GATE_CELLS) \
  $(GATE_BROKEN)/sector_cut_si.v $(GATE_BROKEN)/sector_swap_first.v $(GATE_BROKEN)/top_swap_thread.v
	$(call gate_sim,scan_broken_cut_si,SCAN,fail,--top gate_scan_tb +incdir+$(GATE)/sector \
	  $(GATE_SCAN_SOURCES) $(GATE_BROKEN)/sector_cut_si.v)
	$(call gate_sim,scan_broken_swap_first,SCAN,fail,--top gate_scan_tb +incdir+$(GATE)/sector \
	  $(GATE_SCAN_SOURCES) $(GATE_BROKEN)/sector_swap_first.v)
	$(call gate_sim,scan_broken_swap_thread,SCAN,fail,--top gate_scan_tb -DGATE_TOP +incdir+$(GATE)/top \
	  $(GATE_SCAN_SOURCES) $(GATE_SECTOR_V) $(GATE_BROKEN)/top_swap_thread.v)
	@echo "gate: every broken scan netlist failed, as it must"

# ---------------------------------------------------------------- four-state reset

check-reset-x: check-reset-x-sector check-reset-x-top check-reset-x-rtl

check-reset-x-sector: $(GATE_SECTOR_V) $(GATE_CELLS)
	$(call gate_sim,reset_x_sector,RESETX,pass,--top gate_reset_x_tb $(GATE_RESET_SOURCES) $(GATE_SECTOR_V))

check-reset-x-top: $(GATE_SECTOR_V) $(GATE_TOP_V) $(GATE_CELLS)
	$(call gate_sim,reset_x_top,RESETX,pass,--top gate_reset_x_tb -DGATE_TOP \
	  $(GATE_RESET_SOURCES) $(GATE_SECTOR_V) $(GATE_TOP_V))

check-reset-x-rtl:
	$(call gate_sim,reset_x_rtl_sector,RESETX,pass,--top gate_reset_x_tb tests/gate/reset_x_tb.sv \
	  -f tests/gate/rtl_sector.f)
	$(call gate_sim,reset_x_rtl_top,RESETX,pass,--top gate_reset_x_tb -DGATE_TOP tests/gate/reset_x_tb.sv \
	  -f tests/gate/rtl_top.f)

# The flop behind a control output with its D left open never leaves X
check-reset-x-broken: $(GATE_BROKEN)/sector_event_start_open.v $(GATE_BROKEN)/top_out_valid_open.v \
  $(GATE_CELLS)
	$(call gate_sim,reset_x_broken_sector,RESETX,fail,--top gate_reset_x_tb $(GATE_RESET_SOURCES) \
	  $(GATE_BROKEN)/sector_event_start_open.v)
	$(call gate_sim,reset_x_broken_top,RESETX,fail,--top gate_reset_x_tb -DGATE_TOP $(GATE_RESET_SOURCES) \
	  $(GATE_SECTOR_V) $(GATE_BROKEN)/top_out_valid_open.v)
	@echo "gate: every broken reset netlist failed, as it must"
