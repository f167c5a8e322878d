# The machine's EDA tools that the flow calls; stop at once if one is absent
.PHONY: tools-present
tools-present:
	@for tool in signoff gatesyn laypnr poppy eqcheck openroad sta yosys verilator klayout; do \
	  command -v $$tool >/dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
