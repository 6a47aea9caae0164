# Layout stages with laypnr: make floorplan-partition, place-partition, cts-partition,
# route-partition, final-partition, abstract-partition, floorplan-top, place-top, cts-top,
# route-top, final-top, eco-edits-top, eco-top
#
# Each stage reads the database that the stage before it saved and saves its own in
# $(PNR_BUILD)/DESIGN/STAGE/. A stage is redone only when the content of its inputs
# changes: its inputs.md5 is rewritten only then, and the stage depends on that file.

PNR_BUILD ?= $(BUILD)
PART_NETLIST ?= $(BUILD)/wcb_partition/synth/synth.v
TOP_NETLIST ?= $(BUILD)/wcb_top/synth/synth.v
PART_SDC ?= constraints/wcb_partition_func.sdc constraints/wcb_margins.sdc
TOP_SDC ?= constraints/wcb_top_func.sdc constraints/wcb_top_crossings.sdc constraints/wcb_margins.sdc
PART_CORNERS = SS TT FF

P := $(PNR_BUILD)/wcb_partition
T := $(PNR_BUILD)/wcb_top
FLOW_HOOKS = tools/hooks
FLOW_COMMON = flow/lib/common.tcl flow/lib/kit.tcl flow/lib/scan.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)
PART_SETUP = $(FLOW_COMMON) flow/wcb_partition/setup.tcl
TOP_SETUP = $(FLOW_COMMON) flow/wcb_top/setup.tcl

.PHONY: floorplan-partition place-partition cts-partition route-partition final-partition
.PHONY: abstract-partition abstract-top floorplan-top place-top cts-top route-top final-top eco-edits-top eco-top pnr-force
floorplan-partition: $(P)/floorplan/floorplan.odb
place-partition: $(P)/place/place.odb
cts-partition: $(P)/cts/cts.odb
route-partition: $(P)/route/route.odb
final-partition: $(P)/final/final.odb $(P)/final/final.gds
abstract-partition: $(P)/abstract/wcb_partition.lef $(foreach c,$(PART_CORNERS),$(P)/abstract/wcb_partition_$(c).lib)
floorplan-top: $(T)/floorplan/floorplan.odb
place-top: $(T)/place/place.odb
cts-top: $(T)/cts/cts.odb
route-top: $(T)/route/route.odb
final-top: $(T)/final/final.odb $(T)/final/final.gds
eco-edits-top: $(T)/eco_edits/eco_edits.odb
eco-top: $(T)/eco/eco.odb $(T)/eco/eco.gds
abstract-top: $(T)/abstract/wcb_top.lef $(foreach c,$(PART_CORNERS),$(T)/abstract/wcb_top_$(c).lib)
pnr-force:

# $(call pnr_inputs,FILES): rewrites the target only when the content of FILES changes
define pnr_inputs
@mkdir -p $(@D)
@md5sum $(1) > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call pnr_stage,DESIGN,STAGE,NETLIST,SDC[,CORNERS]): one laypnr session; the first
# SDC is the one read, the others are only inputs that it sources
define pnr_stage
@mkdir -p $(@D)
FLOW_DESIGN=$(1) FLOW_BUILD=$(PNR_BUILD) FLOW_HOOKS=$(FLOW_HOOKS) FLOW_NETLIST=$(3) FLOW_SDC=$(firstword $(4)) \
  $(if $(5),FLOW_CORNERS="$(5)") \
  $(PNR) -log $(@D)/$(2)$(if $(5),_$(5)).log flow/lib/$(2).tcl > /dev/null 2>&1 \
  || { tail -30 $(@D)/$(2)$(if $(5),_$(5)).log; rm -f $@; exit 1; }
endef

# partition
$(P)/floorplan/inputs.md5: $(PART_NETLIST) pnr-force
	$(call pnr_inputs,$(PART_NETLIST) $(PART_SDC) $(PART_SETUP) flow/lib/floorplan.tcl flow/lib/power_grid.tcl flow/wcb_partition/floorplan.tcl)
$(P)/floorplan/floorplan.odb: $(P)/floorplan/inputs.md5
	$(call pnr_stage,wcb_partition,floorplan,$(PART_NETLIST),$(PART_SDC))

