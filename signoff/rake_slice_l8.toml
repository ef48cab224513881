# rake_slice_l8 sign-off: the eight-lane derivative at 1.06 GHz, release 1.5's function at
# LANES = 8 with the derivative's own changes, from its own sources, cases and layout
include = ["signoff/rake_slice_l8.limits.toml", "signoff/rake_slice_l8.power.toml", "signoff/rake_slice.common.toml"]
design = "build/l8/design.json"
# Twice the four-lane block's cells and bench cycles, so twice its tools' time-outs
patience = 8

# Layout
[files]
synth = "build/l8/flow/synth/rake_slice_l8.v"
def = "build/l8/flow/final/rake_slice_l8.def"
gds = "build/l8/flow/final/rake_slice_l8.gds"

[power]
# Activity from the start of the derivative workload's first round (its MARK 0, cycle 36,498 of
# 0.943 ns) to its end. Pass 0 starts 44 cycles after the round request, 19 later than in the
# released blocks, so the window opens 18 ns after theirs.
from_ns = 34418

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
