# rake_slice sign-off, 1.06 GHz grade
include = ["signoff/rake_slice.limits.toml", "signoff/rake_slice.power.toml", "signoff/rake_slice.common.toml"]
design = "design.json"
patience = 4

# Layout
[files]
synth = "build/flow/synth/rake_slice.v"
def = "build/flow/final/rake_slice.def"
gds = "build/flow/final/rake_slice.gds"

# Modes: the functional one first, then shift, which is the same at both grades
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
