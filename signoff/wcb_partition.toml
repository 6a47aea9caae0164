include = ["signoff/wcb_partition.limits.toml", "signoff/wcb_partition.common.toml"]
design = "designs/wcb_partition.json"

[files]
synth = "build/wcb_partition/synth/synth.v"
def = "build/wcb_partition/final/final.def"
gds = "build/wcb_partition/final/final.gds"
