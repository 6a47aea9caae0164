# The top after the kit-update ECO on its frozen database, with the partition's views and
# GDS from the partition's own ECO
include = ["signoff/wcb_top.limits.toml", "signoff/wcb_top.common.toml", "signoff/kit_update.toml"]
design = "designs/wcb_top.json"

[files]
synth = "build/wcb_top/synth/synth.v"
def = "build/wcb_top/kit_eco/kit_eco.def"
gds = "build/wcb_top/kit_eco/kit_eco.gds"

[[macro]]
name = "wcb_partition"
lef = "build/wcb_partition/kit_abstract/wcb_partition.lef"
gds = "build/wcb_partition/kit_eco/kit_eco.gds"
lib = { slow = "build/wcb_partition/kit_abstract/wcb_partition_SS.lib", typical = "build/wcb_partition/kit_abstract/wcb_partition_TT.lib", fast = "build/wcb_partition/kit_abstract/wcb_partition_FF.lib" }
report = "build/signoff/wcb_partition_kit/report.json"

[frozen]
start = "build/wcb_top/eco/eco.def"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "the kit update is taken by an ECO on the signed-off database: banned cells swapped, repair with allowed cells, no resynthesis"
