# Sector partition, hardened once and placed eight times
include = "signoff/topo_sector.limits.toml"
design = "designs/topo_sector.json"

# 145,000 cells and 15 memories: every tool gets three times its usual time
patience = 3

[files]
synth = "build/topo_sector/synth/topo_sector.v"
def = "build/topo_sector/layout/results/asap7/topo_sector/base/6_final.def"
gds = "build/topo_sector/layout/results/asap7/topo_sector/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/topo_sector.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/topo_sector.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# Port budgets of the partition, from the top's plan; the shift mode keeps the
# functional budgets on the functional ports
[[timing.port]]
name = "link_valid"
modes = ["func", "shift"]
input_ns = [0.0, 0.8]

[[timing.port]]
name = "link_data*"
modes = ["func", "shift"]
input_ns = [0.0, 0.8]

[[timing.port]]
name = "cand_ready"
modes = ["func", "shift"]
input_ns = [0.0, 0.333]

[[timing.port]]
name = "cfg_up_ready"
modes = ["func", "shift"]
input_ns = [0.0, 0.333]

[[timing.port]]
name = "cfg_dn_valid"
modes = ["func", "shift"]
input_ns = [0.0, 0.333]

[[timing.port]]
name = "cfg_dn_data*"
modes = ["func", "shift"]
input_ns = [0.0, 0.333]

[[timing.port]]
name = "sector_id*"
modes = ["func", "shift"]
input_ns = [0.0, 0.333]

[[timing.port]]
name = "cand_valid"
modes = ["func", "shift"]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "cand_data*"
modes = ["func", "shift"]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "cfg_up_valid"
modes = ["func", "shift"]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "cfg_up_data*"
modes = ["func", "shift"]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "cfg_dn_ready"
modes = ["func", "shift"]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "event_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "sector_idle"
modes = ["func", "shift"]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n"]
modes = ["func", "shift"]
reason = "raw resets, each caught by the two flops of its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray"]
reason = "FIFO Gray pointers: one bit changes a step, each bit through its own two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_link_reset.request", "u_fifo.u_link_reset.acknowledge", "u_fifo.u_core_reset.request", "u_fifo.u_core_reset.acknowledge"]
reason = "FIFO reset request and acknowledge levels, each held until the far side answers"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained during layout, and the RTL ties scan_out low"

# Coverage
[[coverage.exclude]]
module = "topo_cluster_engine"
text = ["wait_run != 3'd7"]
reason = "wait_run exists only for the assertion that cells never wait 3 cycles for the labeler, and it can reach 7 only after that assertion has failed"
