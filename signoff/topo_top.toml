# Top level: eight sector partitions along the spine, the sorter and the output
include = ["signoff/topo_top.limits.toml", "signoff/topo_top.bumps.toml"]
design = "design.json"

# eight hardened sectors around some 20,000 logic cells of its own
patience = 3

[files]
synth = "build/topo_top/synth/topo_top.v"
def = "build/topo_top/layout/results/asap7/topo_top/base/6_final.def"
gds = "build/topo_top/layout/results/asap7/topo_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/topo_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/topo_top.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# Scan ports in functional mode, and the functional ports' budgets in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "link*_valid"
modes = ["shift"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = "link*_data*"
modes = ["shift"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = "beam_sync"
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.45]

# Crossings; the first entry must come first
[[crossing]]
scheme = "other"
from = ["core_rst_n", "link_rst_n"]
to = ["u_sector*"]
reason = "each sector synchronizes both raw resets inside, where its own crossing check covers them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the raw core reset, caught by the two flops of the top's own synchronizer"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "top flops join chains 1 to 7 during layout, and the RTL threads only the sector chains"

# The hardened sector, from its routed layout
[[macro]]
name = "topo_sector"
lef = "build/topo_sector/views/topo_sector.lef"
gds = "build/topo_sector/layout/results/asap7/topo_sector/base/6_final.gds"
lib = { slow = "build/topo_sector/views/topo_sector_slow.lib", typical = "build/topo_sector/views/topo_sector_typical.lib", fast = "build/topo_sector/views/topo_sector_fast.lib" }

# Coverage
[[coverage.exclude]]
module = "topo_cluster_engine"
text = ["wait_run != 3'd7"]
reason = "wait_run exists only for the assertion that cells never wait 3 cycles for the labeler, and it can reach 7 only after that assertion has failed"
