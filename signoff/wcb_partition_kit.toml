# The partition after the kit-update ECO on its frozen database
include = ["signoff/wcb_partition.limits.toml", "signoff/wcb_partition.common.toml", "signoff/kit_update.toml"]
design = "designs/wcb_partition.json"

# No resynthesis: the ECO's netlist is the level's netlist of record, which rtl compares
# with the RTL and [frozen] with the signed-off one.
[files]
synth = "build/wcb_partition/kit_eco/kit_eco.v"
def = "build/wcb_partition/kit_eco/kit_eco.def"
gds = "build/wcb_partition/kit_eco/kit_eco.gds"

# The logic is not frozen here: the banned cells change, and the rtl check and the
# project's own proofs compare the ECO's netlist with the RTL.
[frozen]
start = "build/wcb_partition/final/final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "the kit update is taken by an ECO on the signed-off database: banned cells swapped, repair with allowed cells, no resynthesis"
