include = ["signoff/wcb_top.limits.toml", "signoff/wcb_top.common.toml"]
design = "designs/wcb_top.json"

[files]
synth = "build/wcb_top/synth/synth.v"
def = "build/wcb_top/eco/eco.def"
gds = "build/wcb_top/eco/eco.gds"

[[macro]]
name = "wcb_partition"
lef = "build/wcb_partition/abstract/wcb_partition.lef"
gds = "build/wcb_partition/final/final.gds"
lib = { slow = "build/wcb_partition/abstract/wcb_partition_SS.lib", typical = "build/wcb_partition/abstract/wcb_partition_TT.lib", fast = "build/wcb_partition/abstract/wcb_partition_FF.lib" }