$(P)/place/inputs.md5: $(P)/floorplan/floorplan.odb pnr-force
	$(call pnr_inputs,$< $(PART_SDC) $(PART_SETUP) flow/lib/place.tcl)
$(P)/place/place.odb: $(P)/place/inputs.md5
	$(call pnr_stage,wcb_partition,place,$(PART_NETLIST),$(PART_SDC))

$(P)/cts/inputs.md5: $(P)/place/place.odb pnr-force
	$(call pnr_inputs,$< $(PART_SDC) $(PART_SETUP) flow/lib/cts.tcl flow/wcb_partition/clock.tcl)
$(P)/cts/cts.odb: $(P)/cts/inputs.md5
	$(call pnr_stage,wcb_partition,cts,$(PART_NETLIST),$(PART_SDC))

$(P)/route/inputs.md5: $(P)/cts/cts.odb pnr-force
	$(call pnr_inputs,$< $(PART_SDC) $(PART_SETUP) flow/lib/route.tcl)
$(P)/route/route.odb: $(P)/route/inputs.md5
	$(call pnr_stage,wcb_partition,route,$(PART_NETLIST),$(PART_SDC))

$(P)/final/inputs.md5: $(P)/route/route.odb pnr-force
	$(call pnr_inputs,$< $(PART_SDC) $(PART_SETUP) flow/lib/final.tcl)
$(P)/final/final.odb: $(P)/final/inputs.md5
	$(call pnr_stage,wcb_partition,final,$(PART_NETLIST),$(PART_SDC))

# Abstract and one timing view a corner, each view in a session of its own, so that
# no view takes another corner's delays. ABSTRACT_SOURCE=place gives early views.
ABSTRACT_SOURCE ?= final
export ABSTRACT_SOURCE
$(P)/abstract/inputs.md5: $(P)/$(ABSTRACT_SOURCE)/$(ABSTRACT_SOURCE).odb pnr-force
	$(call pnr_inputs,$< $(PART_SDC) $(PART_SETUP) flow/lib/abstract.tcl)
$(P)/abstract/wcb_partition.lef: $(P)/abstract/inputs.md5
	$(call pnr_stage,wcb_partition,abstract,$(PART_NETLIST),$(PART_SDC),SS)
$(P)/abstract/wcb_partition_%.lib: $(P)/abstract/inputs.md5 $(P)/abstract/wcb_partition.lef
	$(call pnr_stage,wcb_partition,abstract,$(PART_NETLIST),$(PART_SDC),$*)

# top
$(T)/floorplan/inputs.md5: $(TOP_NETLIST) $(P)/abstract/wcb_partition.lef $(P)/abstract/wcb_partition_SS.lib pnr-force
	$(call pnr_inputs,$(TOP_NETLIST) $(P)/abstract/wcb_partition.lef $(P)/abstract/wcb_partition_SS.lib $(TOP_SDC) $(TOP_SETUP) flow/lib/floorplan.tcl flow/lib/power_grid.tcl flow/wcb_top/floorplan.tcl)
$(T)/floorplan/floorplan.odb: $(T)/floorplan/inputs.md5
	$(call pnr_stage,wcb_top,floorplan,$(TOP_NETLIST),$(TOP_SDC))

$(T)/place/inputs.md5: $(T)/floorplan/floorplan.odb pnr-force
	$(call pnr_inputs,$< $(TOP_SDC) $(TOP_SETUP) flow/lib/place.tcl)
$(T)/place/place.odb: $(T)/place/inputs.md5
	$(call pnr_stage,wcb_top,place,$(TOP_NETLIST),$(TOP_SDC))

# From the tree on, the top is repaired at SS and FF, so both partition views are inputs.
TOP_VIEWS = $(P)/abstract/wcb_partition.lef $(P)/abstract/wcb_partition_SS.lib $(P)/abstract/wcb_partition_FF.lib

$(T)/cts/inputs.md5: $(T)/place/place.odb $(TOP_VIEWS) pnr-force
	$(call pnr_inputs,$< $(TOP_VIEWS) $(TOP_SDC) $(TOP_SETUP) flow/lib/cts.tcl flow/wcb_top/clock.tcl)
$(T)/cts/cts.odb: $(T)/cts/inputs.md5
	$(call pnr_stage,wcb_top,cts,$(TOP_NETLIST),$(TOP_SDC))

