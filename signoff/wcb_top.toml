include = "signoff/wcb_top.limits.toml"
design = "designs/wcb_top.json"

[files]
synth = "build/wcb_top/synth/synth.v"
def = "build/wcb_top/final/final.def"
gds = "build/wcb_top/final/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/wcb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcb_top_shift.sdc"]
