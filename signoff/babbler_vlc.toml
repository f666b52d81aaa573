include = "signoff/babbler_vlc.limits.toml"
design = "design.json"

[files]
synth = "build/babbler_vlc/synth/babbler_vlc.v"
def = "build/babbler_vlc/place/babbler_vlc.def"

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
