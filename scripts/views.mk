# Read-back of the hand-off views of both levels

VIEWS_HANDOFF ?= $(HANDOFF)
VIEWS_BUILD ?= build/checks/views
VIEWS_PLATFORM = $(abspath $(PLATFORM_COPY))
VIEWS_STA = TMPDIR=/tmp sta -no_init -threads 1 -exit
VIEWS_OPENROAD = TMPDIR=/tmp openroad -no_init -no_splash -threads 1 -exit
VIEWS_CASE = tests/cases/views_case

.PHONY: check-views check-views-sector check-views-top check-views-broken

# $(1) log, $(2) command, $(3) results that must pass. Sets failed=1 when
# the command fails or a result is missing from its log.
views_run = $(2) > $(1) 2>&1; status=$$?; \
  grep -hE '^(PASS|FAIL)|^check_views: ' $(1) || tail -3 $(1); \
  if [ $$status -ne 0 ] $(foreach name,$(3),|| ! grep -q '^PASS $(name) ' $(1)); then failed=1; fi

views_pins = python3 scripts/check_views.py pins --level $(1) --pin-order $(2) --lef $(3).lef \
  --gds $(4) --layer-map $(VIEWS_PLATFORM)/KLayout/asap7.lyt
views_liberty = python3 scripts/check_views.py liberty --level $(1) --netlist $(2).v --liberty $(3) --sdc $(4)

# $(1) level, $(2) corner, $(3) netlist, $(4) more Liberty, then
# CHECK_SPEF or CHECK_SDC
views_sta = CHECK_PLATFORM=$(VIEWS_PLATFORM) CHECK_LEVEL=$(1) CHECK_CORNER=$(2) CHECK_NETLIST=$(3) \
  CHECK_LIBS="$(4)" $(5) $(VIEWS_STA) scripts/check_views.tcl

# Worst slack per clock and port group under one mode's source or resolved
# constraints: $(1) level, $(2) netlist, $(3) SPEF, $(4) more Liberty, $(5)
# SDC, $(6) source or resolved, $(7) result stem, $(8) corner. The two are
# compared at each corner, the resolved copy of that corner against the
# source.
views_slack = CHECK_PLATFORM=$(VIEWS_PLATFORM) CHECK_LEVEL=$(1) CHECK_CORNER=$(8) CHECK_NETLIST=$(2) \
  CHECK_SPEF=$(3) CHECK_LIBS="$(4)" CHECK_LEFS="$(if $(filter topo_top,$(1)),$(VIEWS_HANDOFF)/topo_sector/topo_sector.lef)" \
  CHECK_SDC=$(5) CHECK_SDC_KIND=$(6) CHECK_RESULT=$(7).tsv $(VIEWS_OPENROAD) scripts/sdc_slack.tcl > $(7).txt 2>&1

# The twelve slack sessions of a level run VIEWS_JOBS at a time; a sector
# session takes about 3 GB and 4 to 5 minutes.
VIEWS_JOBS ?= 6

# $(1) level. The top reads the sector's hand-off Liberty of each corner.
define views_level
	@mkdir -p $(VIEWS_BUILD)
	@failed=0; \
	stem=$(VIEWS_HANDOFF)/$(1)/$(1); \
	$(call views_run,$(VIEWS_BUILD)/$(1)_pins.txt,$(call views_pins,$(1),$(VIEWS_HANDOFF)/$(1)/pin_order.txt,$$stem,$$stem.gds),lef_pins lef_order gds_pins gds_order); \
	for view in slow typical fast; do \
	  $(call views_run,$(VIEWS_BUILD)/$(1)_$$view.txt,$(call views_liberty,$(1),$$stem,$${stem}_$$view.lib,$$stem.func.sdc $$stem.shift.sdc),liberty_ports liberty_arcs); \
	done; \
	for corner in SS TT FF; do \
	  case $$corner in SS) view=slow ;; TT) view=typical ;; FF) view=fast ;; esac; \
	  libs=$(if $(filter topo_top,$(1)),$(VIEWS_HANDOFF)/topo_sector/topo_sector_$$view.lib); \
	  $(call views_run,$(VIEWS_BUILD)/$(1)_$$corner.txt,$(call views_sta,$(1),$$corner,$$stem.v,$$libs,CHECK_SPEF=$${stem}_$$corner.spef),spef_read spef_nets); \
	done; \
	pids=""; \
	for corner in SS TT FF; do \
	  case $$corner in SS) view=slow ;; TT) view=typical ;; FF) view=fast ;; esac; \
	  libs=$(if $(filter topo_top,$(1)),$(VIEWS_HANDOFF)/topo_sector/topo_sector_$$view.lib); \
	  for mode in func shift; do \
	    for kind in source resolved; do \
	      sdc=$$stem.$$mode.sdc; if [ $$kind = resolved ]; then sdc=$$stem.$$mode.$$corner.resolved.sdc; fi; \
	      while [ $$(jobs -rp | wc -l) -ge $(VIEWS_JOBS) ]; do wait -n; done; \
	      ( $(call views_slack,$(1),$$stem.v,$${stem}_$$corner.spef,$$libs,$$sdc,$$kind,$(VIEWS_BUILD)/$(1)_$${mode}_$${corner}_$$kind,$$corner) ) & \
	      pids="$$pids $$!"; \
	    done; \
	  done; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for corner in SS TT FF; do \
	  for mode in func shift; do \
	    for kind in source resolved; do \
	      log=$(VIEWS_BUILD)/$(1)_$${mode}_$${corner}_$$kind.txt; \
	      grep -hE '^(PASS|FAIL)|^check_views: ' $$log || tail -3 $$log; \
	      results="sdc_read"; if [ $$kind = resolved ]; then results="sdc_alone sdc_read"; fi; \
	      for name in $$results; do grep -q "^PASS $$name " $$log || failed=1; done; \
	    done; \
	    $(call views_run,$(VIEWS_BUILD)/$(1)_$${mode}_$${corner}_same.txt,python3 scripts/check_views.py slacks --level $(1) --mode $$mode \
	      --corner $$corner --source $(VIEWS_BUILD)/$(1)_$${mode}_$${corner}_source.tsv \
	      --resolved $(VIEWS_BUILD)/$(1)_$${mode}_$${corner}_resolved.tsv,sdc_same); \
	  done; \
	done; \
	exit $$failed
