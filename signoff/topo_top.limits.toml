# Lirone-TOPO top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 22000                  # ceiling: twice the planned 11,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 2.5% static drop; each sector has 0.5%

[routing]
top_layer = "M7"               # the top routes M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[timing]
max_delay_ns = 1.1             # asynchronous reset inputs

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111              # 900 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 1.5625             # 640 MHz
uncertainty_ns = [0.008, 0.050]

# scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0               # 100 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "link_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

# link words from the SerDes at the die edge
[[timing.port]]
name = "link*_valid"
modes = ["func"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = "link*_data*"
modes = ["func"]
input_ns = [0.0, 0.7]

# beam synchronization
[[timing.port]]
name = "beam_sync"
modes = ["func"]
input_ns = [0.0, 0.5]

# sorted candidates to the adjacent readout neighbor
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.45]

# scan ports at the tester's 100 MHz
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drive and load of every port, clocks and resets included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# sustained throughput and event latency
[[goal]]
figure = "bench_event_cycles"
max = 360

[[goal]]
figure = "bench_latency_cycles"
max = 600

# outline at RTL freeze: eight sectors, the spine and channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 435000
