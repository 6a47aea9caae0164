# Sign-off of every level from a clean checkout, and the hand-off views
#
# make signoff rebuilds the partition and then the top to GDS, runs the sign-off
# command on each (the top's run reads the partition's verdict), and then the
# project's own checks. make handoff gathers what chip integration takes.

SIGNOFF_DIR = $(BUILD)/signoff
HANDOFF_DIR = $(BUILD)/handoff

.PHONY: signoff signoff-partition signoff-top signoff-checks handoff

signoff: signoff-partition signoff-top signoff-checks

signoff-partition: final-partition abstract-partition
	signoff run signoff/wcb_partition.toml --out $(SIGNOFF_DIR)/wcb_partition

signoff-top: signoff-partition eco-top
	signoff run signoff/wcb_top.toml --out $(SIGNOFF_DIR)/wcb_top

signoff-checks: signoff-top
	$(MAKE) --no-print-directory scan-partition scan-top xcheck write-latency flat-timing targets

handoff: final-partition abstract-partition eco-top
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/wcb_partition $(HANDOFF_DIR)/wcb_top
	cp $(BUILD)/wcb_partition/final/final.gds $(HANDOFF_DIR)/wcb_partition/wcb_partition.gds
	cp $(BUILD)/wcb_partition/final/final.v $(HANDOFF_DIR)/wcb_partition/wcb_partition.v
	cp $(BUILD)/wcb_partition/abstract/wcb_partition.lef $(BUILD)/wcb_partition/abstract/wcb_partition_*.lib \
	  $(HANDOFF_DIR)/wcb_partition/
	cp $(BUILD)/wcb_partition/final/*.spef $(HANDOFF_DIR)/wcb_partition/
	cp constraints/wcb_partition_func.sdc constraints/wcb_partition_shift.sdc constraints/wcb_margins.sdc \
	  $(HANDOFF_DIR)/wcb_partition/
	cp $(BUILD)/wcb_top/eco/eco.gds $(HANDOFF_DIR)/wcb_top/wcb_top.gds
	cp $(BUILD)/wcb_top/eco/eco.v $(HANDOFF_DIR)/wcb_top/wcb_top.v
	cp $(BUILD)/wcb_top/eco/*.spef $(HANDOFF_DIR)/wcb_top/
	cp constraints/wcb_top_func.sdc constraints/wcb_top_shift.sdc constraints/wcb_top_crossings.sdc \
	  constraints/wcb_margins.sdc $(HANDOFF_DIR)/wcb_top/
	ls -l $(HANDOFF_DIR)/*
