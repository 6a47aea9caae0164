# Kit-update ECO stages with laypnr: make kit-eco-partition, kit-abstract-partition, kit-eco-top
#
# Each takes a level's frozen routed database onto the updated kit that make kit-update
# writes in $(KIT_UPDATE_DIR), and saves its own in $(PNR_BUILD)/DESIGN/kit_eco/. The
# frozen databases are hashed as inputs and never rebuilt from here, and the stage itself
# stops if their DEF or netlist differs from the checksums in signoff/frozen/.

KIT_UPDATE_DIR ?= $(BUILD)/kit_update
KIT_UPDATE_FILES = $(KIT_UPDATE_DIR)/setRC.tcl $(KIT_UPDATE_DIR)/rcx_patterns.rules \
  $(KIT_UPDATE_DIR)/lef/*.lef $(KIT_UPDATE_DIR)/lib/NLDM/*
PART_FROZEN = final
TOP_FROZEN = eco

.PHONY: kit-eco-partition kit-abstract-partition kit-eco-top kit-abstract-top
kit-eco-partition: $(P)/kit_eco/kit_eco.odb $(P)/kit_eco/kit_eco.gds
kit-abstract-partition: $(P)/kit_abstract/wcb_partition.lef $(foreach c,$(PART_CORNERS),$(P)/kit_abstract/wcb_partition_$(c).lib)
kit-eco-top: $(T)/kit_eco/kit_eco.odb $(T)/kit_eco/kit_eco.gds

# The kit's folder is set for these targets alone (private), so that a stage of the
# installed kit that they depend on is never built on the updated one.
KIT_ECO_TARGETS = $(P)/kit_eco/kit_eco.odb $(P)/kit_abstract/wcb_partition.lef \
  $(foreach c,$(PART_CORNERS),$(P)/kit_abstract/wcb_partition_$(c).lib) $(T)/kit_eco/kit_eco.odb \
  $(T)/kit_abstract/wcb_top.lef $(foreach c,$(PART_CORNERS),$(T)/kit_abstract/wcb_top_$(c).lib) \
  $(foreach m,func shift,$(P)/kit_handoff/wcb_partition_$(m).sdc $(T)/kit_handoff/wcb_top_$(m).sdc)
$(KIT_ECO_TARGETS): private export PLATFORM_DIR = $(abspath $(KIT_UPDATE_DIR))

# partition
PART_FROZEN_FILES = $(foreach ext,odb def v,$(P)/$(PART_FROZEN)/$(PART_FROZEN).$(ext))
$(P)/kit_eco/inputs.md5: $(KIT_UPDATE_DIR)/setRC.tcl signoff/frozen/wcb_partition.md5 pnr-force
	$(call pnr_inputs,$(PART_FROZEN_FILES) signoff/frozen/wcb_partition.md5 $(KIT_UPDATE_FILES) $(PART_SDC) $(PART_SETUP) flow/lib/kit_eco.tcl flow/lib/eco_route.tcl)
$(P)/kit_eco/kit_eco.odb: private export KIT_ECO_SOURCE = $(PART_FROZEN)
$(P)/kit_eco/kit_eco.odb: $(P)/kit_eco/inputs.md5
	$(call pnr_stage,wcb_partition,kit_eco,$(PART_NETLIST),$(PART_SDC))

$(P)/kit_abstract/inputs.md5: $(P)/kit_eco/kit_eco.odb pnr-force
	$(call pnr_inputs,$< $(P)/kit_eco/kit_eco.spef $(KIT_UPDATE_FILES) $(PART_SDC) $(PART_SETUP) flow/lib/kit_abstract.tcl)
$(P)/kit_abstract/wcb_partition.lef: $(P)/kit_abstract/inputs.md5
	$(call pnr_stage,wcb_partition,kit_abstract,$(PART_NETLIST),$(PART_SDC),SS)
$(P)/kit_abstract/wcb_partition_%.lib: $(P)/kit_abstract/inputs.md5 $(P)/kit_abstract/wcb_partition.lef
	$(call pnr_stage,wcb_partition,kit_abstract,$(PART_NETLIST),$(PART_SDC),$*)

# top, on the partition's views of the updated kit
KIT_TOP_VIEWS = $(P)/kit_abstract/wcb_partition.lef $(P)/kit_abstract/wcb_partition_SS.lib $(P)/kit_abstract/wcb_partition_FF.lib
TOP_FROZEN_FILES = $(foreach ext,odb def v,$(T)/$(TOP_FROZEN)/$(TOP_FROZEN).$(ext))
$(T)/kit_eco/inputs.md5: $(KIT_TOP_VIEWS) $(KIT_UPDATE_DIR)/setRC.tcl signoff/frozen/wcb_top.md5 pnr-force
	$(call pnr_inputs,$(TOP_FROZEN_FILES) signoff/frozen/wcb_top.md5 $(KIT_TOP_VIEWS) $(KIT_UPDATE_FILES) $(TOP_SDC) $(TOP_SETUP) flow/lib/kit_eco.tcl flow/lib/eco_route.tcl)
$(T)/kit_eco/kit_eco.odb: private export KIT_ECO_SOURCE = $(TOP_FROZEN)
$(T)/kit_eco/kit_eco.odb: $(T)/kit_eco/inputs.md5
	$(call pnr_stage,wcb_top,kit_eco,$(TOP_NETLIST),$(TOP_SDC))

# The top's own views on the updated kit, and plain constraints of both levels
kit-abstract-top: $(T)/kit_abstract/wcb_top.lef $(foreach c,$(PART_CORNERS),$(T)/kit_abstract/wcb_top_$(c).lib)
$(T)/kit_abstract/inputs.md5: $(T)/kit_eco/kit_eco.odb pnr-force
	$(call pnr_inputs,$< $(T)/kit_eco/kit_eco.spef $(KIT_TOP_VIEWS) $(P)/kit_abstract/wcb_partition_TT.lib $(KIT_UPDATE_FILES) $(TOP_SDC) $(TOP_SETUP) flow/lib/kit_abstract.tcl)
$(T)/kit_abstract/wcb_top.lef: $(T)/kit_abstract/inputs.md5
	$(call pnr_stage,wcb_top,kit_abstract,$(TOP_NETLIST),$(TOP_SDC),SS)
$(T)/kit_abstract/wcb_top_%.lib: $(T)/kit_abstract/inputs.md5 $(T)/kit_abstract/wcb_top.lef
	$(call pnr_stage,wcb_top,kit_abstract,$(TOP_NETLIST),$(TOP_SDC),$*)

$(P)/kit_handoff/wcb_partition_%.sdc: $(P)/kit_eco/kit_eco.odb constraints/wcb_partition_%.sdc flow/lib/write_sdc.tcl
	$(call plain_sdc,wcb_partition,kit_eco,$*,constraints/wcb_partition_$*.sdc)
$(T)/kit_handoff/wcb_top_%.sdc: $(T)/kit_eco/kit_eco.odb constraints/wcb_top_%.sdc flow/lib/write_sdc.tcl
	$(call plain_sdc,wcb_top,kit_eco,$*,constraints/wcb_top_$*.sdc)
