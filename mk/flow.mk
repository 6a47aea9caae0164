# Checks and pictures of the layout stages

PICTURE_ENV = QT_QPA_PLATFORM=offscreen
FIGURES = doc/figures

.PHONY: check-floorplan-partition picture-partition picture-top
check-floorplan-partition: $(PNR_BUILD)/wcb_partition/place/place.odb
	python3 scripts/check_floorplan.py $(PNR_BUILD)/wcb_partition/place/place.def \
	  --setup flow/wcb_partition/setup.tcl

picture-partition: $(FIGURES)/wcb_partition_placed.png
$(FIGURES)/wcb_partition_placed.png: $(PNR_BUILD)/wcb_partition/place/place.odb scripts/picture.tcl
	@mkdir -p $(@D)
	$(PICTURE_ENV) PICTURE_DEF=$(PNR_BUILD)/wcb_partition/place/place.def PICTURE_PNG=$(CURDIR)/$@ \
	  openroad -no_splash -exit scripts/picture.tcl > $(PNR_BUILD)/wcb_partition/place/picture.log 2>&1

# At the top a cell is smaller than a pixel of a 640-pixel picture, and the viewer leaves
# it out. The top is drawn eight times as wide and then shrunk to 640 pixels and 32
# colours, which keeps the file small.
picture-top: $(FIGURES)/wcb_top_placed.png
$(FIGURES)/wcb_top_placed.png: $(PNR_BUILD)/wcb_top/place/place.odb scripts/picture.tcl
	@mkdir -p $(@D)
	$(PICTURE_ENV) PICTURE_DEF=$(PNR_BUILD)/wcb_top/place/place.def PICTURE_PNG=$(abspath $(PNR_BUILD))/wcb_top/place/picture.png \
	  PICTURE_LEFS=$(abspath $(PNR_BUILD))/wcb_partition/abstract/wcb_partition.lef PICTURE_PIXELS=5120 \
	  openroad -no_splash -exit scripts/picture.tcl > $(PNR_BUILD)/wcb_top/place/picture.log 2>&1
	magick $(PNR_BUILD)/wcb_top/place/picture.png -resize 640x -colors 32 PNG8:$@

# Routed pictures: the partition's final stage and the top's ECO stage, wires above M2 shown
.PHONY: picture-routed
picture-routed: $(FIGURES)/wcb_partition_routed.png $(FIGURES)/wcb_top_routed.png
$(FIGURES)/wcb_partition_routed.png: $(PNR_BUILD)/wcb_partition/final/final.odb scripts/picture.tcl
	@mkdir -p $(@D)
	$(PICTURE_ENV) PICTURE_DEF=$(PNR_BUILD)/wcb_partition/final/final.def PICTURE_PNG=$(CURDIR)/$@ \
	  openroad -no_splash -exit scripts/picture.tcl > $(PNR_BUILD)/wcb_partition/final/picture.log 2>&1
$(FIGURES)/wcb_top_routed.png: $(PNR_BUILD)/wcb_top/eco/eco.odb scripts/picture.tcl
	@mkdir -p $(@D)
	$(PICTURE_ENV) PICTURE_DEF=$(PNR_BUILD)/wcb_top/eco/eco.def PICTURE_PNG=$(abspath $(PNR_BUILD))/wcb_top/eco/picture.png \
	  PICTURE_LEFS=$(abspath $(PNR_BUILD))/wcb_partition/abstract/wcb_partition.lef PICTURE_PIXELS=2560 \
	  openroad -no_splash -exit scripts/picture.tcl > $(PNR_BUILD)/wcb_top/eco/picture.log 2>&1
	magick $(PNR_BUILD)/wcb_top/eco/picture.png -resize 640x -colors 32 PNG8:$@

.PHONY: spine-tracks
spine-tracks: $(PNR_BUILD)/wcb_top/place/place.odb
	python3 scripts/spine_tracks.py $(PNR_BUILD)/wcb_top/place/place.def \
	  $(PNR_BUILD)/wcb_top/place/route_estimate.guide \
	  --block-lef $(PNR_BUILD)/wcb_partition/abstract/wcb_partition.lef | tee $(PNR_BUILD)/wcb_top/place/spine_tracks.rpt

# GDS of the routed partition, the kit's cell layouts merged in. The fakeram macros have
# no layout and stay black boxes.
KIT_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_DIR)/lef/fakeram_256x64.lef $(KIT_DIR)/lef/fakeram7_256x32.lef
KIT_GDS = $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PNR_BUILD)/wcb_partition/final/final.gds: $(PNR_BUILD)/wcb_partition/final/final.odb scripts/def_to_gds.py
	klayout -zz -r scripts/def_to_gds.py -rd def=$(@D)/final.def -rd gds=$@ \
	  -rd tech=$(KIT_DIR)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS)" -rd cells="$(KIT_GDS)" \
	  -rd empty='fakeram.*' > $(@D)/gds.log 2>&1 || { cat $(@D)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(@D)/gds.log

