# Platform copy and the project's own netlist checks

PLATFORM_COPY := build/platform/asap7
PLATFORM_STAMP := $(PLATFORM_COPY).stamp

# The script compares a content key and leaves the stamp alone when nothing
# changed, so what depends on the stamp is rebuilt only on a real change.
.PHONY: platform
platform: $(PLATFORM_STAMP)

$(PLATFORM_STAMP): FORCE
	scripts/platform.sh $(PLATFORM_COPY)

FORCE:

# No netlist may hold the withdrawn register file. The check must also be
# seen to fail on a netlist that holds it.
WITHDRAWN_CASE := tests/cases/withdrawn_macro.v
NETLISTS ?= $(wildcard build/topo_*/synth/topo_*.v build/topo_*/layout/results/asap7/*/base/*.v \
  build/topo_*/layout/results/asap7/*/base/*.def)

.PHONY: check-withdrawn
check-withdrawn:
	@if scripts/check_withdrawn.tcl $(WITHDRAWN_CASE) >/dev/null; then \
	  echo "check-withdrawn: $(WITHDRAWN_CASE) passed, so the check is broken"; exit 1; \
	else \
	  echo "check-withdrawn: $(WITHDRAWN_CASE) fails as it must"; \
	fi
	@test -n "$(strip $(NETLISTS))" || { echo "check-withdrawn: no netlist to check"; exit 1; }
	scripts/check_withdrawn.tcl $(NETLISTS)
