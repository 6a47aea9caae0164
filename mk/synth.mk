# Worst paths of each synthesized level by group, at SS without wires: make synth-paths

.PHONY: synth-paths
synth-paths: $(BUILD)/wcb_partition/synth/worst_paths.rpt $(BUILD)/wcb_top/synth/worst_paths.rpt

$(BUILD)/%/synth/worst_paths.rpt: $(BUILD)/%/synth/synth.v scripts/synth_paths.tcl constraints/%_func.sdc
	LEVEL=$* BUILD=$(BUILD) sta -no_splash -exit scripts/synth_paths.tcl 2>&1 | grep -v '^Warning 1212' > $@.tmp
	mv $@.tmp $@
	head -12 $@

# The top's paths run into the partitions' netlists
$(BUILD)/wcb_top/synth/worst_paths.rpt: $(BUILD)/wcb_partition/synth/synth.v
