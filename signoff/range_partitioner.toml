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

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_noc_n"]
modes = ["func"]
reason = "asynchronous reset ports, each into its own domain's two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_noc_n"]
modes = ["shift"]
reason = "scan_mode bypasses the synchronizers, so the tester drives each reset as an input timed against its clock"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement; the RTL ties scan_out low"
