# Lampasas-VCC sign-off limits of the 1k-line derivative: the column
# derivative's limits for lines of up to 1,024 pixels, with 128-word line and
# row buffers and 256x256 history RAMs. Clocks, modes, port budgets, pin edges
# and goals are the column derivative's; the outline grows with the macros.
# Release 4.1 recovers power on the same function, outline and pins, and holds
# the area, so its goals are tighter than release 4.0's. The pin edges and the starting
# utilization are measured by the project's own checks.

kind = "block"
kit = "asap7"

# Release 4.0 places about 69,000 cells with its spares; the ceiling leaves
# some 45% above that.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Drop and power are judged where the timing targets hold.
[power]
corner = "SS"
# The kit's views model every macro alike, so the larger arrays' power is
# assumed: depth doubled adds half to the 64x64's 2 mW, word width doubled
# doubles the 256x128's 4 mW
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_256x256 = 8.0

# Core and APB clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Scan shift runs every clock at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Pixel stream from the adjacent digitizer interface
[[timing.port]]
name = ["s_axis_pix_*"]
modes = ["func"]
input_ns = [0.0, 0.355]

# Records to and ready from the aggregator across the die
[[timing.port]]
name = ["m_axis_rec_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# APB
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Tester pins
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Three lanes classify 3 sites a cycle at the minimum pitch of 8/3 pixels,
# 384 sites on a 1,024-pixel line, which is 3.75 G sites/s at 1.25 GHz.
[[goal]]
figure = "bench_sites_per_cycle"
min = 3.0

# Pixel beat that completes a site's last neighbor to its record at the port
[[goal]]
figure = "bench_max_latency_cycles"
max = 24

# Outline: 46% starting utilization on the derivative's netlist (about
# 9,400 um2 of cells and 7,271 um2 of macros, some 38,000 um2 of die) in a
# 2:3 rectangle, taller than wide; the ceiling allows 9,900 um2 of cells
[[goal]]
figure = "die_area_um2"
max = 39500

[[goal]]
figure = "die_height_over_width"
value = "die_height_um / die_width_um"
min = 1.47
max = 1.53

# Power of release 4.1, recovered from release 4.0's 19.51 mW of logic power
# on the same workload, with 1.50 mW of leakage and 11,656 um2 of cells held:
# leakage holds 1.03 mW of SRAM models; cell area leaves the macros out
[[goal]]
figure = "leakage_power_mw"
max = 1.60

[[goal]]
figure = "logic_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 18.0

[[goal]]
figure = "cell_area_um2"
max = 11650
