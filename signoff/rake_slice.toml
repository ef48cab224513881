include = "signoff/rake_slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/rake_slice.v"
def = "build/flow/final/rake_slice.def"
gds = "build/flow/final/rake_slice.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/rake_slice_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/constraints/rake_slice_scan_shift.sdc"]

# The tester's ports in shift mode: the specification gives only the 100 MHz shift clock,
# so scan_in, scan_en and scan_out take 2 ns of the 10 ns period.
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Macros, with the project's own simulation models
[[macro]]
name = "fakeram7_256x256"
model = ["sim/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "smp_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each into a synchronizer that asserts at once and releases on the second edge"
