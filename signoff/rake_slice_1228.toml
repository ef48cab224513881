# rake_slice sign-off, 1.2288 GHz grade: the same layout as the 1.06 GHz grade, with core_clk at
# 813.8 ps, its own design file (period and bench cases) and its own functional SDC, both written
# by scripts/speed_grade.py.
include = ["signoff/rake_slice_1228.limits.toml", "signoff/rake_slice.power.toml", "signoff/rake_slice.common.toml"]
design = "designs/rake_slice_1228.json"
patience = 4

# Layout
[files]
synth = "build/flow/synth/rake_slice.v"
def = "build/flow/final/rake_slice.def"
gds = "build/flow/final/rake_slice.gds"

# Modes: the functional one first, then shift, which is the same at both grades
[[mode]]
name = "func"
sdc = ["flow/constraints/rake_slice_1228_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/constraints/rake_slice_scan_shift.sdc"]

# The scan ports in the functional mode: the chains are stitched and the ports live, with
# half a core_clk period as the SDC gives them: 407 ps of the 813.8 ps period. The chains carry
# no mission data, so the half period is a budget that keeps the ports timed, not a top's figure.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.407]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.407]
