# Pinnerel-PNC phase-noise tracker and derotator: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 4.5
macro_mw.fakeram7_128x64 = 1.0

# core clock, 1.0625 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.028]

# AXI4-Lite clock, the core clock divided by two at the chip top
[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.8824
uncertainty_ns = [0.008, 0.028]

# scan shift, 100 MHz test clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# samples in, west edge
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.35]

# samples out, east edge
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.35]

# PTRS measurements in, east edge
[[timing.port]]
name = "ptrs_*"
modes = ["func"]
input_ns = [0.0, 0.47]

# host bus in, north edge
[[timing.port]]
name = "host_in*"
modes = ["func"]
input_ns = [0.0, 0.42]

# host bus out, south edge
[[timing.port]]
name = "host_out*"
modes = ["func"]
output_ns = [0.0, 0.42]
load_ff = 10.0

# AXI4-Lite, west edge, on aclk
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# scan chains in shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# throughput: output samples of a lane per 1,000 cycles, input 92.5% valid
[[goal]]
figure = "bench_samples_per_kcycle"
min = 925.0

# latency beyond five symbols (5,480 samples), in core cycles
[[goal]]
figure = "bench_latency_extra_cycles"
min = 0.0
max = 24.0

# outline fixed at RTL freeze: die 341.28 x 170.64 um, 2:1, from 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 58230.0
max = 58240.0
