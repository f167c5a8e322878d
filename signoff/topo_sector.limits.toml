# Lirone-TOPO sector partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 252000                 # ceiling: twice the corrected size of one sector, about 126,000 cells at eight a cycle
                               # (planned at 26,000; the first full pass measured 125,982)

[limits]
ir_drop_pct = 0.5              # the sector's share of the 2.5% static drop; the top has 2.0%

[routing]
top_layer = "M6"               # sectors route M1 to M6
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeram_256x64 = 3.0

[timing]
max_delay_ns = 1.1             # Gray pointers and asynchronous reset inputs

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

# sustained throughput: one 2,048-cell event every 16 crossings
[[goal]]
figure = "bench_event_cycles"
max = 360

# outline at RTL freeze: 52% utilization at the start
[[goal]]
figure = "die_area_um2"
max = 44800
