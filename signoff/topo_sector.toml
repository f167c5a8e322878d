# Sector partition, hardened once and placed eight times
include = "signoff/topo_sector.limits.toml"
design = "designs/topo_sector.json"

[files]
synth = "build/topo_sector/synth/topo_sector.v"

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
