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

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement; the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["m_wr_addr[0]", "m_wr_addr[1]", "m_wr_addr[2]", "m_wr_addr[3]", "m_wr_addr[4]", "m_wr_addr[5]", "m_wr_addr[38]", "m_wr_addr[39]"]
reason = "rows are 64-byte aligned and a page number has 26 bits, so the write address's bits 5:0 and 39:38 are 0 (interface specification, write address)"

# Supply bumps at a 40 um pitch in a checkerboard of VDD and VSS, centred on the die, each a 16 um pad over
# the M9 straps of its net, which it feeds at points 2.5 um apart along each strap under the pad
# (specification, power grid). The sources are written by scripts/bump_sources.tcl from the power grid stage's
# database.
[power]
sources.VDD = [
    ["M9", 18.16, 14.80], ["M9", 18.16, 17.30], ["M9", 18.16, 19.80], ["M9", 18.16, 22.30], ["M9", 18.16, 24.80], ["M9", 18.16, 27.30], ["M9", 18.16, 29.80],
    ["M9", 22.16, 14.80], ["M9", 22.16, 17.30], ["M9", 22.16, 19.80], ["M9", 22.16, 22.30], ["M9", 22.16, 24.80], ["M9", 22.16, 27.30], ["M9", 22.16, 29.80],
    ["M9", 26.16, 14.80], ["M9", 26.16, 17.30], ["M9", 26.16, 19.80], ["M9", 26.16, 22.30], ["M9", 26.16, 24.80], ["M9", 26.16, 27.30], ["M9", 26.16, 29.80],
    ["M9", 30.16, 14.80], ["M9", 30.16, 17.30], ["M9", 30.16, 19.80], ["M9", 30.16, 22.30], ["M9", 30.16, 24.80], ["M9", 30.16, 27.30], ["M9", 30.16, 29.80],
    ["M9", 98.16, 14.80], ["M9", 98.16, 17.30], ["M9", 98.16, 19.80], ["M9", 98.16, 22.30], ["M9", 98.16, 24.80], ["M9", 98.16, 27.30], ["M9", 98.16, 29.80],
    ["M9", 102.16, 14.80], ["M9", 102.16, 17.30], ["M9", 102.16, 19.80], ["M9", 102.16, 22.30], ["M9", 102.16, 24.80], ["M9", 102.16, 27.30], ["M9", 102.16, 29.80],
    ["M9", 106.16, 14.80], ["M9", 106.16, 17.30], ["M9", 106.16, 19.80], ["M9", 106.16, 22.30], ["M9", 106.16, 24.80], ["M9", 106.16, 27.30], ["M9", 106.16, 29.80],
    ["M9", 110.16, 14.80], ["M9", 110.16, 17.30], ["M9", 110.16, 19.80], ["M9", 110.16, 22.30], ["M9", 110.16, 24.80], ["M9", 110.16, 27.30], ["M9", 110.16, 29.80],
    ["M9", 58.16, 54.80], ["M9", 58.16, 57.30], ["M9", 58.16, 59.80], ["M9", 58.16, 62.30], ["M9", 58.16, 64.80], ["M9", 58.16, 67.30], ["M9", 58.16, 69.80],
    ["M9", 62.16, 54.80], ["M9", 62.16, 57.30], ["M9", 62.16, 59.80], ["M9", 62.16, 62.30], ["M9", 62.16, 64.80], ["M9", 62.16, 67.30], ["M9", 62.16, 69.80],
    ["M9", 66.16, 54.80], ["M9", 66.16, 57.30], ["M9", 66.16, 59.80], ["M9", 66.16, 62.30], ["M9", 66.16, 64.80], ["M9", 66.16, 67.30], ["M9", 66.16, 69.80],
    ["M9", 70.16, 54.80], ["M9", 70.16, 57.30], ["M9", 70.16, 59.80], ["M9", 70.16, 62.30], ["M9", 70.16, 64.80], ["M9", 70.16, 67.30], ["M9", 70.16, 69.80],
    ["M9", 18.16, 94.80], ["M9", 18.16, 97.30], ["M9", 18.16, 99.80], ["M9", 18.16, 102.30], ["M9", 18.16, 104.80], ["M9", 18.16, 107.30], ["M9", 18.16, 109.80],
    ["M9", 22.16, 94.80], ["M9", 22.16, 97.30], ["M9", 22.16, 99.80], ["M9", 22.16, 102.30], ["M9", 22.16, 104.80], ["M9", 22.16, 107.30], ["M9", 22.16, 109.80],
    ["M9", 26.16, 94.80], ["M9", 26.16, 97.30], ["M9", 26.16, 99.80], ["M9", 26.16, 102.30], ["M9", 26.16, 104.80], ["M9", 26.16, 107.30], ["M9", 26.16, 109.80],
    ["M9", 30.16, 94.80], ["M9", 30.16, 97.30], ["M9", 30.16, 99.80], ["M9", 30.16, 102.30], ["M9", 30.16, 104.80], ["M9", 30.16, 107.30], ["M9", 30.16, 109.80],
    ["M9", 98.16, 94.80], ["M9", 98.16, 97.30], ["M9", 98.16, 99.80], ["M9", 98.16, 102.30], ["M9", 98.16, 104.80], ["M9", 98.16, 107.30], ["M9", 98.16, 109.80],
    ["M9", 102.16, 94.80], ["M9", 102.16, 97.30], ["M9", 102.16, 99.80], ["M9", 102.16, 102.30], ["M9", 102.16, 104.80], ["M9", 102.16, 107.30], ["M9", 102.16, 109.80],
    ["M9", 106.16, 94.80], ["M9", 106.16, 97.30], ["M9", 106.16, 99.80], ["M9", 106.16, 102.30], ["M9", 106.16, 104.80], ["M9", 106.16, 107.30], ["M9", 106.16, 109.80],
    ["M9", 110.16, 94.80], ["M9", 110.16, 97.30], ["M9", 110.16, 99.80], ["M9", 110.16, 102.30], ["M9", 110.16, 104.80], ["M9", 110.16, 107.30], ["M9", 110.16, 109.80],
    ["M9", 58.16, 134.80], ["M9", 58.16, 137.30], ["M9", 58.16, 139.80], ["M9", 58.16, 142.30], ["M9", 58.16, 144.80], ["M9", 58.16, 147.30], ["M9", 58.16, 149.80],
    ["M9", 62.16, 134.80], ["M9", 62.16, 137.30], ["M9", 62.16, 139.80], ["M9", 62.16, 142.30], ["M9", 62.16, 144.80], ["M9", 62.16, 147.30], ["M9", 62.16, 149.80],
    ["M9", 66.16, 134.80], ["M9", 66.16, 137.30], ["M9", 66.16, 139.80], ["M9", 66.16, 142.30], ["M9", 66.16, 144.80], ["M9", 66.16, 147.30], ["M9", 66.16, 149.80],
    ["M9", 70.16, 134.80], ["M9", 70.16, 137.30], ["M9", 70.16, 139.80], ["M9", 70.16, 142.30], ["M9", 70.16, 144.80], ["M9", 70.16, 147.30], ["M9", 70.16, 149.80],
    ["M9", 18.16, 174.80], ["M9", 18.16, 177.30], ["M9", 18.16, 179.80], ["M9", 18.16, 182.30], ["M9", 18.16, 184.80], ["M9", 18.16, 187.30], ["M9", 18.16, 189.80],
    ["M9", 22.16, 174.80], ["M9", 22.16, 177.30], ["M9", 22.16, 179.80], ["M9", 22.16, 182.30], ["M9", 22.16, 184.80], ["M9", 22.16, 187.30], ["M9", 22.16, 189.80],
    ["M9", 26.16, 174.80], ["M9", 26.16, 177.30], ["M9", 26.16, 179.80], ["M9", 26.16, 182.30], ["M9", 26.16, 184.80], ["M9", 26.16, 187.30], ["M9", 26.16, 189.80],
    ["M9", 30.16, 174.80], ["M9", 30.16, 177.30], ["M9", 30.16, 179.80], ["M9", 30.16, 182.30], ["M9", 30.16, 184.80], ["M9", 30.16, 187.30], ["M9", 30.16, 189.80],
    ["M9", 98.16, 174.80], ["M9", 98.16, 177.30], ["M9", 98.16, 179.80], ["M9", 98.16, 182.30], ["M9", 98.16, 184.80], ["M9", 98.16, 187.30], ["M9", 98.16, 189.80],
    ["M9", 102.16, 174.80], ["M9", 102.16, 177.30], ["M9", 102.16, 179.80], ["M9", 102.16, 182.30], ["M9", 102.16, 184.80], ["M9", 102.16, 187.30], ["M9", 102.16, 189.80],
    ["M9", 106.16, 174.80], ["M9", 106.16, 177.30], ["M9", 106.16, 179.80], ["M9", 106.16, 182.30], ["M9", 106.16, 184.80], ["M9", 106.16, 187.30], ["M9", 106.16, 189.80],
    ["M9", 110.16, 174.80], ["M9", 110.16, 177.30], ["M9", 110.16, 179.80], ["M9", 110.16, 182.30], ["M9", 110.16, 184.80], ["M9", 110.16, 187.30], ["M9", 110.16, 189.80]
]
sources.VSS = [
    ["M9", 60.16, 14.80], ["M9", 60.16, 17.30], ["M9", 60.16, 19.80], ["M9", 60.16, 22.30], ["M9", 60.16, 24.80], ["M9", 60.16, 27.30], ["M9", 60.16, 29.80],
    ["M9", 64.16, 14.80], ["M9", 64.16, 17.30], ["M9", 64.16, 19.80], ["M9", 64.16, 22.30], ["M9", 64.16, 24.80], ["M9", 64.16, 27.30], ["M9", 64.16, 29.80],
    ["M9", 68.16, 14.80], ["M9", 68.16, 17.30], ["M9", 68.16, 19.80], ["M9", 68.16, 22.30], ["M9", 68.16, 24.80], ["M9", 68.16, 27.30], ["M9", 68.16, 29.80],
    ["M9", 20.16, 54.80], ["M9", 20.16, 57.30], ["M9", 20.16, 59.80], ["M9", 20.16, 62.30], ["M9", 20.16, 64.80], ["M9", 20.16, 67.30], ["M9", 20.16, 69.80],
    ["M9", 24.16, 54.80], ["M9", 24.16, 57.30], ["M9", 24.16, 59.80], ["M9", 24.16, 62.30], ["M9", 24.16, 64.80], ["M9", 24.16, 67.30], ["M9", 24.16, 69.80],
    ["M9", 28.16, 54.80], ["M9", 28.16, 57.30], ["M9", 28.16, 59.80], ["M9", 28.16, 62.30], ["M9", 28.16, 64.80], ["M9", 28.16, 67.30], ["M9", 28.16, 69.80],
    ["M9", 100.16, 54.80], ["M9", 100.16, 57.30], ["M9", 100.16, 59.80], ["M9", 100.16, 62.30], ["M9", 100.16, 64.80], ["M9", 100.16, 67.30], ["M9", 100.16, 69.80],
    ["M9", 104.16, 54.80], ["M9", 104.16, 57.30], ["M9", 104.16, 59.80], ["M9", 104.16, 62.30], ["M9", 104.16, 64.80], ["M9", 104.16, 67.30], ["M9", 104.16, 69.80],
    ["M9", 108.16, 54.80], ["M9", 108.16, 57.30], ["M9", 108.16, 59.80], ["M9", 108.16, 62.30], ["M9", 108.16, 64.80], ["M9", 108.16, 67.30], ["M9", 108.16, 69.80],
    ["M9", 60.16, 94.80], ["M9", 60.16, 97.30], ["M9", 60.16, 99.80], ["M9", 60.16, 102.30], ["M9", 60.16, 104.80], ["M9", 60.16, 107.30], ["M9", 60.16, 109.80],
    ["M9", 64.16, 94.80], ["M9", 64.16, 97.30], ["M9", 64.16, 99.80], ["M9", 64.16, 102.30], ["M9", 64.16, 104.80], ["M9", 64.16, 107.30], ["M9", 64.16, 109.80],
    ["M9", 68.16, 94.80], ["M9", 68.16, 97.30], ["M9", 68.16, 99.80], ["M9", 68.16, 102.30], ["M9", 68.16, 104.80], ["M9", 68.16, 107.30], ["M9", 68.16, 109.80],
    ["M9", 20.16, 134.80], ["M9", 20.16, 137.30], ["M9", 20.16, 139.80], ["M9", 20.16, 142.30], ["M9", 20.16, 144.80], ["M9", 20.16, 147.30], ["M9", 20.16, 149.80],
    ["M9", 24.16, 134.80], ["M9", 24.16, 137.30], ["M9", 24.16, 139.80], ["M9", 24.16, 142.30], ["M9", 24.16, 144.80], ["M9", 24.16, 147.30], ["M9", 24.16, 149.80],
    ["M9", 28.16, 134.80], ["M9", 28.16, 137.30], ["M9", 28.16, 139.80], ["M9", 28.16, 142.30], ["M9", 28.16, 144.80], ["M9", 28.16, 147.30], ["M9", 28.16, 149.80],
    ["M9", 100.16, 134.80], ["M9", 100.16, 137.30], ["M9", 100.16, 139.80], ["M9", 100.16, 142.30], ["M9", 100.16, 144.80], ["M9", 100.16, 147.30], ["M9", 100.16, 149.80],
    ["M9", 104.16, 134.80], ["M9", 104.16, 137.30], ["M9", 104.16, 139.80], ["M9", 104.16, 142.30], ["M9", 104.16, 144.80], ["M9", 104.16, 147.30], ["M9", 104.16, 149.80],
    ["M9", 108.16, 134.80], ["M9", 108.16, 137.30], ["M9", 108.16, 139.80], ["M9", 108.16, 142.30], ["M9", 108.16, 144.80], ["M9", 108.16, 147.30], ["M9", 108.16, 149.80],
    ["M9", 60.16, 174.80], ["M9", 60.16, 177.30], ["M9", 60.16, 179.80], ["M9", 60.16, 182.30], ["M9", 60.16, 184.80], ["M9", 60.16, 187.30], ["M9", 60.16, 189.80],
    ["M9", 64.16, 174.80], ["M9", 64.16, 177.30], ["M9", 64.16, 179.80], ["M9", 64.16, 182.30], ["M9", 64.16, 184.80], ["M9", 64.16, 187.30], ["M9", 64.16, 189.80],
    ["M9", 68.16, 174.80], ["M9", 68.16, 177.30], ["M9", 68.16, 179.80], ["M9", 68.16, 182.30], ["M9", 68.16, 184.80], ["M9", 68.16, 187.30], ["M9", 68.16, 189.80]
]
