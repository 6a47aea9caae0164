# Sign-off of every level from a clean checkout, and the hand-off views
#
# make signoff rebuilds the partition and then the top to GDS, runs the sign-off
# command on each (the top's run reads the partition's verdict), and then the
# project's own checks. make handoff gathers what chip integration takes.

SIGNOFF_DIR = $(BUILD)/signoff
HANDOFF_DIR = $(BUILD)/handoff

# A build of record passes --record here, and -j for the cores to use
SIGNOFF_ARGS ?=

# Steps inside each target run one at a time, so that make -j2 signoff only lets the
# own checks of the installed kit run beside the updated kit's ECO and sign-off
SUBMAKE = $(MAKE) --no-print-directory -j1

.PHONY: signoff signoff-views signoff-partition signoff-top signoff-checks handoff
.PHONY: signoff-partition-kit signoff-top-kit signoff-checks-kit

signoff: signoff-partition signoff-top signoff-partition-kit signoff-top-kit signoff-checks \
  signoff-checks-kit

# Both kits' layouts and views come first. A recorded sign-off rewrites runs/signoff.csv,
# and the manifests must name the commit with nothing changed, so make handoff runs
# before any sign-off. The updated kit's ECO reads only the frozen databases, whose
# checksums it compares with the committed ones.
signoff-views: kit-update
	$(SUBMAKE) handoff

signoff-partition: signoff-views
	signoff run signoff/wcb_partition.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/wcb_partition

signoff-top: signoff-partition
	signoff run signoff/wcb_top.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/wcb_top

# The targets read the what-if reports, so the what-if timing runs first.
signoff-checks: signoff-top
	$(SUBMAKE) scan-partition scan-top xcheck write-latency flat-timing ir-top what-if targets equiv-top

# The updated kit's sign-off configurations. Two sign-off runs of the top do not fit in
# memory side by side, so the updated kit's top waits for the installed kit's.
signoff-partition-kit: signoff-partition
	signoff run signoff/wcb_partition_kit.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/wcb_partition_kit

signoff-top-kit: signoff-partition-kit signoff-top
	signoff run signoff/wcb_top_kit.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/wcb_top_kit

# Release bars on all four configurations, from a clean checkout: make release builds both
# kits' views as make signoff does, then runs each configuration with --release where make
# signoff writes its report, since the top's levels check reads the partition's verdict
# there. A release run compares its figures with runs/signoff.csv and cannot record them,
# so the recorded figures of make signoff are committed first. The order and memory rule
# are make signoff's: the updated kit's top waits for the installed kit's.
RELEASE_ARGS ?=
.PHONY: release release-partition release-top release-partition-kit release-top-kit
release: release-partition release-top release-partition-kit release-top-kit

release-partition: signoff-views
	signoff run signoff/wcb_partition.toml --release $(RELEASE_ARGS) --out $(SIGNOFF_DIR)/wcb_partition

release-top: release-partition
	signoff run signoff/wcb_top.toml --release $(RELEASE_ARGS) --out $(SIGNOFF_DIR)/wcb_top

release-partition-kit: release-partition
	signoff run signoff/wcb_partition_kit.toml --release $(RELEASE_ARGS) --out $(SIGNOFF_DIR)/wcb_partition_kit

release-top-kit: release-partition-kit release-top
	signoff run signoff/wcb_top_kit.toml --release $(RELEASE_ARGS) --out $(SIGNOFF_DIR)/wcb_top_kit

KIT_P = $(P)/kit_eco/kit_eco
KIT_T = $(T)/kit_eco/kit_eco
# The updated kit's targets read the what-if reports that the installed kit's own checks
# write, so those checks come first; make -j2 signoff had kept that order only because the
# updated kit's top sign-off outlasts them.
signoff-checks-kit: signoff-top-kit signoff-checks
	python3 scripts/check_banned.py $(KIT_P).v $(KIT_P).def $(KIT_T).v $(KIT_T).def
	$(SUBMAKE) equiv-partition NETLIST=$(KIT_P).v
	$(SUBMAKE) equiv-top TOP_EQUIV_NETLIST=$(KIT_T).v
	$(SUBMAKE) scan-partition scan-top xcheck-netlist CHECKS_DIR=$(CHECKS_DIR)/kit \
	  SCAN_PART_NETLIST=$(KIT_P).v SCAN_TOP_NETLIST=$(KIT_T).v CHECK_KIT=$(abspath $(KIT_UPDATE_DIR))
	$(SUBMAKE) flat-timing FLAT_DIR=$(T)/flat_kit PLATFORM_DIR=$(abspath $(KIT_UPDATE_DIR)) \
	  FLAT_TOP_NETLIST=$(KIT_T).v FLAT_TOP_SPEF=$(KIT_T).spef FLAT_PART_NETLIST=$(KIT_P).v FLAT_PART_SPEF=$(KIT_P).spef
	$(SUBMAKE) ir-top IR_TOP_DIR=$(CHECKS_DIR)/kit/ir-top PLATFORM_DIR=$(abspath $(KIT_UPDATE_DIR)) \
	  IR_TOP_DEF=$(KIT_T).def IR_TOP_LEF=$(P)/kit_abstract/wcb_partition.lef \
	  IR_PARTITION_REPORT=$(SIGNOFF_DIR)/wcb_partition_kit/report.json
	$(SUBMAKE) targets CHECKS_DIR=$(CHECKS_DIR)/kit TARGETS_ARGS="\
	  --partition-report $(SIGNOFF_DIR)/wcb_partition_kit/report.json --top-report $(SIGNOFF_DIR)/wcb_top_kit/report.json \
	  --partition-netlist $(KIT_P).v --top-netlist $(KIT_T).v --top-def $(KIT_T).def \
	  --partition-lef $(P)/kit_abstract/wcb_partition.lef --top-ir-log $(CHECKS_DIR)/kit/ir-top/ir.log"

