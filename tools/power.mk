# Gate-level runs of the idle-power check in Poppy
#
# Poppy compiles and runs in one call, in four states. Registers start at 0
# in place of x, because the benches reset only the control logic, and a net
# that stays x would count as no toggle.

POWER_POPPY ?= poppy
POWER_SIM_THREADS ?= 2

# $(1) file list, $(2) plusargs, $(3) log
power_simulate = $(POWER_POPPY) sim -f $(1) --top power_harness --seed 1 \
  --threads $(POWER_SIM_THREADS) --build-threads $(POWER_SIM_THREADS) \
  --x-initial 0 $(2) > $(3) 2>&1