# GDS of the routed top and of its ECO, with the partition's GDS in its eight places
$(PNR_BUILD)/wcb_top/%.gds: $(PNR_BUILD)/wcb_top/%.odb $(PNR_BUILD)/wcb_partition/final/final.gds scripts/def_to_gds.py
	klayout -zz -r scripts/def_to_gds.py -rd def=$(basename $@).def -rd gds=$@ \
	  -rd tech=$(KIT_DIR)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS) $(abspath $(PNR_BUILD))/wcb_partition/abstract/wcb_partition.lef" \
	  -rd cells="$(KIT_GDS)" -rd blocks="$(abspath $(PNR_BUILD))/wcb_partition/final/final.gds" \
	  -rd empty='fakeram.*' > $(@D)/gds.log 2>&1 || { cat $(@D)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(@D)/gds.log

# Flat timing across the levels: the top's and the partition's final netlists and
# parasitics, one session for each mode and corner. The reports are always made anew,
# and any missing file, section or negative slack fails.
FLAT_DIR = $(PNR_BUILD)/wcb_top/flat
FLAT_CORNERS = SS FF
FLAT_SDC_func ?= constraints/wcb_top_func.sdc
FLAT_SDC_shift ?= constraints/wcb_top_shift.sdc

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.rpt
	@for mode in func shift; do for corner in $(FLAT_CORNERS); do \
	  sdc=$$(case $$mode in func) echo $(FLAT_SDC_func);; shift) echo $(FLAT_SDC_shift);; esac); \
	  echo "flat timing: $$mode at $$corner with $$sdc"; \
	  FLAT_BUILD=$(PNR_BUILD) FLAT_MODE=$$mode FLAT_SDC=$$sdc FLAT_CORNER=$$corner \
	    FLAT_REPORT=$(FLAT_DIR)/$${mode}_$$corner.rpt \
	    $(PNR) -log $(FLAT_DIR)/$${mode}_$$corner.log scripts/flat_timing.tcl > /dev/null 2>&1 \
	    || { tail -5 $(FLAT_DIR)/$${mode}_$$corner.log; }; \
	done; done
	python3 scripts/check_flat_timing.py $(foreach mode,func shift,$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).rpt))

# What-if timing with M2 to M4 capacitance raised by 10%, as the kit update will have it,
# on the installed kit's cells: each level extracted with the updated rules and timed
# alone at its repair corners, then flat in func mode at SS and FF. Every slack must be
# above 0, or listed in signoff/pending under the key printed beside it.
WHATIF_DIR = $(PNR_BUILD)/what_if
WHATIF_RULES = $(KIT_UPDATE_DIR)/rcx_patterns.rules

.PHONY: what-if
what-if: kit-update
	@mkdir -p $(WHATIF_DIR)
	@rm -f $(WHATIF_DIR)/*.rpt
	FLOW_DESIGN=wcb_partition FLOW_BUILD=$(PNR_BUILD) WHATIF_STAGE=final WHATIF_RULES=$(WHATIF_RULES) \
	  WHATIF_SPEF=$(WHATIF_DIR)/wcb_partition.spef WHATIF_REPORT=$(WHATIF_DIR)/wcb_partition.rpt \
	  $(PNR) -log $(WHATIF_DIR)/wcb_partition.log scripts/what_if.tcl > /dev/null 2>&1 || { tail -5 $(WHATIF_DIR)/wcb_partition.log; exit 1; }
	FLOW_DESIGN=wcb_top FLOW_BUILD=$(PNR_BUILD) WHATIF_STAGE=eco WHATIF_RULES=$(WHATIF_RULES) \
	  WHATIF_SPEF=$(WHATIF_DIR)/wcb_top.spef WHATIF_REPORT=$(WHATIF_DIR)/wcb_top.rpt \
	  $(PNR) -log $(WHATIF_DIR)/wcb_top.log scripts/what_if.tcl > /dev/null 2>&1 || { tail -5 $(WHATIF_DIR)/wcb_top.log; exit 1; }
	@for corner in $(FLAT_CORNERS); do \
	  FLAT_BUILD=$(PNR_BUILD) FLAT_MODE=func FLAT_SDC=$(FLAT_SDC_func) FLAT_CORNER=$$corner \
	    FLAT_TOP_SPEF=$(WHATIF_DIR)/wcb_top.spef FLAT_PART_SPEF=$(WHATIF_DIR)/wcb_partition.spef \
	    FLAT_REPORT=$(WHATIF_DIR)/flat_func_$$corner.rpt \
	    $(PNR) -log $(WHATIF_DIR)/flat_func_$$corner.log scripts/flat_timing.tcl > /dev/null 2>&1 \
	    || { tail -5 $(WHATIF_DIR)/flat_func_$$corner.log; exit 1; }; \
	done
	python3 scripts/check_what_if.py --partition $(WHATIF_DIR)/wcb_partition.rpt --top $(WHATIF_DIR)/wcb_top.rpt \
	  --flat $(foreach corner,$(FLAT_CORNERS),$(WHATIF_DIR)/flat_func_$(corner).rpt)