$(T)/route/inputs.md5: $(T)/cts/cts.odb pnr-force
	$(call pnr_inputs,$< $(TOP_VIEWS) $(TOP_SDC) $(TOP_SETUP) flow/lib/route.tcl)
$(T)/route/route.odb: $(T)/route/inputs.md5
	$(call pnr_stage,wcb_top,route,$(TOP_NETLIST),$(TOP_SDC))

$(T)/final/inputs.md5: $(T)/route/route.odb pnr-force
	$(call pnr_inputs,$< $(TOP_VIEWS) $(TOP_SDC) $(TOP_SETUP) flow/lib/final.tcl)
$(T)/final/final.odb: $(T)/final/inputs.md5
	$(call pnr_stage,wcb_top,final,$(TOP_NETLIST),$(TOP_SDC))

# ECO edits (clock leaves, port buffers), in a session of its own before the ECO stage
$(T)/eco_edits/inputs.md5: $(T)/final/final.odb pnr-force
	$(call pnr_inputs,$< $(T)/final/final.spef $(TOP_VIEWS) $(TOP_SDC) $(TOP_SETUP) flow/lib/eco_edits.tcl flow/lib/eco_route.tcl)
$(T)/eco_edits/eco_edits.odb: $(T)/eco_edits/inputs.md5
	$(call pnr_stage,wcb_top,eco_edits,$(TOP_NETLIST),$(TOP_SDC))

$(T)/eco/inputs.md5: $(T)/eco_edits/eco_edits.odb pnr-force
	$(call pnr_inputs,$< $(T)/eco_edits/eco_edits.spef $(TOP_VIEWS) $(TOP_SDC) $(TOP_SETUP) flow/lib/eco.tcl flow/lib/eco_route.tcl $(wildcard flow/wcb_top/eco.tcl))
$(T)/eco/eco.odb: $(T)/eco/inputs.md5
	$(call pnr_stage,wcb_top,eco,$(TOP_NETLIST),$(TOP_SDC))

# The top's own abstract and timing views, from the ECO stage, one corner a session
TOP_ALL_VIEWS = $(TOP_VIEWS) $(P)/abstract/wcb_partition_TT.lib
$(T)/abstract/inputs.md5: $(T)/eco/eco.odb pnr-force
	$(call pnr_inputs,$< $(TOP_ALL_VIEWS) $(TOP_SDC) $(TOP_SETUP) flow/lib/abstract.tcl)
$(T)/abstract/wcb_top.lef: private ABSTRACT_SOURCE = eco
$(T)/abstract/wcb_top.lef: $(T)/abstract/inputs.md5
	$(call pnr_stage,wcb_top,abstract,$(TOP_NETLIST),$(TOP_SDC),SS)
$(T)/abstract/wcb_top_%.lib: private ABSTRACT_SOURCE = eco
$(T)/abstract/wcb_top_%.lib: $(T)/abstract/inputs.md5 $(T)/abstract/wcb_top.lef
	$(call pnr_stage,wcb_top,abstract,$(TOP_NETLIST),$(TOP_SDC),$*)

# Plain constraints of each mode for the hand-off: $(call plain_sdc,DESIGN,SOURCE,MODE,SDC)
define plain_sdc
@mkdir -p $(@D)
FLOW_DESIGN=$(1) FLOW_BUILD=$(PNR_BUILD) FLOW_HOOKS=$(FLOW_HOOKS) ABSTRACT_SOURCE=$(2) FLOW_MODE=$(3) FLOW_SDC=$(4) \
  $(PNR) -log $(@D)/$(1)_$(3).log flow/lib/write_sdc.tcl > /dev/null 2>&1 || { tail -20 $(@D)/$(1)_$(3).log; rm -f $@; exit 1; }
endef
$(P)/handoff/wcb_partition_%.sdc: $(P)/final/final.odb constraints/wcb_partition_%.sdc flow/lib/write_sdc.tcl
	$(call plain_sdc,wcb_partition,final,$*,constraints/wcb_partition_$*.sdc)
$(T)/handoff/wcb_top_%.sdc: $(T)/eco/eco.odb constraints/wcb_top_%.sdc flow/lib/write_sdc.tcl
	$(call plain_sdc,wcb_top,eco,$*,constraints/wcb_top_$*.sdc)