# Views for chip integration, one folder for each kit. The kit's extraction rules have a
# single RC corner, so each level's three SPEF files are one extraction under three names.
HANDOFF_INSTALLED = $(HANDOFF_DIR)/kit-installed
HANDOFF_MODES = func shift

# $(call handoff_level,FOLDER,DESIGN,GDS,NETLIST,SPEF,LEF,LIB_STEM,SDC_DIR)
define handoff_level
mkdir -p $(1)/$(2)
cp $(3) $(1)/$(2)/$(2).gds
cp $(4) $(1)/$(2)/$(2).v
cp $(6) $(1)/$(2)/$(2).lef
$(foreach c,$(PART_CORNERS),cp $(7)_$(c).lib $(1)/$(2)/$(2)_$(c).lib && cp $(5) $(1)/$(2)/$(2)_$(c).spef && ) true
$(foreach m,$(HANDOFF_MODES),cp $(8)/$(2)_$(m).sdc $(1)/$(2)/$(2)_$(m).sdc && ) true
endef

HANDOFF_INSTALLED_VIEWS = final-partition abstract-partition eco-top abstract-top \
  $(foreach m,$(HANDOFF_MODES),$(P)/handoff/wcb_partition_$(m).sdc $(T)/handoff/wcb_top_$(m).sdc)

HANDOFF_UPDATE = $(HANDOFF_DIR)/kit-update
HANDOFF_UPDATE_VIEWS = kit-eco-partition kit-abstract-partition kit-eco-top kit-abstract-top \
  $(foreach m,$(HANDOFF_MODES),$(P)/kit_handoff/wcb_partition_$(m).sdc $(T)/kit_handoff/wcb_top_$(m).sdc)

.PHONY: handoff-installed handoff-update
handoff: handoff-installed handoff-update

handoff-installed: $(HANDOFF_INSTALLED_VIEWS)
	rm -rf $(HANDOFF_INSTALLED)
	$(call handoff_level,$(HANDOFF_INSTALLED),wcb_partition,$(P)/final/final.gds,$(P)/final/final.v,$(P)/final/final.spef,$(P)/abstract/wcb_partition.lef,$(P)/abstract/wcb_partition,$(P)/handoff)
	$(call handoff_level,$(HANDOFF_INSTALLED),wcb_top,$(T)/eco/eco.gds,$(T)/eco/eco.v,$(T)/eco/eco.spef,$(T)/abstract/wcb_top.lef,$(T)/abstract/wcb_top,$(T)/handoff)
	python3 scripts/manifest.py $(HANDOFF_INSTALLED) --kit "installed ASAP7 kit"

handoff-update: $(HANDOFF_UPDATE_VIEWS)
	rm -rf $(HANDOFF_UPDATE)
	$(call handoff_level,$(HANDOFF_UPDATE),wcb_partition,$(P)/kit_eco/kit_eco.gds,$(P)/kit_eco/kit_eco.v,$(P)/kit_eco/kit_eco.spef,$(P)/kit_abstract/wcb_partition.lef,$(P)/kit_abstract/wcb_partition,$(P)/kit_handoff)
	$(call handoff_level,$(HANDOFF_UPDATE),wcb_top,$(T)/kit_eco/kit_eco.gds,$(T)/kit_eco/kit_eco.v,$(T)/kit_eco/kit_eco.spef,$(T)/kit_abstract/wcb_top.lef,$(T)/kit_abstract/wcb_top,$(T)/kit_handoff)
	python3 scripts/manifest.py $(HANDOFF_UPDATE) --kit "updated ASAP7 kit (XOR2xp5, XNOR2xp5 and MAJIxp5 banned, M2 to M4 capacitance times 1.1)"
