# The top after the kit-update ECO on its frozen database, with the partition's views and
# GDS from the partition's own ECO
include = ["signoff/wcb_top.limits.toml", "signoff/wcb_top.common.toml", "signoff/kit_update.toml"]
design = "designs/wcb_top.json"

# No resynthesis: the ECO's netlist is the level's netlist of record, which rtl compares
# with the RTL and [frozen] with the signed-off one.
[files]
synth = "build/wcb_top/kit_eco/kit_eco.v"
def = "build/wcb_top/kit_eco/kit_eco.def"
gds = "build/wcb_top/kit_eco/kit_eco.gds"

[[macro]]
name = "wcb_partition"
lef = "build/wcb_partition/kit_abstract/wcb_partition.lef"
gds = "build/wcb_partition/kit_eco/kit_eco.gds"
lib = { slow = "build/wcb_partition/kit_abstract/wcb_partition_SS.lib", typical = "build/wcb_partition/kit_abstract/wcb_partition_TT.lib", fast = "build/wcb_partition/kit_abstract/wcb_partition_FF.lib" }
report = "build/signoff/wcb_partition_kit/report.json"

# The logic is not frozen here: the banned cells change, and the rtl check and the
# project's own proofs compare the ECO's netlist with the RTL.
[frozen]
start = "build/wcb_top/eco/eco.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "the kit update is taken by an ECO on the signed-off database: banned cells swapped, repair with allowed cells, no resynthesis"
