# Guava-PRACH sign-off configuration, functional ECO 1 on release 1.1

include = "signoff/guava_prach.limits.toml"
design = "build/eco/design.json"
patience = 3

# The reference is the patched RTL's own netlist; the layout is the ECO's.
[files]
synth = "build/eco/build/flow/synth/guava_prach.v"
def = "build/eco/flow/final/guava_prach.def"
gds = "build/eco/flow/final/guava_prach.gds"

# Release 1.1's routed layout is the start, as the DEF that its finish stage writes with the
# database (sign-off's reader takes no database of the layout tool's newer format). Fill gives
# way where the new cells go and is not judged. Signals route on M2 to M7, so M8, M9 and the cuts
# from M7 up hold only the supply mesh, which the ECO leaves as it is. The cells that may change
# are the ECO's own and the twelve base cells that it reconnects: the read path's flops, the two
# port buffers of record bits 59 and 60, and the flop after the flags in scan chain 3.
[frozen]
start = "build/flow/final/guava_prach.def"
keep = ["ports", "netlist", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = [
  "eco1_*",
  "u_sequencer.neighbor_left*",
  "u_registers.perform_plain*",
  "u_registers.read_enable_copy*",
  "u_registers.access_read_data[0]*",
  "u_registers.access_read_data[1]*",
  "u_registers.access_read_data[2]*",
  "u_registers.access_read_data[3]*",
  "output4589",
  "output4591",
  "u_sequencer.mirror*",
]
reason = "ECO 1 adds the flag registers and their logic, reconnects the D pins of the read path's flops, the inputs of the port buffers of record bits 59 and 60 and the scan input after the flags, and joins the flags to the sequencer's clock leaf"

[[mode]]
name = "func"
sdc = ["constraints/guava_prach.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/guava_prach.sdc"]

# own models: the kit's single-port models OR each write, its two-port models have other ports
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# Static drop: feed points on a 30 um bump grid, each on a crossing of its own net's M9 and M8 straps
[power]
sources.VDD = [["M9", 8.41, 8.41], ["M9", 38.41, 8.41], ["M9", 68.41, 8.41], ["M9", 98.41, 8.41], ["M9", 128.41, 8.41], ["M9", 158.41, 8.41], ["M9", 188.41, 8.41], ["M9", 218.41, 8.41], ["M9", 248.41, 8.41], ["M9", 8.41, 38.41], ["M9", 38.41, 38.41], ["M9", 68.41, 38.41], ["M9", 98.41, 38.41], ["M9", 128.41, 38.41], ["M9", 158.41, 38.41], ["M9", 188.41, 38.41], ["M9", 218.41, 38.41], ["M9", 248.41, 38.41], ["M9", 8.41, 68.41], ["M9", 38.41, 68.41], ["M9", 68.41, 68.41], ["M9", 98.41, 68.41], ["M9", 128.41, 68.41], ["M9", 158.41, 68.41], ["M9", 188.41, 68.41], ["M9", 218.41, 68.41], ["M9", 248.41, 68.41], ["M9", 8.41, 98.41], ["M9", 38.41, 98.41], ["M9", 68.41, 98.41], ["M9", 98.41, 98.41], ["M9", 128.41, 98.41], ["M9", 158.41, 98.41], ["M9", 188.41, 98.41], ["M9", 218.41, 98.41], ["M9", 248.41, 98.41], ["M9", 8.41, 128.41], ["M9", 38.41, 128.41], ["M9", 68.41, 128.41], ["M9", 98.41, 128.41], ["M9", 128.41, 128.41], ["M9", 158.41, 128.41], ["M9", 188.41, 128.41], ["M9", 218.41, 128.41], ["M9", 248.41, 128.41], ["M9", 8.41, 158.41], ["M9", 38.41, 158.41], ["M9", 68.41, 158.41], ["M9", 98.41, 158.41], ["M9", 128.41, 158.41], ["M9", 158.41, 158.41], ["M9", 188.41, 158.41], ["M9", 218.41, 158.41], ["M9", 248.41, 158.41]]
sources.VSS = [["M9", 19.66, 19.66], ["M9", 49.66, 19.66], ["M9", 79.66, 19.66], ["M9", 109.66, 19.66], ["M9", 139.66, 19.66], ["M9", 169.66, 19.66], ["M9", 199.66, 19.66], ["M9", 229.66, 19.66], ["M9", 259.66, 19.66], ["M9", 19.66, 49.66], ["M9", 49.66, 49.66], ["M9", 79.66, 49.66], ["M9", 109.66, 49.66], ["M9", 139.66, 49.66], ["M9", 169.66, 49.66], ["M9", 199.66, 49.66], ["M9", 229.66, 49.66], ["M9", 259.66, 49.66], ["M9", 19.66, 79.66], ["M9", 49.66, 79.66], ["M9", 79.66, 79.66], ["M9", 109.66, 79.66], ["M9", 139.66, 79.66], ["M9", 169.66, 79.66], ["M9", 199.66, 79.66], ["M9", 229.66, 79.66], ["M9", 259.66, 79.66], ["M9", 19.66, 109.66], ["M9", 49.66, 109.66], ["M9", 79.66, 109.66], ["M9", 109.66, 109.66], ["M9", 139.66, 109.66], ["M9", 169.66, 109.66], ["M9", 199.66, 109.66], ["M9", 229.66, 109.66], ["M9", 259.66, 109.66], ["M9", 19.66, 139.66], ["M9", 49.66, 139.66], ["M9", 79.66, 139.66], ["M9", 109.66, 139.66], ["M9", 139.66, 139.66], ["M9", 169.66, 139.66], ["M9", 199.66, 139.66], ["M9", 229.66, 139.66], ["M9", 259.66, 139.66], ["M9", 19.66, 169.66], ["M9", 49.66, 169.66], ["M9", 79.66, 169.66], ["M9", 109.66, 169.66], ["M9", 139.66, 169.66], ["M9", 169.66, 169.66], ["M9", 199.66, 169.66], ["M9", 229.66, 169.66], ["M9", 259.66, 169.66]]

# Lockup latches between the scan chains' clock domains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan stitching puts a lockup latch where a chain passes from one clock to the other"

# Resets assert at once and release through two-flop reset synchronizers in each clock domain
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
reason = "each reset reaches only the reset synchronizers of both clock domains"

# Register bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_toggle", "u_bridge.return_toggle", "u_registers.irq"]
reason = "request and return toggles of the register bridge, and the interrupt level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_write", "u_bridge.hold_address", "u_bridge.hold_data"]
to = ["u_registers.request_write", "u_registers.request_address", "u_registers.request_data"]
reason = "the request is held from acceptance until it is answered, and the core takes it only once the request toggle has passed u_bridge.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_registers.access_read_data", "u_registers.access_error"]
to = ["u_bridge.host_read_data", "u_bridge.host_error"]
reason = "the core holds its answer from access_done until the next request, and the bridge loads it only once the return toggle has passed u_bridge.u_return_sync"

# Scan chains that end on cfg_clk flops (chains 1 to 4): the stitch puts a chain's cfg_clk
# flops last, in an order by location, so the flops at the ends follow the layout, and sign-off
# takes no name here that ends no chain. R41 ends them on host_read_data[31] and [4],
# hold_address[11] and hold_data[14]; S10 on R38 failed on an end that this list lacked.
[[crossing]]
scheme = "other"
from = ["u_bridge.hold_address", "u_bridge.hold_data", "u_bridge.host_read_data"]
to = ["scan_out"]
reason = "scan_out carries chain data only in the shift mode, where both clocks run at the shift clock; in the functional mode nothing reads it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties the scan outputs low"
