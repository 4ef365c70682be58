# Laburnum-XRU, the specification's limits for the flat block
kind = "block"
kit = "asap7"

# ceiling: twice the planned 85,000 cells, since synthesis settings alone move the count by half
cells = 170000

[limits]
ir_drop_pct = 3.0

[timing]
# Gray pointer buses, and the bound on every other crossing and asynchronous input
max_delay_ns = 0.8

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# 425 MHz at +100 ppm
[[timing.clock]]
name = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.060]

# Tester clock on every root in scan shift
[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# Lane inputs, north edge, each on its own rx_clk
[[timing.port]]
name = ["rx0_*", "rx1_*", "rx2_*", "rx3_*"]
modes = ["func"]
input_ns = [0.0, 0.94]

# Configuration stream, west edge
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

# Output stream, east edge
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Scan chains, shift only
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for IR analysis
[power.macro_mw]
fakeram_256x128 = 3.5
fakeram_256x64 = 2.0
fakeregfile_32x46 = 0.8

# Sustained four-lane line rate, from the workload's FIGURE lane_rate_pct
[[goal]]
figure = "bench_lane_rate_pct"
min = 100.0

# Outline: 1.6 to 1 at 62% starting utilization, fixed from the first synthesis
# (core 365.85 x 228.69 um, die 370.17 x 233.01 um = 86,253 um2); RTL freeze keeps it
[[goal]]
figure = "die_area_um2"
max = 86300.0
