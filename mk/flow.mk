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