endef

check-views:
	@failed=0; \
	$(MAKE) --no-print-directory check-views-sector || failed=1; \
	$(MAKE) --no-print-directory check-views-top || failed=1; \
	exit $$failed

check-views-sector:
	$(call views_level,topo_sector)

check-views-top:
	$(call views_level,topo_top)

# Each read must fail on the bad case, and for the reason planted in it.
# The two slack tables of the case (views_case_source.tsv and
# views_case_resolved.tsv) differ in one slack and one missing row.
check-views-broken:
	@mkdir -p $(VIEWS_BUILD)/cases
	@failed=0; \
	$(call views_pins,views_case,$(VIEWS_CASE).pins,$(VIEWS_CASE),$(VIEWS_CASE).gds.txt) > $(VIEWS_BUILD)/cases/pins.txt 2>&1 && failed=1; \
	$(call views_liberty,views_case,$(VIEWS_CASE),$(VIEWS_CASE).lib,$(VIEWS_CASE).sdc) > $(VIEWS_BUILD)/cases/liberty.txt 2>&1 && failed=1; \
	$(call views_sta,views_case,TT,$(VIEWS_CASE).v,,CHECK_SPEF=$(VIEWS_CASE).spef) > $(VIEWS_BUILD)/cases/spef.txt 2>&1 && failed=1; \
	$(call views_sta,views_case,SS,$(VIEWS_CASE).v,,CHECK_SDC=$(VIEWS_CASE).sdc) > $(VIEWS_BUILD)/cases/sdc.txt 2>&1 && failed=1; \
	$(call views_slack,views_case,$(VIEWS_CASE).v,$(VIEWS_CASE).spef,,$(VIEWS_CASE).resolved.sdc,resolved,$(VIEWS_BUILD)/cases/alone,SS) && failed=1; \
	python3 scripts/check_views.py slacks --level views_case --mode func --corner SS --source $(VIEWS_CASE)_source.tsv \
	  --resolved $(VIEWS_CASE)_resolved.tsv > $(VIEWS_BUILD)/cases/same.txt 2>&1 && failed=1; \
	if [ $$failed -ne 0 ]; then echo "check-views-broken: a read of the bad case passed, so the check is broken"; exit 1; fi
	grep -E '^FAIL lef_pins views_case: .* 1 on another side or layer' $(VIEWS_BUILD)/cases/pins.txt
	grep -E '^FAIL lef_order views_case: .*west position 2: d in the pin order, en here' $(VIEWS_BUILD)/cases/pins.txt
	grep -E '^FAIL gds_pins views_case: .* 1 on another side or layer' $(VIEWS_BUILD)/cases/pins.txt
	grep -E '^FAIL liberty_ports views_case .* 1 missing \(y\)' $(VIEWS_BUILD)/cases/liberty.txt
	grep -E '^FAIL liberty_arcs views_case .* 1 without an arc \(en\)' $(VIEWS_BUILD)/cases/liberty.txt
	grep -E '^check_views: views_case TT net without parasitics: gated$$' $(VIEWS_BUILD)/cases/spef.txt
	grep -E '^FAIL spef_nets views_case TT: 1 loaded nets unannotated' $(VIEWS_BUILD)/cases/spef.txt
	grep -E "^check_views: Warning .*port 'scan_in' not found" $(VIEWS_BUILD)/cases/sdc.txt
	grep -E "^check_views: Warning .*pin 'missing/D' not found" $(VIEWS_BUILD)/cases/sdc.txt
	grep -E '^FAIL sdc_read views_case views_case.sdc: ' $(VIEWS_BUILD)/cases/sdc.txt
	grep -E '^FAIL sdc_alone views_case views_case.resolved.sdc: 2 lines source a file or call the mean-arrival helper' \
	  $(VIEWS_BUILD)/cases/alone.txt
	grep -E '^check_views: views_case func SS input d max: 598.2 ps with the source, 597.2 ps resolved' $(VIEWS_BUILD)/cases/same.txt
	grep -E '^FAIL sdc_same views_case func SS: .* 2 differ' $(VIEWS_BUILD)/cases/same.txt
	@echo "check-views-broken: the bad case fails each read as it must"
