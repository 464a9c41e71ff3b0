# Guava-PRACH sign-off configuration

include = "signoff/guava_prach.limits.toml"
design = "design.json"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties the scan outputs low"
