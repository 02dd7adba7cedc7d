# Sign-off configuration of the flat block
include = "signoff/lampasas_vcc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/lampasas_vcc.v"
def = "build/final/lampasas_vcc.def"
gds = "build/final/lampasas_vcc.gds"

# Kit macros, with the project's own behavioural models
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/lampasas_vcc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lampasas_vcc_shift.sdc"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[power]
workload = "test=workload"
