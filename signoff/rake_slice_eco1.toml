include = ["signoff/rake_slice_eco1.limits.toml", "signoff/rake_slice.power.toml"]
design = "build/eco1/design.json"
patience = 4

[vars]
layout = "build/eco1/final"

[files]
synth = "build/eco1/flow/synth/rake_slice.v"
def = "$layout/rake_slice.def"
gds = "$layout/rake_slice.gds"

# The start is release 1.0's routed layout as make builds it, after its repair stage.
# The netlist and logic change by design, and the base layers by the new cells and the fill
# taken from under them. The clock tree gains the 51 new registers as sinks of its leaf nets.
[frozen]
start = "build/flow/final/rake_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_rpt_tx.interval_*", "u_comb.drop_pulse*", "u_sched.overrun_pulse*", "u_pkt_rx.event_interval*"]
reason = "the 51 registers that ECO 1 adds join leaf nets of the released clock tree"

# ECO 1's own targets, derived in the implementation plan (ECO 1): no released cell moves or
# goes, the cells added are the gate patch's 402 (51 registers and 351 gates, fill apart), and
# the nets rerouted stay within the joined nets plus a quarter for the router's neighbours.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 402

[[goal]]
figure = "nets_rerouted"
max = 897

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

# The scan ports in the functional mode: the chains are stitched and the ports live, with
# half a core_clk period as the SDC gives them.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.47]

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
# The layout's copy of the view, whose M4 obstruction also covers the strip beside the
# pins as in the other memories' views (flow/flow.mk); pins and size are the platform's.
lef = "build/flow/macros/fakeregfile_128x64.lef"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the smp_clk flops to the core_clk flops"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "smp_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each into a synchronizer that asserts at once and releases on the second edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_fifo.write_gray", "u_ingress.u_fifo.read_gray"]
reason = "the sample FIFO's Gray-coded pointers change one bit per entry, each bit into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_fifo.entries"]
to = ["u_ingress.u_fifo.read_data"]
reason = "a FIFO entry is read only after the write pointer that covers it has crossed through its synchronizer"
