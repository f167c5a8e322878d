# Top level: eight sector partitions along the spine, the sorter and the output
include = "signoff/topo_top.limits.toml"
design = "design.json"

[files]
synth = "build/topo_top/synth/topo_top.v"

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
