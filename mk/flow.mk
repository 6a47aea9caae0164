# Checks and pictures of the layout stages

PICTURE_ENV = QT_QPA_PLATFORM=offscreen
FIGURES = doc/figures

.PHONY: check-floorplan-partition picture-partition
check-floorplan-partition: $(PNR_BUILD)/wcb_partition/place/place.odb
	python3 scripts/check_floorplan.py $(PNR_BUILD)/wcb_partition/place/place.def \
	  --setup flow/wcb_partition/setup.tcl

picture-partition: $(FIGURES)/wcb_partition_placed.png
$(FIGURES)/wcb_partition_placed.png: $(PNR_BUILD)/wcb_partition/place/place.odb scripts/picture.tcl
	@mkdir -p $(@D)
	$(PICTURE_ENV) PICTURE_DEF=$(PNR_BUILD)/wcb_partition/place/place.def PICTURE_PNG=$(CURDIR)/$@ \
	  openroad -no_splash -exit scripts/picture.tcl > $(PNR_BUILD)/wcb_partition/place/picture.log 2>&1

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
