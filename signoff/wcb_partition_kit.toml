# The partition after the kit-update ECO on its frozen database
include = ["signoff/wcb_partition.limits.toml", "signoff/wcb_partition.common.toml", "signoff/kit_update.toml"]
design = "designs/wcb_partition.json"

[files]
synth = "build/wcb_partition/synth/synth.v"
def = "build/wcb_partition/kit_eco/kit_eco.def"
gds = "build/wcb_partition/kit_eco/kit_eco.gds"

[frozen]
start = "build/wcb_partition/final/final.def"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "the kit update is taken by an ECO on the signed-off database: banned cells swapped, repair with allowed cells, no resynthesis"
