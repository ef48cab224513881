# rake_slice_l2 sign-off: the two-lane derivative at 1.06 GHz, release 1.5's function at
# LANES = 2, from the derivative's own sources, cases and layout
include = ["signoff/rake_slice_l2.limits.toml", "signoff/rake_slice_l2.power.toml", "signoff/rake_slice.common.toml"]
design = "build/l2/design.json"
patience = 4

# Layout
[files]
synth = "build/l2/flow/synth/rake_slice_l2.v"
def = "build/l2/flow/final/rake_slice_l2.def"
gds = "build/l2/flow/final/rake_slice_l2.gds"

[power]
# Activity from the start of the derivative workload's first round (its MARK 0, cycle 36,474 of 0.943 ns) to its end
from_ns = 34395

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/rake_slice_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/constraints/rake_slice_scan_shift.sdc"]

# The scan ports in the functional mode: the chains are stitched and the ports live, with
# half of the 943 ps core_clk period as the SDC gives them.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.47]
