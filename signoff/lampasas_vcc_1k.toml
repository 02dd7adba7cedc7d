# Sign-off configuration of release 4.0, the 1k-line derivative: release 3.0
# with 128x64 register files and 256x256 history RAMs for 1,024-pixel lines
include = "signoff/lampasas_vcc_1k.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/lampasas_vcc.v"
def = "build/final/lampasas_vcc.def"
gds = "build/final/lampasas_vcc.gds"

# Kit macros, with the project's own behavioural models
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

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
from = ["u_apb.commit_request", "u_apb.commit_released", "u_apb.status_ack", "u_config.commit_ack", "u_config.core_restarted", "u_config.status_request"]
reason = "request, released and acknowledge levels of the commit and status handshakes, each held until the other side answers, and the core's flag of a reset since its last take, into sync_2ff"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.reset_meta_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through reset_sync on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_apb.reset_meta_n"]
modes = ["func"]
reason = "presetn is asserted asynchronously and released through reset_sync on pclk"

# In shift, test_mode takes each reset pin past its synchronizer into every
# register that it clears (Lampasas-VCC specification, Test)
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "with test_mode at 1 the tester drives rst_n straight into the clk registers, and holds it still from before the capture edge until after it, so it is timed as a tester input within the 100 MHz shift cycle"

[[crossing]]
scheme = "other"
from = ["presetn"]
modes = ["shift"]
reason = "with test_mode at 1 the tester drives presetn straight into the pclk registers, and holds it still from before the capture edge until after it, so it is timed as a tester input within the 100 MHz shift cycle"

[[crossing]]
scheme = "qualified"
from = ["u_apb.committed"]
to = ["u_config.cfg"]
reason = "the committed set is held still from the commit until the acknowledge has fallen, and the core loads it only while its synchronized commit request or released level is high"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_snapshot"]
to = ["u_apb.status"]
reason = "the core holds the snapshot from the status request until the synchronized acknowledge returns, and the APB side loads it only after its synchronized status request rises"

# Committed hand-off views of release 4.2 (make views-commit), equal to what
# make views builds
[[rebuilt]]
committed = "views/4.2/lampasas_vcc.lef"
built = "build/views/lampasas_vcc.lef"

[[rebuilt]]
committed = "views/4.2/lampasas_vcc_func_SS.lib"
built = "build/views/lampasas_vcc_func_SS.lib"

[[rebuilt]]
committed = "views/4.2/lampasas_vcc_func_FF.lib"
built = "build/views/lampasas_vcc_func_FF.lib"

[[rebuilt]]
committed = "views/4.2/lampasas_vcc_shift_SS.lib"
built = "build/views/lampasas_vcc_shift_SS.lib"

[[rebuilt]]
committed = "views/4.2/lampasas_vcc_shift_FF.lib"
built = "build/views/lampasas_vcc_shift_FF.lib"
