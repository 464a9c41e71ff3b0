# Guava-PRACH sign-off configuration

include = "signoff/guava_prach.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/guava_prach.v"
def = "build/flow/final/guava_prach.def"
gds = "build/flow/final/guava_prach.gds"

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
# takes no name here that ends no chain. R102 ends them on host_read_data[14] and [8],
# hold_write and hold_data[16]; S10 on R38 and S20 on R102 failed on an end that this list
# lacked.
[[crossing]]
scheme = "other"
from = ["u_bridge.hold_write", "u_bridge.hold_data", "u_bridge.host_read_data"]
to = ["scan_out"]
reason = "scan_out carries chain data only in the shift mode, where both clocks run at the shift clock; in the functional mode nothing reads it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties the scan outputs low"
