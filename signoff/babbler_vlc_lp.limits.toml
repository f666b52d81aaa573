# babbler_vlc_lp: limits of the BABBLER-VLC specification at 979.2 MHz, with a power goal for the
# low-power derivative in the outline and with the pins of release 1.0.1
kind = "block"
kit = "asap7"

# planned size about 50,000 cells at four lanes, about 83,000 at the six that the throughput needs
cells = 100000

[timing]
# crossings between sys_clk and clk are bounded by one core period
max_delay_ns = 1.021

# core clock 979.2 MHz, 30 ps setup and 8 ps hold uncertainty
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.021
uncertainty_ns = [0.008, 0.030]

# register port clock 200 MHz, asynchronous to clk
[[timing.clock]]
name = "sys_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# scan shift and scan capture at the 100 MHz test clock on every clock
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# quantizer stream, west edge
[[timing.port]]
name = "q_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.510]
against = "mean"

# AXI4-Stream to the packet DMA, east edge
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.510]
against = "mean"

# register port on sys_clk, south edge
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
against = "mean"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static IR drop is judged at the slow corner with the stated macro powers
[power]
corner = "SS"
macro_mw = { fakeram7_64x256 = 5.0, fakeram_256x64 = 3.0, fakeram7_128x64 = 2.0 }

# sustained run: most cycles for any 128 consecutive macroblocks
[[goal]]
figure = "bench_mb_window_cycles"
max = 32000

# outline at RTL freeze: 54% starting utilization at 1.6:1, long side east-west, rounded up to whole
# rows (core 328.32 x 205.20 um in a 2.16 um margin, die 332.64 x 209.52 um)
[[goal]]
figure = "die_area_um2"
max = 69700

[[goal]]
figure = "core_aspect"
value = "core_width_um / core_height_um"
min = 1.58
max = 1.62

# power recovery: at most 120 mW at SS on the workload at 1,021 ps, against 163.9 mW for release 1.0.1
[[goal]]
figure = "power_mw"
max = 120
