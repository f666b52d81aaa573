include = "signoff/babbler_vlc_lp.limits.toml"
design = "build/babbler_vlc_lp_mtu_src/design.json"

# release 1.4: release 1.3 with the MTU resetting to 1,200 bytes, a metal-only ECO on its routed layout
# made with its spare cells; the patched sources are a copy under build/babbler_vlc_lp_mtu_src
[files]
synth = "build/babbler_vlc_lp_mtu_synth/synth.v"
def = "build/babbler_vlc_lp_mtu/final.def"
gds = "build/babbler_vlc_lp_mtu/babbler_vlc.gds"

# The change's masks are M1 to M6 with the vias V1 to V5, since the router routes one tapped reset net
# again in whole up to M6; the layers above stay as release 1.3 drew them.
[frozen]
start = "build/babbler_vlc_lp/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8", "Pad"]

# no cell changes; the nets that the plan routes again or gives a branch, and release 1.3's slack
# less 2 ps of setup and 1 ps of hold for extraction near the new wires
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 32

[[goal]]
figure = "setup_slack_ns"
min = 0.090305

[[goal]]
figure = "hold_slack_ns"
min = 0.005294

# hand-off views of release 1.4; the abstract must equal release 1.0.1's
[[rebuilt]]
committed = "views/*.lef"
built = "build/views_lp_mtu/*.lef"

[[rebuilt]]
committed = "views_lp_mtu/*.lib"
built = "build/views_lp_mtu/*.lib"

[[rebuilt]]
committed = "views_lp_mtu/*.rst"
built = "build/views_lp_mtu/*_chains.rst"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# drivers and loads of the neighbours at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# reset pins reach only their synchronizers in func, every register of their domain in test mode
[[timing.port]]
name = "*rst_n"
input_ns = [0.0, 0.2]

# scan ports at the 100 MHz shift clock
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.255]
output_ns = [0.0, 0.255]

# stream and register port budgets hold in the test modes as in func
[[timing.port]]
name = "q_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.510]

[[timing.port]]
name = "m_axis_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.510]

[[timing.port]]
name = "cfg_*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and scan output buffers are added after synthesis"

# unused register-port bits
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "byte address bits 1:0 are ignored, and no register has a field in write data bits 15:12 or 31:25"

# crossings between clk and sys_clk, all in vlc_cdc
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.answer_copy", "u_cdc.answer_keep", "u_cdc.event_ack", "u_cdc.event_toggle", "u_cdc.load_ask"]
reason = "request, answers, event toggle and its acknowledge of the two handshakes, each a level held until the other side has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snap_mtu", "u_regs.snap_width", "u_regs.snap_height"]
to = ["u_cdc.mtu", "u_cdc.width_mbs", "u_cdc.height_mbs"]
reason = "the snapshot is held while answer_copy is up and is loaded into the shadow copy only on the synchronized answer_copy"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_commit", "u_cdc.held_slice", "u_cdc.held_redo", "u_cdc.held_oversize", "u_cdc.held_level_err", "u_cdc.held_format_err"]
to = ["u_cdc.count_commit", "u_cdc.count_slice", "u_cdc.count_redo", "u_cdc.count_oversize", "u_cdc.count_level_err", "u_cdc.count_format_err"]
reason = "the event counts are held from the toggle until its acknowledge and are taken only when the synchronized toggle changes"

# In capture, test_mode takes both reset pins past their synchronizers to every register of their
# domain; the tester holds them steady around the capture edge, and the paths are timed as inputs.
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n", "sys_rst_n"]
reason = "scan capture: the reset pins act directly on the registers of their domain and are timed as inputs of that domain at the test clock"

# resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_rst_sync.u_sync.sync_stage1"]
reason = "core reset pin, asynchronous, into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["sys_rst_n"]
to = ["u_sys_rst_sync.u_sync.sync_stage1", "u_cdc.u_sync_cross_rst.sync_stage1"]
reason = "register port reset pin, asynchronous, into its synchronizer and, through it, into the synchronizer that resets the core side of the handshakes"

[[crossing]]
scheme = "reset"
modes = ["func", "capture"]
from = ["u_sys_rst_sync.u_sync.sync_stage2"]
to = ["u_cdc.u_sync_cross_rst.sync_stage1"]
reason = "the synchronized register port reset resets the core side of both handshakes through a synchronizer on clk"
