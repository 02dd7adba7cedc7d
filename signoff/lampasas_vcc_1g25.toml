# Sign-off configuration of the flat block, release 2.0: the 1.25 GHz speed
# grade of release 1.3
include = "signoff/lampasas_vcc_1g25.limits.toml"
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

# The spare cells (Lampasas-VCC specification, Spare cells) meet no sign-off
# item: structure, equiv, rtl, constrained, clocks and electrical pass with
# their tied inputs, open outputs and clocked flops, so none is listed here.

# Ports that the register map leaves unused
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "registers sit at word addresses, so paddr[1:0] is ignored, and no field lies above bit 24 (Lampasas-VCC interface, Registers)"

[[allow]]
what = "constant_output"
names = ["prdata[25]", "prdata[28]", "prdata[29]", "prdata[31]"]
reason = "no field lies above bit 24 and unused bits read as zero; of ID's constant 0x4C56 in bits 31:16, these four bits are 0 (Lampasas-VCC interface, Registers)"

# Clock-domain crossings between clk and pclk (Lampasas-VCC specification,
# Configuration, clocks and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.commit_request", "u_apb.status_ack", "u_config.commit_ack", "u_config.status_request"]
reason = "request and acknowledge levels of the commit and status handshakes, each held until the other side answers, into sync_2ff"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.reset_meta_n"]
reason = "rst_n is asserted asynchronously and released through reset_sync on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_apb.reset_meta_n"]
reason = "presetn is asserted asynchronously and released through reset_sync on pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.committed"]
to = ["u_config.cfg"]
reason = "the committed set is held still from the commit until the acknowledge returns, and the core loads it only after its synchronized commit request rises"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_snapshot"]
to = ["u_apb.status"]
reason = "the core holds the snapshot from the status request until the synchronized acknowledge returns, and the APB side loads it only after its synchronized status request rises"

# Committed hand-off views of release 2.0 (make views-commit), equal to what
# make views builds
[[rebuilt]]
committed = "views/2.0/lampasas_vcc.lef"
built = "build/views/lampasas_vcc.lef"

[[rebuilt]]
committed = "views/2.0/lampasas_vcc_SS.lib"
built = "build/views/lampasas_vcc_SS.lib"

[[rebuilt]]
committed = "views/2.0/lampasas_vcc_FF.lib"
built = "build/views/lampasas_vcc_FF.lib"

# Release 2.0's budgets (Lampasas-VCC specification, The 1.25 GHz grade)
[[goal]]
figure = "leakage_power_mw"
max = 2.0

[[goal]]
figure = "logic_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 20.0

[[goal]]
figure = "cell_area_um2"
max = 11700
