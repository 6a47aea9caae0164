include = "signoff/wcb_partition.limits.toml"
design = "designs/wcb_partition.json"

[files]
synth = "build/wcb_partition/synth/synth.v"
def = "build/wcb_partition/final/final.def"
gds = "build/wcb_partition/final/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/wcb_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcb_partition_shift.sdc"]
