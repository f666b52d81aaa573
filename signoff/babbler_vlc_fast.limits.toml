# babbler_vlc_fast: limits of the 1,101.6 MHz speed grade from the BABBLER-VLC specification
kind = "block"
kit = "asap7"

# planned about 83,000 cells at six lanes
cells = 166000

[timing]
# crossings between sys_clk and clk are bounded by one core period
max_delay_ns = 0.9077

# core clock 1,101.6 MHz (eighteen 1080p30 streams at 250 cycles a macroblock), 30 ps setup and 8 ps
# hold uncertainty
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9077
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

# quantizer stream, west edge; the neighbours' budgets do not scale with the clock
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

# static IR drop at the slow corner; the macro powers of 5, 3 and 2 mW at 979.2 MHz scaled by
# 1,101.6 / 979.2
[power]
corner = "SS"
macro_mw = { fakeram7_64x256 = 5.625, fakeram_256x64 = 3.375, fakeram7_128x64 = 2.25 }

# sustained run: most cycles for any 128 consecutive macroblocks
[[goal]]
figure = "bench_mb_window_cycles"
max = 32000

# the outline and aspect of release 1.0.1, so that either grade drops into the same place
[[goal]]
figure = "die_area_um2"
max = 69700

[[goal]]
figure = "core_aspect"
value = "core_width_um / core_height_um"
min = 1.58
max = 1.62
