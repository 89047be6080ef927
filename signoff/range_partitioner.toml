include = "signoff/range_partitioner.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/range_partitioner/synth/range_partitioner.v"
odb = "build/range_partitioner/final/range_partitioner.odb"
gds = "build/range_partitioner/final/range_partitioner.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
