# rake_slice with ECO 2 (symmetric soft symbols), 1.06 GHz grade: release 1.4's layout with spare
# gates wired in the metal and via layers, the patched RTL and ECO 2's bench cases
include = ["signoff/rake_slice_eco2.limits.toml", "signoff/rake_slice.power.toml", "signoff/rake_slice.common.toml"]
design = "build/eco2/design.json"
patience = 4

# Layout, and the patched RTL's synthesis as the equivalence check's reference
[files]
synth = "build/eco2/flow/synth/rake_slice.v"
def = "build/eco2/final/rake_slice.def"
gds = "build/eco2/final/rake_slice.gds"

# The start is release 1.4's routed layout as make builds it, after its repair stage. The ECO
# wires spare cells that the layout already holds and routes only the changed nets, so the
# base layers, the ports and pins, the outline and the clock tree stay as they are.
[frozen]
start = "build/flow/final/rake_slice.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

# ECO 2's own targets, derived in the implementation plan (ECO 2): no cell is added, moved or
# removed, and the rerouted nets stay within the nets whose pins the change touches plus a
# quarter for the router's neighbours.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 160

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
