include = "signoff/babbler_vlc.limits.toml"
design = "build/babbler_vlc_nonref/design_root.json"

# ECO nonref on the release 1.0.1 layout; the patched sources are a copy under build/babbler_vlc_nonref
[files]
synth = "build/nonref_synth/synth.v"
def = "build/babbler_vlc_nonref_layout/final.def"
gds = "build/babbler_vlc_nonref_layout/babbler_vlc.gds"

# the released layout stays where it is; only the change's own cells may go
[frozen]
start = "build/babbler_vlc/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_094906_", "_094907_", "_106759_", "_106760_", "_106763_", "_117611_", "_118389_", "_122037_"]
reason = "the patch sweeps the eight cells that fed only the five changed registers"

# the plan of the ECO, set before its run: the change's cells and their repair, the nets they touch,
# and at most 10 ps of the release's setup margin at SS and 0.2 ps of its hold margin at FF
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 300

[[goal]]
figure = "setup_slack_ns"
min = 0.0100

[[goal]]
figure = "hold_slack_ns"
min = 0.006774

# hand-off views of the ECO layout; the LEF must equal release 1.0.1's
[[rebuilt]]
committed = "views/*.lef"
built = "build/views_nonref/*.lef"

[[rebuilt]]
committed = "views_nonref/*.lib"
built = "build/views_nonref/*.lib"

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
