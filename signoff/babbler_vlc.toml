include = "signoff/babbler_vlc.limits.toml"
design = "design.json"

[files]
synth = "build/babbler_vlc/synth.v"
def = "build/babbler_vlc/placed.def"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# stream budgets hold in shift mode as in func
[[timing.port]]
name = "q_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.510]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.510]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and scan output buffers are added after synthesis"
