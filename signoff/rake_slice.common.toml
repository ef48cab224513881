# rake_slice sign-off settings that every configuration shares: the tester's ports in the
# shift mode, the macros, scan, lockup latches and crossings. The two speed grades'
# configurations and ECO 2's two include it.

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
